Run 007: make signoff from a clean clone
========================================

Commit 963a48c, cloned afresh with ``build/`` a link to an empty folder, then
``make signoff THREADS=8``: synthesis to GDS with the ECO stage, the views,
the project's own scripts, equivalence and scan shift of the final netlist,
and the whole sign-off, in 55 minutes, of which the sign-off took 28. The
final DEF is byte for byte the one of run 006, so the flow repeats exactly at
a fixed thread count.

::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        90 of 90 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS corr_slice: 30 passed; not applicable: lock, frozen, antenna, levels

The clone stood in a folder with no locked specification files beside it, so
the lock check had nothing to compare and was not applicable. The release run (run 008) ran where they are found, and its lock check
passed.

Every own script passed on this build: clock figures, SLVT share, floorplan and
pin plan (40 of 40), worst paths, model check (0 of 60 rows failed), the mode
switch at eight ``clk_b`` phases on the RTL and the netlist, four-state reset,
the unit benches, lag latency, the reset sweep (690, 414 and 690 cases),
equivalence of the final netlist with the RTL, and scan shift (16 of 16
chains).

Against run 004
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 007
   * - Setup slack at SS, PLAYBACK / REALTIME / SHIFT
     - +96.7 / +135.4 / +751.4 ps
     - +62.4 / +138.5 / +751.2 ps
   * - Worst hold slack (FF)
     - +16.1 ps
     - +17.9 ps
   * - Static IR drop, VDD / VSS
     - 2.92% / 2.95%
     - 0.91% / 0.87%
   * - ``clk_core`` skew, insertion from ``clk_a`` / ``clk_b`` (own script, SS)
     - 50.0 ps, 259.6 / 263.1 ps
     - 52.0 ps, 266.9 / 271.1 ps
   * - Utilization after routing, placed cells
     - 63.5%, 54,738
     - 63.8%, 55,895
   * - Wire length
     - 229,382 um
     - 237,865 um
   * - SLVT share
     - 5.0%
     - 4.8%
   * - Power on the workload
     - 91.6 mW
     - 91.6 mW
   * - Pins at their planned places
     - no plan
     - 271 of 271
   * - Spare cells, ECO changes
     - none, no ECO stage
     - 110, 131 hold buffers added and 46 cells resized
   * - Faults caught by the own checks
     - none entered
     - 8 of 8

Setup at SS in PLAYBACK is 34 ps lower than in run 004. The worst path is a
bank's write data into its macro, as before, and now carries six hold
buffers. The pin plan and the new grid each lowered it in their own trial
builds, and the grid's M5 straps take about a third of the M5 tracks over the
macros, where these nets cross.

Worst paths
-----------

``make worst_paths`` wrote the tables of every mode and corner to
``runs/007-worst-paths.rst`` (generated, with the router's extraction, which
reads PLAYBACK setup 16.6 ps below sign-off). The worst slack of each class
in ps:

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Worst
     - Register to register
     - Input to register
     - Register to output
     - Into a macro
     - Out of a macro
   * - PLAYBACK setup SS
     - 45.8
     - 81.6
     - 74.3
     - 299.6
     - 45.8
     - 105.8
   * - REALTIME setup SS
     - 137.4
     - 137.4
     - 617.3
     - 792.7
     - 968.9
     - 1028.9
   * - SHIFT setup SS
     - 753.4
     - 847.3
     - 753.4
     - 5362.7
     - 8775.8
     - 8835.8
   * - every mode, hold FF
     - 17.4
     - 18.5
     - 17.4
     - 29.9
     - 22.9
     - 203.1

- PLAYBACK setup: ``u_bank_ye.write_negative`` to
  ``u_bank_ye.u_memory.u_macro/wdata_in[39]``, 21 logic cells and 6 hold
  buffers, wire 0.6% of the data path delay.
- Hold at FF: ``reg_wdata[14]`` to ``u_reg_file.wdata_q[14]``, an input with
  no minimum input delay, in every mode.
- REALTIME setup: ``u_clock_mux.hold_a[1]`` to
  ``u_clock_mux.u_enable_a.u_flop/D``. This is not a core path. The clock
  mux's ``clk_a`` enable flop captures on the falling edge of ``clk_a``, so
  the path has half of the 1000 ps that REALTIME keeps for ``clk_a``. Its
  data path is about 260 ps (83 ps clock to output and six logic cells), and
  REALTIME's 60 ps setup uncertainty and a 21 ps setup time leave the
  rest. The same path has 30 ps more in PLAYBACK, exactly the difference in
  uncertainty. Every ``clk_core`` path in REALTIME has over 600 ps, since
  the core runs at 512 MHz there.
- SHIFT setup: ``rst_core_n`` to the release flop of the ``clk_a`` reset
  synchronizer in the clock mux, a recovery check.

Power grid
----------

``make ir_estimate IR_LAYER_SHARES=1`` on this layout, with the instance
powers of sign-off's power check, splits the worst drop by layer (in mV). The
estimate reads 1.19% and 1.13% where sign-off reads 0.91% and 0.87%.

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - M9 and V8
     - 0.1
     - 0.1
   * - M8
     - 0.2
     - 0.3
   * - V7 to V5 stacks
     - 0.4
     - 0.6
   * - M6
     - 0.1
     - 0.1
   * - M5
     - 0.4
     - 0.1
   * - V4
     - 0.6
     - 0.5
   * - M4 macro pins
     - 0.1
     - 0.1
   * - V2, V3 and M3
     - 1.4
     - 1.4
   * - M2 rails
     - 4.6
     - 4.3
   * - V1 and M1 rails
     - 0.5
     - 0.5
   * - Worst pin
     - 8.3 (1.19%)
     - 7.9 (1.13%)

The drop is now spent in the cell rails. The worst pin lies at the west end of
the clock mux rows (164.7, 50.5 um), where the rails run 3.7 um to the next
M5 strap. The macros' worst pin fell from 20.5 mV in run 005 to 4.2 mV on
VDD.

Macro power
-----------

The power check gives 58.6 mW in the seven macros. Each macro's Liberty
model gives 5.4 mW at the workload, almost all of it internal power of its
clock pins at 1 GHz, and sign-off adds the specification's 3 mW to each
instance, so each macro is taken at 8.4 mW. The IR check feeds the grid with
the same 8.4 mW a macro. Both rest on a typical-only model and are estimates.

Not run or not checked
----------------------

- The register-file macros have a typical timing view only, derated by 10%,
  and no layout: DRC and LVS see their LEF pins only.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The DRC deck ran on 39 of the die's 192
  windows.
- The mode switch simulation runs without cell delays.
