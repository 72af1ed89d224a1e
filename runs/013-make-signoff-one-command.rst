Run 013: release 1.0 from a clean clone in one command
======================================================

Commit 6d23c78 (the sources of dc4e170 and later README text), cloned afresh beside
the locked specification files with ``build/`` a link to an empty folder, then
``make signoff THREADS=8`` as one uninterrupted command (74 minutes, 360 CPU minutes):
synthesis to GDS with the ECO stage, the views and their sha256 sums, the project's
own scripts, equivalence and scan shift of the final netlist, and the whole sign-off.
Run 010 needed a mend and a second sign-off to get there; this run did not.

Result: SIGNOFF PASS, 31 checks, and every own script passed (make reported no
failed own check and no error).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  lvs          7 of 7 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 435 s
    PASS  bench        18 of 18 items passed, 502 s
    PASS  slack        90 of 90 items passed, 609 s
    PASS  ir           2 of 2 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 1033 s
    PASS  gatesim      24 of 24 items passed, 1039 s
    PASS  mutants      2 of 2 items passed, 1222 s
    PASS  faults       11 of 11 items passed, 1216 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS corr_slice: 31 passed; not applicable: frozen, antenna, levels

The layout repeats again. The final DEF, netlist, LEF, SPEF and the six SS and FF
models have the sha256 sums of run 010 (listed in its record). The GDS sum differs
from run 010's, as the GDS writer puts dates into the headers; run 010's GDS is not
kept, so the two were not compared by content.

Own scripts (all passed)
------------------------

- clock figures at SS: skew 52.0 ps, insertion 266.9 ps from ``clk_a`` and 271.1 ps
  from ``clk_b``, mux included;
- SLVT share 4.78% of 55,323 instances;
- floorplan and pin plan on the placed and the routed layout: 0 failed, 42 passed,
  1 skipped each;
- worst paths and the model check: 0 failed;
- mode switch and four-state reset on the RTL and the netlist, unit benches, lag
  latency;
- reset sweep: 690 and 414 cases on the RTL, 690 on the final netlist (six shards),
  0 failed;
- mode switch with SS and FF delays: 16 of 16 runs pass, shortest steady phases
  498.2 ps at the mux output (SS) and 495.4 ps at the ``ye`` leaf (FF), the same
  tables as run 010;
- equivalence of the final netlist with the RTL (no difference found, scan_en held at
  0), scan shift 16 of 16 chains.

The mutant check printed the same five survivors as runs 010 and 011. Run 014 takes
the bench changes that kill two of them.
