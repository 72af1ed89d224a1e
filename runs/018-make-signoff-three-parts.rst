Run 018: make signoff over release 1.0, revision 2 and the grade from one clean clone
======================================================================================

A fresh clone of commit 05d2a36, beside the locked specification, with ``build/`` a
link to an empty cache folder, ran ``make signoff THREADS=8`` as one command. Since
that commit the target runs ``release_signoff``, ``rev2_signoff`` and
``fast_signoff`` in turn. It took 177.6 minutes and ended with exit status 1.

.. list-table::
   :header-rows: 1

   * - Part
     - Build
     - Own scripts
     - Sign-off
   * - release 1.0
     - final DEF and netlist with run 014's sha256
       (``9ec3f0bc...``, ``d7b84f09...``)
     - all pass (equivalence, scan shift 16 of 16, delayed switch 16 of 16, reset
       sweep 690, 414 and 690 cases)
     - SIGNOFF PASS corr_slice, 31 checks
   * - revision 2
     - ECO DEF with run 014's sha256 (``ea8d1e4e...``)
     - all pass
     - SIGNOFF PASS corr_slice-rev2, 32 checks
   * - 1.2 GHz grade
     - final DEF, netlist and GDS with the same sha256 as run 017's working build
       (``44a6a4e4...``, ``a1256670...``, ``b6773f9f...``)
     - all pass except the netlist reset sweep
     - SIGNOFF OPEN corr_slice_fast, 27 checks pass (``record`` 18 of 18 against
       run 017's figures), open: bench, coverage, mutants, gatesim

::

    SIGNOFF PASS corr_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS corr_slice-rev2: 32 passed; not applicable: antenna, levels
    own check reset_sweep on the grade failed
    SIGNOFF OPEN corr_slice_fast (not signed off): 27 passed; open: bench, coverage,
          mutants, gatesim; not applicable: antenna, levels, faults
    fast_signoff failed

The grade's netlist reset sweep failed every start-state load (``1667 of 10455
flip-flops did not take their drawn bit``). Commit 05d2a36 still had the start-state
table generator that counts inverters between scan stages instead of keeping their
parity. That was mended in f65d601, after this clone's commit, and the sweep then
passed on the same netlist in run 017 (774 cases from 99 start states, 0 failed). On
release 1.0's netlist the mended generator writes the same table byte for byte. The
grade's three ``[[fault]]`` entries came later too, so its faults check read N/A
here.

The GDS is now written with zero header dates. The grade's GDS of this clone and of
the working build have the same sha256, so a rebuild gives the same file. Release 1.0's
GDS (``2c206d6d...``) and the ECO's (``8115a7d2...``) differ from run 014's in their
bytes, and ``strmcmp`` finds each identical in content to run 014's (exit 0).

Not run: ``signoff run signoff/corr_slice_fast.toml --release``, since the grade's
verdict is OPEN and the release bars allow nothing open.
