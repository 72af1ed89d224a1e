Run 030: make signoff from a clean clone of 3e9146a
===================================================

A clean clone of commit 3e9146a, with ``build/`` a link to an empty cache folder, ran
``make signoff THREADS=8`` as one command in 6,377 s (106.3 minutes), exit status 0. It
built release 1.0's final layout for the frozen tables, then each of revision 2, the
grade and the low-power part to GDS with its views, own checks, port runs and the whole
sign-off. The clone's work tree was clean at the end::

   SIGNOFF PASS corr_slice-rev2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS corr_slice_fast: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS corr_slice_lp: 32 passed; not applicable: antenna, levels

With the recorded figures and the new models committed, ``record`` (18 of 18) and
``rebuilt`` (7 of 7) pass on each part, and so do ``frozen`` (7 of 7), ``slack`` (90 of
90) and ``faults`` (4, 3 and 4). Every own check passes on each part; the only OPEN
lines are the grade's and the part's starting utilization (55.9 % and 49.9 %), and the
delayed mode switch holds each pin to its own steady phase, as ``signoff/pending`` says.
The reset sweep passed in all 24 runs (RTL with ``clk_a`` and ``clk_b`` and six netlist
shards for each part), the port runs in 12 of 12, and the lockstep run had 0 mismatches
in 100,001 PLAYBACK and 100,448 REALTIME cycles, with its planted fault failing it.

Every layout is byte for byte run 029's:

.. list-table::
   :header-rows: 1

   * - File (sha256, first 8)
     - Revision 2
     - Grade
     - Low-power part
   * - ``final.def``
     - f75f8489
     - 15621bc8
     - 075926e8
   * - ``final.v``
     - e800b5f3
     - 529ca278
     - 0a9e3ff0
   * - ``final.gds``
     - b2c2f351
     - a9ba7880
     - 243343ce

Release 1.0's final DEF rebuilt to 9ec3f0bc. The commits after 3e9146a change documents,
run records and one comment and step of the reset sweep bench, which moves a waiting
case's reset 4 ps off a rising ``clk_cfg`` edge; at the default steps no offset falls
on an edge, and the RTL sweeps on the final bench give the same case counts and
outcomes on the three parts (3,238 / 2,314, 3,655 / 2,314 and 3,238 / 2,314, 0 failed).
The netlist shards were not run again on that bench.

On the working build, whose three layouts are the same files, ``signoff run
signoff/<part>.toml --release -j 8 --out build/signoff/<part>_release`` then passed for
each part in turn::

   SIGNOFF PASS corr_slice-rev2: 32 passed; not applicable: antenna, levels   (797 s, exit 0)
   SIGNOFF PASS corr_slice_fast: 32 passed; not applicable: antenna, levels   (702 s, exit 0)
   SIGNOFF PASS corr_slice_lp: 32 passed; not applicable: antenna, levels     (578 s, exit 0)

Not run: SS power and the power breakdown.
