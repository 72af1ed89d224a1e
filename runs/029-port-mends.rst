Run 029: port mends in revision 2, the grade and the low-power part
===================================================================

Four defects at the ports were found in revision 2, the 1.2 GHz grade and the low-power
part, each with legal input. Each is mended at its cause in one patch,
``eco/ports.patch``, which every part's copy takes after ``eco/rev2.patch`` and before its
own patch. Release 1.0's sources stay as they are. The lag array change touches every lag
cell, which no spare-cell ECO can serve, so each part was laid out again from its patched
copy, at ``THREADS=8``, in the working build. The mends are commits d19f3f2, c3298ed and
a8b91dd; the layouts below were made at a8b91dd, whose build inputs later commits to
3e9146a do not change.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
   * - The integration that ends with the last sample before a pause in ``smp_valid``
       is held until another sample comes, and lost if none comes
     - The lag cells loaded their shadows on the first product of the next dump, and
       the dump strobe came from that load
     - The line marks each dump's last valid cycle as well as its first. Each lag group
       loads its shadows in the cycle after the last product, from the AND of its
       product valid and last-product strobes, each a cycle late
   * - A ``RATIO`` change between codes 2 and 3 starts a settle window
     - ``settle_change`` compared the raw codes
     - It compares the ratios that the codes select
   * - A core reset publishes a snapshot that the core never held
     - The core reset cleared the snapshot toggle and the held word, so a toggle at 1
       became a false snapshot of zeros, and at 0 the held word changed under a load
     - The snapshot crosses by a four-phase request and acknowledge. The core reset
       lowers the request, which loads nothing, and keeps the held word, which changes
       only with a new request once the acknowledge has fallen
   * - A register reset lets a refused ``COMMIT``'s set into the core
     - The register reset cleared the request at once, so ``busy`` fell before the edge
       that performed the refused write, and the hold register took the refused set
       while the core still saw the old request
     - ``busy`` comes from a copy of the request that falls only at a ``clk_cfg`` edge,
       and no commit is accepted in reset

The lag array mend took three forms. The first loaded each shadow from the accumulator's
next value on the last product, which put the 16-bit adder in front of 2,048 more
registers: revision 2's netlist went from -83 to -128 ps of ideal slack (total -32.8 to
-93.6 ns) and its placement from +31.8 to +5.2 ps, and it moved the latency by a cycle.
The second loaded the shadow from the accumulator register in the cycle after the last
product, on one registered strobe per group; its timing was release 1.0's, but synthesis
of the whole block mapped the lag cells' multiplexers differently (each quadrant 9,210 to
10,294 cells) and the netlist grew to 8,969.5 um2, a starting utilization of 55.6 %
against 54 +- 1 %. A quadrant alone synthesized within 3 um2 of release 1.0's either way.
The third loads on the AND of two strobes a cycle late, as the old load was the AND of
product valid and restart, and gives 8,776.5 um2 (54.4 %). With samples in every cycle it
loads at the same edge as the old load on the next dump's first product, so the lag
latency stays 56 cycles (57 on the grade) and the locked bench's frames are unchanged.

Tests before and after the mends
--------------------------------

The port bench (``tests/ports/ports_tb.sv``, ``make <part>_ports``) was written for the
first two defects and run on each part's RTL before the mends (revision 2 with
``PORTS_PATCH=``, the grade and the part with their own patches of 7f5cfcb) and after:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mends, every part
     - After, every part
   * - ``ports_flush`` (PLAYBACK, ratio code 1)
     - FAIL: no header for dump 4 in the 3000 cycles after its last sample
     - PASS, 5 frames, each 56 cycles (57) after its last sample
   * - ``ports_flush_b`` (REALTIME, ratio code 2)
     - FAIL, as above
     - PASS, 5 frames
   * - ``ports_ratio``
     - FAIL: ``SETTLING`` read 1 in 6 of 15 reads after the commit of code 3, and the
       frames skip two dumps
     - PASS, 11 frames back to back, ``SETTLING`` never 1
   * - ``ports_abort_stall``
     - PASS (not a port defect); FAIL on revision 2 with the planted
       ``open_buffered`` fault (``tests/ports/open_buffered_set.patch``): 125 of 128
       lag words of the waiting frame differ from the model
     - PASS

The bench also failed once on a bad input of its own: ``+latency=55`` against the
measured 56.

The reset sweep (``tests/reset_sweep``) was made to check what the interface
specification says of the two other defects: every snapshot that ``clk_cfg`` loads is
compared field by field with the words that the core sent, the held word must not change
near the edge that loads it, the hold register is compared with the last accepted set at
every ``clk_cfg`` edge, and new cases place ``COMMIT`` writes, refused and accepted, at
each ``clk_cfg`` edge from 21 ns before to 11 ns after a register reset's assertion while
an accepted commit waits. On revision 2's RTL before the mends (``make
rev2_reset_sweep_rtl PORTS_PATCH=``) it fails 689 of 3,238 cases: a word of zeros that
the core never sent is loaded after a core reset, the held word changes 0.5 ns after the
edge that loads it, and in 200 cases the hold register changes with no commit accepted.
On the grade's and the part's RTL, with only ``cfg_cross.v`` put back to release 1.0's
(their own patches no longer apply without the mends), it fails 649 of 3,655 and 689 of
3,238 cases, and with ``clk_b`` 456 of 2,314 on every part. Release 1.0's netlist fails
88 of 152 cases of the core-reset snapshot shard and 20 of 218 of the register-reset
commit shard. Each new check was also seen failing once on a planted wrong expectation
(13 plants on revision 2's mended RTL), and the planted faults
``tests/faults/snapshot_kept.patch`` and ``request_sync_clear.patch`` fail it on release
1.0's RTL and on revision 2's mended RTL. Some messages before the mends::

   clk_cfg loads a word that the core did not send: SOURCE 0 SETTLING 0 ACTIVE 0 SEQUENCE 0
     FRAMES 0 OVERRUN 0; it sent SOURCE 1 SETTLING 0 ACTIVE 1 SEQUENCE 6 FRAMES 5 OVERRUN 0
   STATUS reads SOURCE 0 with clk_core on clk_b, STATUS 00000020
   the held word changed after the clk_cfg edge that loaded it, by 0.500 ns
   hold register changed with no commit accepted: 000004d00103, expected 000000500101
   set in force not the held set after the take at this edge: 000002680081, expected 000000280081

After the mends it passes on the RTL and the final netlist of each part:

.. list-table::
   :header-rows: 1

   * - Part
     - RTL, ``clk_a``
     - RTL, ``clk_b``
     - Final netlist (six shards)
   * - Revision 2
     - 3,238 cases, 0 failed
     - 2,314 cases, 0 failed
     - 982 cases from 128 start states, 0 failed
   * - Grade (416 ps ``clk_a`` halves)
     - 3,655 cases, 0 failed
     - 2,314 cases, 0 failed
     - 1,132 cases from 143 start states, 0 failed
   * - Low-power part
     - 3,238 cases, 0 failed
     - 2,314 cases, 0 failed
     - 982 cases from 128 start states, 0 failed

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision 2
     - Grade
     - Low-power part
   * - Synthesized cells, area
     - 46,993, 8,776.5 um2
     - 49,627, 9,020.8 um2
     - 38,886, 8,042.1 um2
   * - Starting utilization
     - 54.4 %
     - 55.9 % (open)
     - 49.9 % (open)
   * - Placed / routed utilization
     - 60.7 % / 63.9 %
     - 62.2 % / 65.4 %
     - 55.9 % / 60.4 %
   * - Flow's setup WNS at SS after routing, hold at FF
     - +24.9 ps, +17.7 ps
     - +19.7 ps, +17.6 ps
     - +1.0 ps, +17.3 ps
   * - Router DRC, overflow
     - 0, 0
     - 0, 0
     - 0, 0
   * - Sign-off setup at SS (PLAYBACK / REALTIME / SHIFT)
     - +44.2 / +111.2 / +700.7 ps
     - +30.5 / +46.8 / +623.1 ps
     - +14.0 / +111.8 / +735.8 ps
   * - Sign-off hold, worst (FF)
     - +17.3 ps
     - +17.0 ps
     - +15.6 ps
   * - ``clk_core`` skew, insertion from ``clk_a`` / ``clk_b`` at SS
     - 44.1 ps, 262.3 / 266.0 ps
     - 38.2 ps, 261.7 / 266.3 ps
     - 63.6 ps, 259.5 / 262.8 ps
   * - Workload power at TT, leakage
     - 91.48 mW, 0.940 mW
     - 109.52 mW, 0.946 mW
     - 57.25 mW, 0.955 mW
   * - Static IR drop, worst rail
     - 0.89 %
     - 1.31 %
     - 0.59 %
   * - Final DEF / netlist / GDS (sha256, first 8)
     - f75f8489 / e800b5f3 / b2c2f351
     - 15621bc8 / 529ca278 / a9ba7880
     - 075926e8 / 0a9e3ff0 / 243343ce

The LEF of each part equals release 1.0's (1fbfc553). Every part's frozen table
(outline, ports, pins, pin order, M8, M9, V8 against release 1.0's final DEF, which
rebuilt to 9ec3f0bc) passes.

Sign-off
--------

Each part's first whole run failed ``rebuilt`` (the committed models were the old
layouts') and ``record`` (the recorded figures were too): revision 2's run, for example,
read 32 exceptions on 760 endpoints against 30 on 768, since the snapshot acknowledge
adds two, and 2.192e5 um of wire against 2.385e5. With the new models committed, ``signoff
run <part>.toml --record -j 8`` gave::

   SIGNOFF PASS corr_slice-rev2: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS corr_slice_fast: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS corr_slice_lp: 31 passed; not applicable: antenna, levels, record

The crossing check accepts the snapshot request and acknowledge as synchronizers and the
held word as qualified (14 of 14 items). The mutation check now leaves a fourth survivor
on revision 2, the start and drop value of ``open_buffered`` stuck at 1 (93.3 % and 90 %);
the port bench's ``ports_abort_stall`` case catches it, which the locked bench cannot
gain. The grade keeps three survivors (93.3 % and 95 %) and the part one (100 % and 95 %).

Own checks
----------

Every own check passes on each part but those in ``signoff/pending``: the grade's and the
part's starting utilization, and the literal 500 ps rule of the delayed mode switch on
revision 2 (498.0 ps at the mux at SS, 495.8 ps at a leaf at FF) and the part (498.4 ps,
495.4 ps at SS and 491.4 ps at FF). The grade's delayed switch holds each pin to its own
steady phase, at least 408 ps (411.1 ps at SS, 411.9 ps at FF). The lockstep run of the
part against revision 2 has 0 mismatches in 100,001 PLAYBACK and 100,448 REALTIME cycles,
and its planted gate fault fails it. The models match flat timing within 0.6 ps. Scan
shifts through 16 of 16 chains on each netlist.

Latency and commit timing
-------------------------

``make <part>_latency`` gives 56 ``clk_core`` cycles from the cycle of an integration's
last sample on ``smp_data`` to its header on ``lag_data`` at each ratio (57 on the
grade), as before the mends. ``make fast_commits_probe`` passes at its 16 periods from
0.800 to 1.000 ns; ``BUSY`` falls 53.6 to 63.7 ns after the core's boundary pulse, which
is 55.3 to 65.3 ns after the edge that takes the last sample, within the 55 to 65 ns at
833 ps (58 to 68 ns at 1000 ps) that the interface specification derives from the cycle
counts. The same probe on revision 2 at 1.000 ns gives 60.2 ns.

The edge counts that the interface specification now gives for a source change and for
the end of a core reset (the last lag transfer at the fifth edge, the old source's last
edge at its 26th, the new source's first ``clk_core`` edge at its third rising edge after
the old pulse ends, the first sample at the new source's 20th edge, and the first sample
after ``rst_core_n`` at the seventh edge) were read from the RTL and seen in one
simulation of revision 2's RTL with a probe bench written for that purpose and not kept.

Not run
-------

- The release runs (``--release``) of the three parts, which run 030 records.
- SS power and the power breakdown on the new layouts.
- The grade's and the part's own checks were run with the reset sweep left out and the
  sweep run on its own after the sweep's change; run 030 runs them together.
