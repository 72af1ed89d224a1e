Run 022: release 2.0, make signoff from a clean clone of ed3de9b and the release run
===================================================================================

A fresh clone of commit ed3de9b, beside the locked specification, with ``build/`` a
link to an empty cache folder, ran ``make signoff THREADS=8`` as one command. The
commit has the commits run's lead derived from the ``clk_a`` period (f7039ac, run 021)
and the grade's pending rows for bench, gatesim, coverage and mutants dropped
(c8214ab). It took 10,650 s (177.5 minutes) and ended with exit status 0. Then
``signoff run signoff/corr_slice_fast.toml --release -j 8``, with its own output
folder, ran once on the same build.

.. list-table::
   :header-rows: 1

   * - Part
     - Build
     - Own scripts
     - Sign-off
   * - release 1.0
     - final DEF, netlist and GDS with run 019's sha256 (``9ec3f0bc...``,
       ``d7b84f09...``, ``2c206d6d...``); the DEF and netlist are run 014's
     - all pass
     - SIGNOFF PASS corr_slice, 31 checks
   * - revision 2
     - ECO DEF and GDS with run 019's sha256 (``ea8d1e4e...``, ``8115a7d2...``);
       the DEF is run 014's
     - all pass
     - SIGNOFF PASS corr_slice-rev2, 32 checks
   * - 1.2 GHz grade
     - final DEF, netlist and GDS with run 017's and 019's sha256
       (``44a6a4e4...``, ``a1256670...``, ``b6773f9f...``)
     - all pass, with utilization_start open as listed
     - SIGNOFF PASS corr_slice_fast, 32 checks

The bench and its function checks are the only inputs that changed since run 019,
and no build product moved. From the log::

    SIGNOFF PASS corr_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS corr_slice-rev2: 32 passed; not applicable: antenna, levels
    PASS  coverage     3 of 3 items passed, 700 s
    PASS  bench        18 of 18 items passed, 766 s
    PASS  gatesim      24 of 24 items passed, 911 s
    PASS  mutants      2 of 2 items passed, 1031 s
    PASS  faults       3 of 3 items passed, 77 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS corr_slice_fast: 32 passed; not applicable: antenna, levels

The grade's figures, from its report: setup slack at SS +35.3 ps (PLAYBACK), +28.4 ps
(REALTIME), +576.7 ps (SHIFT); hold +16.7 ps at FF (+43.4 ps at SS); the bench's twelve
runs at 0.832 ns pass on the RTL (18 of 18 items) and on both netlists from three
random starts and all ones (24 of 24); coverage 100% of 696 lines and 99.12% of 341
branches; mutants 93.3% (28 of 30) and 95% (19 of 20), with the three survivors of
release 1.1. The ``record`` check finds every main figure within 2% of
``runs/signoff.csv``, so nothing was recorded anew.

In REALTIME the sign-off times ``clk_a`` by its own entry of the limits, not by the
``*`` entry: ``timing/REALTIME/SS/effective.sdc`` of the grade's report has
``create_clock -name clk_a -period 0.833000 [get_ports {clk_a}]`` (release 1.0's has
``-period 1.000000``), with 60 ps of setup uncertainty in ``audit.tsv``.

The grade's own scripts, read from the log:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock figures
     - skew 40.5 ps, insertion 260.9 / 264.8 ps from ``clk_a`` / ``clk_b`` at SS
   * - SLVT share
     - 5.34% of 59,365 instances (RVT 48,584, LVT 7,613, SLVT 3,168)
   * - floorplan, placed and routed
     - pass with utilization_start open as listed; scan 16 chains of 650 to 651
   * - timing models against flat timing
     - every row within its bound
   * - reset sweep
     - 777 and 414 RTL cases, 774 netlist cases, 0 failed
   * - delayed mode switch
     - 16 passed, 0 failed
   * - equivalence, scan shift
     - equivalent; 16 of 16 chains
   * - lag latency
     - pass

The release run
---------------

``signoff run signoff/corr_slice_fast.toml --release -j 8 --out
build/signoff/fast_release`` on the same build took 1,225 s (20.4 minutes) and exited
with status 0. Under ``--release`` nothing may be open, and nothing was::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 68 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS corr_slice_fast: 32 passed; not applicable: antenna, levels

The grade is released as release 2.0 at ed3de9b. The pending rows of the grade's own
floorplan check (utilization_start) stay as they are: they belong to the project's own
check, not to the sign-off.

Not run here: the workload power at SS (``signoff/corr_slice_fast_power_ss.toml``,
``signoff/corr_slice_power_ss.toml``), which is not part of ``make signoff``. Its figures
stay those of run 017, on the same DEFs.
