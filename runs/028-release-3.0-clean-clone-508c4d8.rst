Run 028: release 3.0, make signoff over all four parts from a clean clone of 508c4d8
=====================================================================================

A fresh clone of commit 508c4d8 was made beside the locked specification, with
``build/`` a link to an empty cache folder. It ran ``make signoff THREADS=8`` as one
command. At 508c4d8, ``make signoff`` runs ``release_signoff``, ``rev2_signoff``,
``fast_signoff`` and ``lp_signoff`` in turn. The run took 14,094 s (234.9 minutes),
from 02:29 to 06:24, and ended with exit status 0. The clone's work tree was still
clean at the end. Then ``signoff run signoff/corr_slice_lp.toml --release -j 8 --out
build/signoff/lp_release`` ran once on the same build.

.. list-table::
   :header-rows: 1

   * - Part
     - Build (sha256, first eight digits)
     - Own scripts
     - Sign-off
   * - release 1.0
     - final DEF ``9ec3f0bc``, netlist ``d7b84f09``, GDS ``2c206d6d``, as released
       (runs 014 and 019)
     - all pass
     - SIGNOFF PASS corr_slice, 31 checks
   * - revision 2 (release 1.1)
     - ECO DEF ``ea8d1e4e`` and GDS ``8115a7d2``, as released (run 019)
     - all pass
     - SIGNOFF PASS corr_slice-rev2, 32 checks
   * - 1.2 GHz grade (release 2.0)
     - final DEF ``44a6a4e4``, netlist ``a1256670``, GDS ``b6773f9f``, as released
       (runs 017, 019 and 022)
     - all pass, with utilization_start open as listed (56.7%)
     - SIGNOFF PASS corr_slice_fast, 32 checks
   * - low-power part (release 3.0)
     - final DEF ``22aa2c0c``, netlist ``3016ec71``, GDS ``f01ea330``, the same as
       runs 024 and 025
     - all pass, with utilization_start open as listed (49.8%)
     - SIGNOFF PASS corr_slice_lp, 32 checks

From the log::

    SIGNOFF PASS corr_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS corr_slice-rev2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS corr_slice_fast: 32 passed; not applicable: antenna, levels
    LOCKSTEP SUMMARY: clk_core cycles out of reset, source changes left out: PLAYBACK 100001, REALTIME 100448; 25 source changes, 13 mode_sel returns
    LOCKSTEP SUMMARY: 1044238 compare edges (every edge of clk_a, clk_b, clk_cfg and clk_scan), 5221190 port compares, 0 mismatches, 0 reported
    LOCKSTEP PASS
    lockstep_fault: the bench fails on tests/lockstep/early_gate.patch, as it must
    PASS  frozen       7 of 7 items passed, 171 s
    PASS  slack        90 of 90 items passed, 282 s
    PASS  gatesim      24 of 24 items passed, 833 s
    PASS  mutants      2 of 2 items passed, 908 s
    PASS  faults       4 of 4 items passed, 84 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS corr_slice_lp: 32 passed; not applicable: antenna, levels

The part's figures equal run 024's. Sign-off's figures are setup +45.9 ps at SS, hold
+14.6 ps at FF, 57.099 mW on the workload at TT and 38,921 synthesized cells. Its own
scripts read skew 48.2 ps and insertion 263.4 / 267.2 ps from ``clk_a`` / ``clk_b`` at
SS, latest at a history macro's ``rclk``. The SLVT share is 4.72% of 49,389 instances
and the scan has 16 chains of 638 to 639. The reset sweep gives 690 and 414 RTL cases
and 690 netlist cases, 0 failed. ``switch_sdf`` passes 16 of 16 by its per-pin rule.
``lp_equiv`` finds the final netlist equivalent to the part's RTL, and the scan shift
passes 16 of 16 chains on the final netlist.
The ``rebuilt`` check finds the committed Liberty views equal to the ones rebuilt
here, and ``record`` finds every main figure within 2% of ``runs/signoff.csv``, so
nothing was recorded anew.

The release run
---------------

``signoff run signoff/corr_slice_lp.toml --release -j 8 --out build/signoff/lp_release``
on the same build took 1,105 s (18.4 minutes), from 06:28 to 06:46, and exited with
status 0. Under ``--release`` nothing may be open, and nothing was::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 193 s
    PASS  slack        90 of 90 items passed, 363 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 79 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS corr_slice_lp: 32 passed; not applicable: antenna, levels

The low-power part is released as release 3.0 at 508c4d8. The commits after 508c4d8
add run records 026 to 028 and change only documents, and no build input. The open
items of the part's own checks (utilization_start, and the literal 500 ps rule of
``switch_sdf``) stay in ``signoff/pending``. They belong to the project's own checks,
not to the sign-off.

Not run here: the workload power at SS (``signoff/corr_slice_lp_power_ss.toml`` and
the other parts' files), which is not part of ``make signoff``. Its figures stay those
of runs 017 and 024, on the same DEFs.
