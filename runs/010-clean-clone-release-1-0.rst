Run 010: release 1.0 rebuilt from one clean clone
=================================================

Commit 072297e, cloned afresh into a folder beside the locked specification files,
with ``build/`` a link to an empty folder, then ``make signoff THREADS=8`` (78
minutes): synthesis to GDS with the ECO stage, the views and their sha256 sums, the
project's own scripts, equivalence and scan shift of the final netlist, and the whole
sign-off (28 minutes of it). The same clone then served run 011 (revision 2).

Result: SIGNOFF FAIL on one check, ``faults``, with 30 checks passed. Ten of the eleven
planted faults were caught; the eleventh, ``switch_overlap_delays``, could not run,
because its command pointed at a netlist that only the plant writes, and the faults
check runs every command on the clean build first. Its entry was first run through
sign-off here. Commit dc4e170 plants the overlap in the netlist of sign-off's own copy
of the build instead, and changes nothing else. After ``git pull`` to dc4e170 in the
same clone, the whole sign-off ran again on the same build (``signoff run
signoff/corr_slice.toml -j 8``, 56 minutes, 32 of them in the faults check, which now runs the delayed switch on the clean and the planted netlist; CI's checks running beside it for
part of the time) and gave SIGNOFF PASS, 31 checks, with 11 of 11 faults caught; the
delayed switch's planted overlap ended in ``SWITCH SDF FAIL`` as it should. The own
scripts were not run again after dc4e170, which changed none of their inputs.

The first sign-off (commit 072297e)::

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  bench        18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        90 of 90 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       18 of 18 items passed
    FAIL  faults       10 of 11 caught; switch_overlap_delays: the command fails without the fault
    SIGNOFF FAIL corr_slice (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The whole sign-off again (commit dc4e170, same build)::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  slack        90 of 90 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       11 of 11 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS corr_slice: 31 passed; not applicable: frozen, antenna, levels

The layout repeats exactly: the final DEF, the netlist, the LEF, the SPEF and all six
committed SS and FF models have the same sha256 as the working build's of run 009, and
the LEF and models equal those committed in ``views/`` byte for byte. The GDS's sha256
differs, in 1,278 bytes that all lie in the dates that the GDS writer puts into the
library and cell headers; KLayout's ``strmcmp`` finds the two layouts identical.

Own scripts in ``make signoff`` (all passed)
--------------------------------------------

- clock figures: ``clk_core`` skew 52.0 ps, insertion 266.9 ps from ``clk_a`` and
  271.1 ps from ``clk_b`` at SS, mux included;
- SLVT share 4.78% of 55,323 instances;
- floorplan and pin plan on the placed and the routed layout: 0 failed, 42 passed,
  1 skipped each, 271 of 271 pins at their place;
- worst paths, and the model check: 60 rows, 0 failed;
- the mode switch on the RTL and the netlist at eight ``clk_b`` phases (shortest
  ``clk_core`` phase 500 ps), four-state reset, unit benches, lag latency;
- the reset sweep: 690 and 414 cases on the RTL with ``clk_a`` and ``clk_b``, and 690
  on the final netlist from 90 start states loaded into every flip-flop (20 in each
  commit shard, 10 in each snapshot shard), 0 failed;
- the mode switch with SS and FF delays from the extracted layout: 16 of 16 runs pass;
  shortest phases 498.2 ps at the mux output and 495.4 ps at the ``ye`` leaf (FF), as
  in run 009 (the literal 500 ps rule stays a listed miss in ``signoff/pending``);
- equivalence of the final netlist with the RTL, and scan shift through 16 of 16
  chains.

Figures
-------

Setup slack at SS +62.4 / +138.5 / +751.2 ps (PLAYBACK / REALTIME / SHIFT), hold
+17.9 ps (SHIFT FF), IR drop 0.91% on VDD, power 91.6 mW on the workload, 55,895
placed cells, 63.8% utilization after routing, wire length 237,865 um, 0 router and
0 deck violations: all as run 007.

Hand-off checksums
------------------

``make handoff_sums`` in this clone (``views/SHA256SUMS`` of the build; the TT models
and the TT SPEF are left out here, and the resolved SDCs are in the file). The SPEF of
every corner is one extraction, so the three carry one sum. These are release 1.0's
sums from a clean rebuild::

    391e8566cd6610246812ff25652340452a8c85f0da84325a6ca23a62635113f9  ./corr_slice.gds
    1fbfc55331e597041d93f977bc22bf09d6fb5659bdae5f19bbb3a464d6325365  ./corr_slice.lef
    d7b84f0914b9a5286b92158ee52ee253cac4f411e5a742e5de6b234106ab96e5  ./corr_slice.v
    a8d9c662fd6f115e3c543863535d2b68cf6f13bb8e0c7c081401f49d864d9e7c  ./corr_slice_ff.spef
    8a0fede096cc29221a99a680470a4461227aacae8ccf2672ca9bfbe6bda50fbb  ./corr_slice_playback_ff.lib
    66c57f82aabce5276abb0cef28f4b37137492bd76705965b447bf4ecc77d807f  ./corr_slice_playback_ss.lib
    a6c80cd5d7f643d1f1e1bae743a545c0ebcf044e9620acfea54df6a3a7f3a1d1  ./corr_slice_realtime_ff.lib
    4aad17a0142c6c6817bcc9ccd3df6a8ac97a9524d1d44e81abbe356215bb085c  ./corr_slice_realtime_ss.lib
    098aa79f2c8571e6cca595a7276ae91948ba287232af2829f9c7b99c250ffb48  ./corr_slice_shift_ff.lib
    794a7b103ec692a04ffd0c02cb829c1013de4962fdfbd5a739c89e50aac20695  ./corr_slice_shift_ss.lib
    a8d9c662fd6f115e3c543863535d2b68cf6f13bb8e0c7c081401f49d864d9e7c  ./corr_slice_ss.spef
    9ec3f0bcadaa0349026e53e08e69120822ada119285f7ebf0dad11d33fe283b2  final.def

A later rebuild compares the GDS by content (``strmcmp``), or by sha256 after the
header dates are set equal; every other file compares by sha256.
