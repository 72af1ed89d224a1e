Run 025: the low-power part from a clean clone of 79ce6c5, and its release run
===============================================================================

A clean clone of commit 79ce6c5, with ``build/`` a link to an empty cache folder, ran
``make lp_signoff THREADS=8`` as one command in 55.7 minutes with no failing step. It
built the part to GDS, and release 1.0's final DEF for the frozen table, wrote the part's
views and their sums, ran every own check and the lockstep pair, and the whole sign-off
of ``signoff/corr_slice_lp.toml``::

   PASS  faults       4 of 4 items passed, 76 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS corr_slice_lp: 32 passed; not applicable: antenna, levels

The layout is byte for byte run 024's layout 3, and release 1.0's DEF is its released one:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16)
   * - ``build/lp/corr_slice/final.def``
     - 22aa2c0c8c7d0039
   * - ``final.gds`` (view ``corr_slice.gds``)
     - f01ea330ff7d0cf8
   * - ``final.v`` (view ``corr_slice.v``)
     - 3016ec71840cb27c
   * - ``corr_slice.lef`` (release 1.0's)
     - 1fbfc55331e59704
   * - ``corr_slice_ss.spef`` (one extraction for all corners)
     - a57c367a18a7fe89
   * - ``corr_slice_playback_ss.lib`` / ``_ff.lib``
     - 1eb6bd6db1bcf0af / 8b3619987061ad53
   * - ``corr_slice_realtime_ss.lib`` / ``_ff.lib``
     - 47df5dd68cb915df / 3efeb7f5d6fa3921
   * - ``corr_slice_shift_ss.lib`` / ``_ff.lib``
     - 625afe0801d9443a / 2a09bc2c5fc43d4f
   * - ``sdc/corr_slice_playback.sdc`` / ``realtime`` / ``shift``
     - 0bfbe19aec771d3f / f0bda9b0d2518d3f / e70068c80cacb241
   * - release 1.0's ``build/corr_slice/final.def``
     - 9ec3f0bcadaa0349

The full list is ``build/lp/corr_slice/views/SHA256SUMS`` after a build. The figures
equal run 024's: 57.10 mW and 0.949 mW of leakage at TT, setup +45.9 ps at SS, hold
+14.6 ps at FF, IR drop 0.70%, coverage 100% / 99.1%, mutants 100% / 95% with the same
survivor.

Sign-off notes that 12 of the 31,870 compare points of its RTL-to-netlist check, product
registers of the lag cells, rest on 20,000 random cycles rather than a proof. Its
``equiv`` check and ``make lp_equiv`` prove the whole netlist.

The release run
---------------

On that build, ``signoff run signoff/corr_slice_lp.toml --release -j 8 --out
build/signoff/lp_release`` took 18.4 minutes and ended with exit status 0::

   SIGNOFF PASS corr_slice_lp: 32 passed; not applicable: antenna, levels

Its figures are those above, and ``record`` passed 18 of 18 against
``runs/signoff.csv``.

Not run here: ``make signoff`` over release 1.0, revision 2, the grade and the part in
one clean clone (about four hours), so release 3.0's done-when is not yet met. Local CI
on a clean clone of 0d19ecc with an empty ``HOME`` passed 18 of 18 steps in 28.9
minutes at ``THREADS=6``, beside this build, and on a clean clone of 8e12b91 in 19.0
minutes alone.
