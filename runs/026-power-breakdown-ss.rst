Run 026: power breakdown at SS, release 1.0 against the low-power part
========================================================================

Run 024 broke the workload power down by group at TT only. Here the same script,
``make power_breakdown`` (``scripts/power_breakdown.py``), read the two SS power
reports that sign-off had already written, with the SS Liberty of the standard cells
(``asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_SS``) and the macros' typical
views, which are the only ones they have:

- release 1.0: ``signoff run signoff/corr_slice_power_ss.toml --only power`` on the
  final DEF ``9ec3f0bc...`` (85.27 mW, as in run 017);
- the low-power part: ``signoff run signoff/corr_slice_lp_power_ss.toml --only power``
  on its final DEF ``22aa2c0c...`` (51.54 mW, run 024).

Both use the workload ``test=workload,seed=1`` in PLAYBACK at SS. Only the script ran
here (17 and 20 s, at commit 508c4d8); no layout or sign-off check was run again. In
each, the groups add up to sign-off's total, as in runs 023 and 024. Revision 2 has no
SS power report, so release 1.0 is the reference here. At TT the two differ by
0.001 mW (91.5675 and 91.568 mW in ``runs/signoff.csv``).

.. list-table:: Workload power at SS by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.0
     - Low-power part
   * - Macro ``rclk`` pins (7)
     - 18.31
     - 2.87
   * - Macro ``wclk`` pins (7)
     - 18.31
     - 2.82
   * - Macros, rest (data pins and leakage)
     - 0.97
     - 0.97
   * - Specification adder of the macros
     - 21.00
     - 21.00
   * - Clock network (buffers, gates, mux)
     - 4.48
     - 4.82
   * - Flip-flop and latch clock pins
     - 8.69
     - 6.60
   * - Flip-flops and latches, data pins, outputs and leakage
     - 3.82
     - 3.85
   * - Combinational logic
     - 9.67
     - 8.61
   * - Spare, tie, filler and tap cells, and logic that reaches no unit
     - 0.01
     - 0.01
   * - Whole
     - 85.27
     - 51.54

The groups that the part gates fall at SS as at TT: the shadows' flip-flops from 1.90
to 0.25 mW, the banks' read-modify-write stage from 0.28 to 0.05 mW, and the frame
reader from 0.30 to 0.25 mW. The combinational logic falls by 1.06 mW, in the short
accumulators (2.00 to 1.48 mW) and the broadcast and wide line (1.97 to 1.22 mW), whose
enable multiplexers the gates replaced.

Leakage
-------

.. list-table:: Leakage at SS by threshold voltage (mW; cells with a Liberty view)
   :header-rows: 1

   * - Vt
     - Release 1.0
     - Low-power part
   * - SLVT
     - 0.181 (2,644 cells)
     - 0.247 (2,331 cells)
   * - LVT
     - 0.033 (4,394 cells)
     - 0.024 (3,912 cells)
   * - RVT
     - 0.077 (48,857 cells)
     - 0.075 (43,717 cells)
   * - Macros (typical view only)
     - 0.902
     - 0.902
   * - Whole
     - 1.193
     - 1.249

The part leaks 0.056 mW more at SS, though it has fewer SLVT cells. Read from
``power/instances.tsv`` by cell: its clock tree has 522 SLVT ``BUFx6f`` and 213 SLVT
``BUFx12f`` (0.090 and 0.061 mW), against 391 and 86 in release 1.0 (0.050 and
0.022 mW), and its 66 SLVT ``ICGx2`` gates leak 0.013 mW. The extra leaf buffers are the
ones under the 80 gates (626 leaf buffers against 392). The logic's SLVT full adders
fell from 1,056 to 674 (0.034 to 0.022 mW). The clock network's leakage rose from 0.070
to 0.167 mW in all. At TT the same cells give the part 0.949 mW against the goal of
0.97 mW (run 024), since the macros' leakage is a typical figure at every corner.

These Vt counts are the breakdown's, which counts every cell with a Liberty view. The
own SLVT share check of run 024 gives RVT 43,707, LVT 3,351 and SLVT 2,331, since it
counts only cells of the LEF class CORE and so leaves out the tie cells. The difference
is exactly those cells, counted by name in ``power/instances.tsv``: 457 ``TIEHIx1`` and
104 ``TIELOx1`` in LVT, and 10 ``TIELOx1`` in RVT.

Not run here: glitch power, and a breakdown at FF.
