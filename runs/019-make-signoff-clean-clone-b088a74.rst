Run 019: make signoff over the three parts from a clean clone of b088a74
========================================================================

A fresh clone of commit b088a74, beside the locked specification, with ``build/`` a
link to an empty cache folder, ran ``make signoff THREADS=8`` as one command. The
commit has the start-state table fix of f65d601, the grade's three ``[[fault]]``
entries and one ``own_checks`` target for release 1.0 and the grade. It took 169
minutes and ended with exit status 0. Then ``signoff run
signoff/corr_slice_fast.toml --release`` ran once on the same build, with its own
output folder.

.. list-table::
   :header-rows: 1

   * - Part
     - Build
     - Own scripts
     - Sign-off
   * - release 1.0
     - final DEF, netlist and GDS with run 018's sha256 (``9ec3f0bc...``,
       ``d7b84f09...``, ``2c206d6d...``); the DEF and netlist are run 014's
     - all pass
     - SIGNOFF PASS corr_slice, 31 checks
   * - revision 2
     - ECO DEF and GDS with run 018's sha256 (``ea8d1e4e...``,
       ``8115a7d2...``); the DEF is run 014's
     - all pass
     - SIGNOFF PASS corr_slice-rev2, 32 checks
   * - 1.2 GHz grade
     - final DEF, netlist and GDS with run 017's and 018's sha256
       (``44a6a4e4...``, ``a1256670...``, ``b6773f9f...``)
     - all pass, with utilization_start open as listed
     - SIGNOFF OPEN corr_slice_fast, 28 checks pass; open: bench, coverage,
       mutants, gatesim (the ``commits`` run)

::

    SIGNOFF PASS corr_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS corr_slice-rev2: 32 passed; not applicable: antenna, levels
    PASS  frozen       7 of 7 items passed, 199 s
    OPEN  bench        17 of 18 items passed, 519 s
            fail run/test=commits,seed=5,period_ns=0.832: BENCH FAIL: commits: the set
            taken first did not run exactly one integration (at 3816.000 ns)
    PASS  faults       3 of 3 items passed, 71 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN corr_slice_fast (not signed off): 28 passed; open: bench, coverage,
          mutants, gatesim; not applicable: antenna, levels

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
     - 41 pass, 0 fail, 1 open (utilization_start), scan 16 chains of 650 to 651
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

Release 1.0's GDS and the ECO's are now byte-identical to run 018's, since both
runs write zero header dates. Run 018 had failed the grade's netlist reset sweep
on the old start-state table. Here that sweep passes, so every own script of the
three parts passes in one command from a clean clone.

The release run, ``signoff run signoff/corr_slice_fast.toml --release -j 8`` on the
same build, took 19 minutes and exited with status 1. Under ``--release`` a pending
item does not hold a check open, so the four checks that read OPEN above fail:

::

    FAIL  bench        17 of 18 items passed, 674 s
    FAIL  gatesim      22 of 24 items passed, 990 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL corr_slice_fast (not signed off): 28 passed; failed: bench, coverage,
          mutants, gatesim; not applicable: antenna, levels

Every other check passes there as in the plain run (setup slack +28.4 ps over the
modes, hold +16.7 ps). The grade is not released.

Not run here: the workload power at SS (``signoff/corr_slice_fast_power_ss.toml``),
which is not part of ``make signoff``. Its figures stay those of run 017.
