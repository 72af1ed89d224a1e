Run 024: low-power part, change set and closure
================================================

The part's change set (``lp/lp.patch`` after ``eco/rev2.patch``) was built by
``make lp_gds THREADS=8`` three times, each from synthesis, since every layout stage
reads the flow's settings. Each build took 4 to 10 minutes. The first two differ from
the third only in the clock tree step. The third is at commit f211c4b and is the one
signed off.

RTL and function
----------------

The change set puts 76 clock gates into the RTL (``rtl/clock_gate.v``, the kit's ICG),
beside the decimators' four: one on each macro port (14), the read and add stages of
each bank (8), each lag group's wide line, accumulators and shadows (48), each line
head's east delay (2), each history's packing register (3) and the frame reader (1).
Where a group's load enable equals its gate's enable, the enable multiplexer is gone.
Synthesis gives 38,928 cells and 8,027 um2, against revision 2's 47,298 cells and
8,788 um2, with the same 10,248 registers.

- The locked bench passes 18 of 18 on the part's RTL (sign-off ``--only design,bench``,
  46 s).
- ``make lockstep``: revision 2's RTL and the part's, side by side on one random stimulus,
  100,001 PLAYBACK and 100,448 REALTIME cycles, 25 source changes, 42 core and 26
  register resets, 197 ``COMMIT`` writes and 171 frames, with every output compared at
  every edge of the four clocks from the end of the first reset: 5,221,190 compares, no
  mismatch, 12 s. ``make lockstep_fault`` plants a bank write-stage gate whose enable
  drops a cycle early (``tests/lockstep/early_gate.patch``), and the run fails with 39
  mismatches, the first a lost last lag at 2,117.7 ns.
- The equivalence checker was run with revision 2's RTL as reference against the part's
  synthesized netlist, in a scratch folder. It ends NOT-EQUIVALENT on the macros' clock
  pins, which it compares as outputs of the black boxes: the gated ``rclk`` and ``wclk``
  differ from the free clock by design. Equality at the block's ports is therefore shown
  by the lockstep run. ``make lp_equiv`` proves the part's stitched netlist equal to the
  part's RTL (EQUIVALENT, 22 s).

Layout 1: gates as release 1.0 hangs them (954495d)
---------------------------------------------------

Register group gates hang on the trunk one level above their tap, as release 1.0's
decimator gates do, with ``ICGx1`` RVT. Each macro port gate is placed beside its pin,
fed from the net of the nearest leaf buffer, with a ``BUFx6f`` behind it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Instances
   * - placement
     - +107.1
     - ideal
     - 40,998
   * - clock tree, after repair (6,730 hold buffers)
     - +3.0
     - +18.8
     - 48,491
   * - global route
     - +24.0
     - +20.0
     - 49,271
   * - final, extracted
     - +12.2
     - +10.8
     - 50,471

The routed layout misses the skew limit: ``make lp_clock_figures`` gives 87.4 ps at SS
(limit 80) with 298.0 ps of insertion. Arrivals by group (routed, SS, ps): ungated
registers 210.6 to 261.8, accumulators 258.6 to 294.2, shadows 257.2 to 290.7, wide
line 258.3 to 281.9, macro pins 259.0 to 298.0. A gated branch starts at the gate,
where an ungated one starts at its tap buffer, and the RVT ``ICGx1`` is about 25 ps
slower than that SLVT ``BUFx12f``. The macro pins have the gate stage on top of the
leaf depth. Sign-off's power check on this layout gave 57.18 mW and 0.949 mW of
leakage.

Layout 2: gates one trunk level higher (not committed)
------------------------------------------------------

Gates of more than 96 registers were hung one trunk level higher, and the macro port
gates fed one level above the nearest leaf buffer. Judged at the clock tree: the
ungated branches moved later with them (ungated 261.4 to 303.5, products 278.0 to 291.5,
accumulators 250.6 to 286.3, macro pins 288.4 to 321.5), so insertion rose to 321.5 ps
and hold repair needed 8,887 buffers. It was not routed.

Layout 3: faster gates (f211c4b)
--------------------------------

Gates hang as in layout 1. Gates of more than 96 registers and the macro port gates
take ``ICGx2`` SLVT, and the macro port gates are fed one level above the nearest leaf
buffer. At the clock tree (SS, estimated wires) the gated groups arrive at 244.8 to
256.0 ps, the products at 261.9 to 276.1 and the macro pins at 243.0 to 275.0, and hold
repair needs 6,167 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1
     - Layout 3
     - Limit
   * - Setup, PLAYBACK SS (ps)
     - +12.2
     - +34.9
     - >= 0
   * - Hold, FF (ps)
     - +10.8
     - +15.5
     - >= 0
   * - Skew at SS, every register and macro pin (ps)
     - 87.4
     - 48.2
     - <= 80
   * - Insertion from ``clk_a`` / ``clk_b`` at SS (ps)
     - 298.0 / 301.4
     - 263.4 / 267.2
     - <= 350
   * - Instances
     - 50,471
     - 49,389
     -
   * - SLVT share
     - 4.7%
     - 4.7%
     - <= 25%
   * - Workload power at TT (mW)
     - 57.18
     - 57.10
     - <= 68.0
   * - Leakage at TT (mW)
     - 0.949
     - 0.949
     - <= 0.97

Release 1.0's routed tree has 52.0 ps of skew and 266.9 ps of insertion.

Own checks on layout 3
----------------------

``make lp_checks THREADS=4`` ran every own check of the part and the lockstep pair in
29 minutes, with no failure.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``lp_clock_figures``
     - skew 48.2 ps, insertion 263.4 / 267.2 ps at SS, to 10,002 register pins and the
       14 macro clock pins; PASS
   * - ``lp_vt_share``
     - SLVT 4.72% of 49,389 instances (RVT 43,707, LVT 3,351, SLVT 2,331); PASS
   * - ``lp_check_floorplan``, placed and routed
     - 41 passed, utilization_start open (49.8%, ``signoff/pending``); pins 271 of 271
       in plan, 16 chains of 638 to 639
   * - ``lp_sims``
     - mode switch 16 of 16 on the RTL and the netlist, four-state reset on both; PASS
   * - ``lp_latency``
     - history to product 3, 4, 5, 6 cycles for groups 0 to 3; port to port 56 cycles
       at each ratio; PASS
   * - ``lp_reset_sweep``
     - 690 and 414 cases on the RTL, 690 on the final netlist, none failed
   * - ``lp_switch_sdf``
     - 16 of 16 runs pass against each pin's own steady phase; steady ``clk_a`` gives
       493.5 ps at SS and 489.9 ps at FF at the yw register, so the literal 500 ps rule
       stays open (``signoff/pending``)
   * - ``lp_compare_models``
     - every mode and corner within its limit (largest difference 0.4 ps)
   * - ``lp_equiv``, ``lp_scan_shift`` on the final netlist
     - EQUIVALENT; 16 chains passed, 0 failed
   * - ``lockstep``, ``lockstep_fault``
     - 0 mismatches; the planted fault fails, as it must

The reset sweep's start state is drawn for the 10,258 flip-flops; the 91 other
sequential cells (the 80 clock gates' latches and 11 lockup latches) are left undrawn.

Sign-off
--------

``signoff run signoff/corr_slice_lp.toml -j 8 --record`` on layout 3 passed 30 checks
and failed ``faults``: the lockstep fault was a prebuilt faulty copy of the RTL, which
the clean run found as well. The fault now plants the early gate as a patch to
``lp/lp.patch`` (``tests/faults/lp_gate_early.patch``), and ``--only faults`` passed 4
of 4. The run recorded the part's 16 figures in ``runs/signoff.csv``. The second whole
run, at commit 69a6093, took 20 minutes::

   PASS  slack        90 of 90 items passed
   PASS  clocks ...   port skew 16.8 ps (at most 50), clock slew 25.5 ps (at most 60)
   PASS  ir           drop/VDD 0.70 %, drop/VSS 0.64 % (at most 3)
   PASS  power        57.10 mW on the run test=workload,seed=1, mode PLAYBACK, corner TT
   PASS  gatesim      24 runs, each from seed1, seed2, seed3 and ones
   PASS  coverage     lines 100 %, branches 99.10 %
   PASS  mutants      all 100 % (30 of 30), control 95 % (19 of 20)
   PASS  faults       4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS corr_slice_lp: 32 passed; not applicable: antenna, levels

Setup slack at SS is +45.9 ps in PLAYBACK, +161.6 ps in REALTIME and +739.8 ps in SHIFT,
and hold is +14.6 ps at FF. The worst clock gating check is release 1.0's clock mux in every mode
and corner (+377.3 ps setup at SS, +25.0 ps hold at FF). The new gates' enables are
timed at their ``ENA`` pins by the cell's setup and hold arcs, so they lie within the
worst setup and hold figures above. The one mutant left is a control mutant in ``history.v``: the write enable
register set in reset. The history is written during reset and never read from that
word before the settle window after the reset has refilled it, so no port sees it.

Power before and after
----------------------

``make power_breakdown`` on sign-off's power check of each layout (TT, the workload):

.. list-table::
   :header-rows: 1

   * - Group
     - Revision 2 (mW)
     - Low-power part (mW)
   * - Macro ``rclk`` pins (histories / banks, each)
     - 18.32 (2.616 / 2.616)
     - 2.87 (0.553 / 0.302)
   * - Macro ``wclk`` pins (histories / banks, each)
     - 18.32 (2.616 / 2.616)
     - 2.82 (0.636 / 0.227)
   * - Macro data pins and leakage
     - 0.97
     - 0.97
   * - Specification adder
     - 21.00
     - 21.00
   * - Clock network (gates 0.008 / 0.216)
     - 5.37
     - 5.56
   * - Dump shadows, flip-flops
     - 2.399
     - 0.310
   * - Bank read-modify-write, flip-flops
     - 0.356
     - 0.061
   * - Readout, flip-flops
     - 0.382
     - 0.313
   * - Short accumulators, flip-flops
     - 2.983
     - 2.905
   * - Broadcast and wide line, flip-flops
     - 3.937
     - 3.910
   * - Other flip-flops
     - 5.663
     - 5.676
   * - Combinational logic
     - 11.87
     - 10.70
   * - Whole
     - 91.57
     - 57.10
   * - Leakage (SLVT / LVT / RVT / macros)
     - 0.941 (0.030 / 0.003 / 0.006 / 0.902)
     - 0.949 (0.039 / 0.002 / 0.006 / 0.902)

The macro gates saved 30.9 mW and the register gates 2.5 mW, against estimates of 29
and 3.3 mW. Logic fell by 1.2 mW, mostly in the accumulators' and wide line's removed
enable multiplexers. The clock network gained 0.2 mW: 80 gates (0.22 mW) and 626 leaf buffers
against 392 under them, against smaller macro buffers behind the gates. At SS
(``signoff/corr_slice_lp_power_ss.toml``, ``--only power``) the part takes 51.54 mW with
1.249 mW of leakage, against release 1.0's 85.27 mW and 1.193 mW and the grade's
102.03 mW and 1.275 mW (run 017).

Not run here: the breakdown at SS, and any glitch power.
