Run 017: the 1.2 GHz grade's layout and sign-off
=================================================

With the bank's high-half add split over two stages (commit ae9684d), ``make
fast_gds THREADS=8`` built the grade from synthesis to GDS in 7 min 36 s in the
working build, ``make fast_views_commit`` and ``make fast_handoff_sums`` wrote its
views, and ``signoff run signoff/corr_slice_fast.toml -j 8 --record`` judged it.

The first sign-off and own checks of this build are void. While they ran, ``make
doc/images/layout_fast.png`` called the grade's make without the grade's RTL list,
which resynthesized release 1.0's RTL into the grade's build and rebuilt the layout
under the running checks (a reset sweep then read ``ID`` revision 1 from the grade's
netlist). The picture target was mended (commit 80a4291), the grade's build folder
was emptied, and ``make fast_gds`` rebuilt it in 9 min 26 s. The rebuilt final DEF
has the same sha256 as the first build's (``44a6a4e4...``), and the committed models
and LEF came out unchanged. The sign-off below ran on the rebuilt layout at commit
80a4291, and the own checks after it.

Stages
------

Router figures at SS in PLAYBACK, with the timing hook of run 015:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold at FF (ps)
     - REALTIME setup at SS (ps)
     - Instances
     - Utilization
   * - placement
     - +26.2
     - 
     - 
     - 53,696
     - 62.9%
   * - clock tree, after repair
     - +17.6
     - +19.2
     - +25.6
     - 58,609
     - 65.6%
   * - global route, after repair (overflow 0)
     - +12.2
     - +20.0
     - +25.2
     - 59,250
     - 66.0%
   * - detailed route, extracted (0 router violations)
     - +24.6
     - +12.4
     - +27.0
     - 59,250
     - 66.0%
   * - ECO stage (115 cells added, 48 resized, 326 nets rerouted, 0 violations)
     - +24.6
     - +17.2
     - +27.0
     - 59,365
     - 66.0%

Sign-off
--------

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        90 of 90 items passed
    PASS  ir           2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  bench        17 of 18 items passed
          fail run/test=commits,seed=5,period_ns=0.832: BENCH FAIL: commits: the set taken
          first did not run exactly one integration (at 3816.000 ns)
    SIGNOFF OPEN corr_slice_fast (not signed off): 26 passed; open: bench, coverage,
          mutants, gatesim; not applicable: antenna, levels, faults, record

Every other check passed: lock, size, structure, design, grid, placement, crossings,
lvs, electrical, parasitics, corners, macros, routing, rtl, equiv, power, clocks,
constrained, exceptions, sdc, drc and goals. The frozen check holds the outline,
ports, pins, pin order and M8, M9 and V8 to release 1.0's final DEF, and the grade's
LEF equals release 1.0's byte for byte (``[[rebuilt]]``). Sign-off's figures are in
``runs/signoff.csv`` under ``corr_slice_fast``.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Sign-off
     - Path script, router's extraction
     - Flow's final report
   * - PLAYBACK setup
     - +35.3 ps
     - +24.6 ps (product register)
     - +24.6 ps
   * - REALTIME setup
     - +28.4 ps
     - +27.0 ps (clock mux enable, half cycle)
     - +27.0 ps
   * - Hold at FF, all modes
     - +16.7 ps
     - +17.2 ps
     - +17.2 ps

The flow and the path script agree. They read PLAYBACK 10.7 ps below sign-off on
this layout, against 7.0 ps on release 1.0's (run 015), from the router's
extraction, which keeps the flow's repair on the safe side.

The failing run
---------------

The locked bench's ``commits`` run fails on the RTL and on both netlists. A probe of
the RTL run (seed 5) gave this sequence::

    2591.264 ns  boundary, last dump of the first set's integration
    2604.576 ns  the core takes the second set (one-dump integrations)
    2647.700 ns  BUSY falls on clk_cfg
    2804.256 ns  boundary, end of the second set's first integration
    2827.700 ns  the bench's next COMMIT raises the request

(Run 020 corrects the account below: ``BUSY`` was already 0 at the bench's first poll,
and the 630 ns of register accesses from the second commit to the third decide the
time.)

The run expects the third set at the boundary after the second set's first
integration. At 0.832 ns that integration lasts 213 ns, and the bench's own register
accesses after ``BUSY`` falls take 180 ns, so the request arrives 23 ns after the
boundary and the core takes it one boundary later, as the interface specification's
Commit section says. At 1.0 ns the same sequence fits in 256 ns. The commit path is
revision 2's and the grade does not change it: the run failed the same way, at the
same time, on the trial's sources of run 016 (revision 2's RTL with only the grade's
constraints). The run, the gate-level runs and the
coverage and mutant checks, which need every run to pass, stand in
``signoff/pending``.

With ``-D design_file=design_1ns.json`` the same RTL ran the bench at 1.0 ns (``--only
bench,coverage,mutants``): every run passed, lines 100%, branches 99.1%, mutants 93.3%
and 95% with the same three survivors as release 1.1.

Own checks
----------

Run on the rebuilt layout after the sign-off, by the targets of ``make fast_checks``
one at a time, with the reset sweep's start-state table mended first (commit f65d601).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``fast_clock_figures``
     - skew 40.5 ps, insertion 260.9 ps from ``clk_a`` and 264.8 ps from ``clk_b`` at SS
   * - ``fast_vt_share``
     - SLVT 5.34% of 59,365 instances
   * - ``fast_check_floorplan``, ``_routed``
     - 41 passed, ``utilization_start`` open (56.7%), scan 16 chains of 650 to 651
   * - ``fast_worst_paths``, ``fast_compare_models``
     - tables written; every model arc within its bound
   * - ``fast_sims``
     - delay-free switch 16 of 16 (shortest phase 416 ps), four-state reset on RTL and
       netlist, the three unit benches
   * - ``fast_latency``
     - 3, 4, 5, 6 cycles for groups 0 to 3; port to port 57 cycles at each ratio
   * - ``fast_reset_sweep``
     - 777 and 414 cases on the RTL (``clk_a``, ``clk_b``), 774 on the netlist from
       99 start states, 0 failed
   * - ``fast_switch_sdf``
     - 16 of 16; shortest steady phase 412.6 ps (SS) and 412.0 ps (FF), floor 408 ps
   * - ``fast_equiv``, ``fast_scan_shift``
     - equivalent; 16 of 16 chains shift

::

    SS
                          mux            xw             xe             yw             ye
    steady clk_a          414.3 / 417.7  418.9 / 413.1  419.3 / 412.7  419.1 / 412.9  419.4 / 412.6
    FF
    steady clk_a          416.7 / 415.3  420.0 / 412.0  419.9 / 412.1  420.0 / 412.0  420.0 / 412.0

The first attempt at the reset sweep failed every start-state load on the grade's
netlist (464 of 10,258 flip-flops took the complement of their drawn bit). The table
generator counted the inverters between two scan stages instead of keeping their
parity, and the grade's netlist has four scan paths through an inverter pair of the
functional logic, which release 1.0's has not. With the parity, release 1.0's table
is unchanged byte for byte and every load takes every bit; a table with one
inversion bit flipped by hand fails every load.

At commit 362e7f0 ``make fast_checks THREADS=4`` ran every one of these as one
command on the same build and passed in 29.8 minutes, with ``utilization_start`` open.

The switch bench now meets its pulse limit within half a picosecond, because real
arithmetic leaves the 416 ps phases a fraction short. With ``+pulse_limit_ps=417`` the
delay-free run fails on those phases ("clk_core high phase of 416.0 ps"), so the
allowance hides no whole picosecond.

The phase floor of the delayed switch was seen to fail once on a bad input: release
1.0's netlist at FF with ``+phase_floor_ps=499`` fails at all four leaves (495.4 to
495.9 ps) and passes the mux output (499.4 ps).

After the run, three ``[[fault]]`` entries were added to the grade's configuration
(a slow clock leaf for the clock figures, every cell made SLVT for the Vt share, a
pin moved for the floorplan check, each on the grade's own databases), and ``signoff
run signoff/corr_slice_fast.toml --only faults`` caught all three (``PASS faults 3 of
3``). The whole sign-off above ran before they were added, so its faults check read
N/A.

Views
-----

``make fast_handoff_sums`` on the rebuilt layout. The GDS is written with zero header dates, so a
rebuild gives the same sum. The LEF is release 1.0's, byte for byte.

::

    b6773f9fe6055579b427b15a3d7e69c811636ff42b057598899826df0d042e3c  ./corr_slice.gds
    1fbfc55331e597041d93f977bc22bf09d6fb5659bdae5f19bbb3a464d6325365  ./corr_slice.lef
    a12566700ac4c8df5431fb60777eb5c3afc548f68915c0d4065a85ce59e95e66  ./corr_slice.v
    c342b028410d94e74ffb8c13a6b2e153d25c0d8317e7337c72bc1f0e8bae2513  ./corr_slice_ff.spef
    9783a387ee623cab7d6f664c1417838d26d4de6fc09fa17d4335368aa26bae13  ./corr_slice_playback_ff.lib
    9114fa2d4f55e598a6bc481707fee228b34d1e98807a66a0a38c83f4e7dd0484  ./corr_slice_playback_ss.lib
    a07009ad677ea1d052425c3d4bbc7a224e7803e58b5753119d1363057527ba08  ./corr_slice_playback_tt.lib
    08dad32c098d09236f4002861dcf4d0d947f868a2988d4f75b9ba0f0ecbe3efe  ./corr_slice_realtime_ff.lib
    9405615f69bf21b1b7c397664e81c90a80c4dc246becc570d109330eb66a2631  ./corr_slice_realtime_ss.lib
    4ea205e05f4e8533bdff17e2b2ce28bfb553cbe626fea027b676ceaee1a8ebf9  ./corr_slice_realtime_tt.lib
    3abc7f8cb17061d9c988e2a859cf48cadd9d9807367a241b70a9f86fbd105609  ./corr_slice_shift_ff.lib
    8656eeac12096760e4de31c4a3dc6fda68cdaf638d1a8ba2140935d77fd2eeeb  ./corr_slice_shift_ss.lib
    61e460f6d8772c1227856e353ad21ea49c5d4435f95355a20bf19a085db0cc11  ./corr_slice_shift_tt.lib
    c342b028410d94e74ffb8c13a6b2e153d25c0d8317e7337c72bc1f0e8bae2513  ./corr_slice_ss.spef
    c342b028410d94e74ffb8c13a6b2e153d25c0d8317e7337c72bc1f0e8bae2513  ./corr_slice_tt.spef
    97c2b4af12466e6fa2b7167de62ff3740e6ae84f45cd68e77cbcc24f49af79e4  ./sdc/corr_slice_playback.sdc
    d595576c2c217e488e2b31e9f61d493a133b3e781974e54a0613614e02f66b6e  ./sdc/corr_slice_realtime.sdc
    4668da016c375efd2f2f195bb94e6c9b4874d5080913fb1dbf70bcb064b6e27e  ./sdc/corr_slice_shift.sdc
    44a6a4e4905057aa0caf35f8ca1ac06277e1a34b4ae6f576514da14a463ac2be  final.def

The copies of the source constraints under ``sdc/constraints/`` are left out above.

Power and leakage
-----------------

Sign-off's power check on the workload, at TT as configured and at SS through
``signoff/corr_slice_power_ss.toml`` and ``signoff/corr_slice_fast_power_ss.toml``
(``--only power``), on release 1.0's layout of run 014 and the grade's of this run.
The macros count at their Liberty power plus 3 mW (release 1.0) or 3.6 mW (grade)
each, and their figures are estimates. Leakage is sign-off's figure for the whole
block, macros included.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at SS (mW)
     - Power at TT (mW)
     - Leakage at SS (mW)
     - Leakage at TT (mW)
     - RVT / LVT / SLVT instances
   * - release 1.0 (1.0 GHz)
     - 85.3
     - 91.6
     - 1.193
     - 0.941
     - 48,847 / 3,832 / 2,644
   * - 1.2 GHz grade
     - 102.0
     - 109.4
     - 1.275
     - 0.953
     - 48,584 / 7,613 / 3,168

The grade leaks 6.9% more at SS and 1.3% more at TT, with twice release 1.0's LVT
count and SLVT at 5.3% of instances.
