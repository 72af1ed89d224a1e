Run 015: our timing against sign-off's on release 1.0's layout
===============================================================

On release 1.0's final layout from run 014, our path scripts read PLAYBACK setup at SS
as +45.8 ps and run 014's sign-off reads +62.4 ps. Both name the same worst path, a
bank's write data into its macro (``u_bank_ye.write_negative`` to
``u_bank_ye.u_memory.u_macro/wdata_in[39]``). At the 1.2 GHz grade's 0.833 ns period
those 16.6 ps decide closure, so we took the difference apart one candidate at a time.

Cause
-----

Stage by stage, the clocks arrive 1.5 ps (launch) and 1.1 ps (capture) earlier in our
reading, and the reconvergence credit is 30.0 ps against sign-off's 31.0 ps, which
together cost 0.6 ps. The data path is 16.0 ps slower. Two effects make up the 16.6 ps:

- The router's timer takes the inputs of a gate that one signal drives as switching
  together, and sign-off's timer does not. The path passes three AO33 gates whose
  inputs share a driver, and each reads 3.3 ps slower (36.6 ps against 33.5 ps on
  ``u_bank_ye.u_memory._186_`` with the same input slew and load). This is 9.7 ps.
- The router's extraction puts 2 to 3% more load on the nets of the path than OpenROAD's
  extraction, which sign-off runs (5.92 fF against 5.73 fF at the launching register,
  10.25 fF against 10.02 fF at ``_170_``). This is 6.9 ps, spread over every stage.

Derates, reconvergence removal, the constraints as read, the Liberty releases and the
wire settings were each seen to change nothing on this path.

::

    u_bank_ye.u_memory._186_/Y (AO33x2_ASAP7_75t_SL)
      sign-off                 1.91 fF  24.4 ps slew  33.5 ps
      ours, as released        1.93 fF  24.7 ps slew  36.7 ps
      ours, sign-off's SPEF    1.91 fF  24.4 ps slew  36.6 ps

Fix
---

The path scripts (``scripts/worst_paths.tcl`` and ``eco/eco_paths.tcl``) now source
``PATHS_TIMING_HOOK`` after the constraints. Its default, ``tools/path_timing.tcl``, has
the timer take such inputs one by one, as sign-off does. This brings PLAYBACK setup at
SS to +55.5 ps on the router's extraction and to +62.3 ps on sign-off's parasitics
(``make worst_paths PATHS_SPEF_DIR=...``), 0.1 ps from sign-off. ``PATHS_TIMING_HOOK=``
on the command line gives the old reading.

The 6.9 ps of the extraction stays in the default reading. We found no setting of the
router's extraction that removes it without changing what it models, so the default
reads about 7 ps below sign-off on this path, on the safe side. For a figure that must
agree within 5 ps, we run the path scripts on sign-off's parasitics, as in the table. The flow's own
timing reads the same 45.8 ps, so it repairs against the same pessimism. The change for
the flow is proposed for the 1.2 GHz grade's copy only, since release 1.0's flow must
rebuild its layout byte for byte. With it, the final layout timed as the final stage
times it reads +55.5 ps.

Candidates
----------

Each row changes one thing against the first row, or against the row it names, and times
release 1.0's final layout from run 014 in PLAYBACK at SS in a session of its own. The
worst path of the layout was the path into ``wdata_in[39]`` in every row, so its slack
is also the whole layout's worst slack. The last column is the difference to run 014's
sign-off (+62.4 ps).

.. list-table::
   :header-rows: 1

   * - Candidate
     - Worst PLAYBACK SS (ps)
     - ``write_negative`` to ``wdata_in[39]`` (ps)
     - Against sign-off (ps)
   * - As released, router's extraction
     - 45.8
     - 45.8
     - -16.6
   * - Extraction: sign-off's SPEF
     - 52.7
     - 52.7
     - -9.7
   * - Extraction: router's, with sign-off's via resistances on the cut layers
     - 45.8
     - 45.8
     - -16.6
   * - Derates: 5% on cells and nets and 10% on the register files, set again as sign-off's constraints hold them
     - 45.8
     - 45.8
     - -16.6
   * - Reconvergence removal switched off
     - 15.7
     - 15.7
     - -46.7
   * - On-chip variation analysis set explicitly
     - 45.8
     - 45.8
     - -16.6
   * - Constraints: sign-off's SPEF read again after them, as sign-off reads it
     - 52.7
     - 52.7
     - -9.7
   * - Library set: sign-off's copy of the SEQ libraries (clock gate arcs without conditions)
     - 45.8
     - 45.8
     - -16.6
   * - Wire settings: the platform's wire RC and the M8 and M9 values before extraction
     - 45.8
     - 45.8
     - -16.6
   * - Timer: gate inputs one by one (the new hook)
     - 55.5
     - 55.5
     - -7.0
   * - Hook and sign-off's SPEF
     - 62.3
     - 62.3
     - -0.1
   * - Hook and OpenROAD's extraction of the final DEF, without via resistances (the LEF gives none)
     - 63.1
     - 63.1
     - +0.7

Both readings use the same constraints, derates and macro views (the register files'
typical view with 10% derate), and the same propagated clocks and clock port drivers.
Sign-off's constraints pick a different reference pin for the port budgets, but its
clock arrival is the same within 0.1 ps. The reconvergence row shows that both timers
remove it. Two settings of the router's extraction moved the path by 2 to 4 ps
(a context depth of one layer, and the engine of older releases). We kept neither,
because they model the wires differently, not better.

Over sign-off's 2000 worst setup endpoints, our slack differs from sign-off's as
follows:

.. list-table::
   :header-rows: 1

   * - Reading
     - Mean (ps)
     - Largest (ps)
   * - As released
     - -8.8
     - 26.5
   * - Hook, router's extraction
     - -5.5
     - 19.2
   * - Hook, sign-off's SPEF
     - -0.5
     - 13.0

With the hook and sign-off's SPEF, 1930 endpoints agree within 1 ps. All 70 beyond 5 ps
start at the ``lag_ready`` input and end in the readout's registers, 12.9 to 13.0 ps
below sign-off. Their input
delay counts from a register's clock pin, and the router's timer gives that clock path no
reconvergence credit (0.00 ps in its report), where sign-off's takes back about the
derates' share of the trunk that both clock paths pass. This is why PLAYBACK setup at TT, whose worst path is such an
input, reads 236.0 ps against sign-off's 245.1 ps.

After the fix
-------------

``make worst_paths`` on release 1.0's final layout, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Before
     - Hook
     - Hook, sign-off's SPEF
     - Sign-off
   * - PLAYBACK setup SS
     - 45.8
     - 55.5
     - 62.3
     - 62.4
   * - PLAYBACK setup TT
     - 229.6
     - 233.6
     - 236.0
     - 245.1
   * - REALTIME setup SS
     - 137.4
     - 137.4
     - 138.5
     - 138.5
   * - SHIFT setup SS
     - 753.4
     - 753.4
     - 751.3
     - 751.2
   * - PLAYBACK hold FF
     - 17.4
     - 17.4
     - 18.1
     - 18.1
   * - SHIFT hold FF
     - 17.7
     - 17.7
     - 18.1
     - 17.9

The whole-layout row of ``eco/eco_paths.tcl`` on release 1.0's layout (PLAYBACK, SS)
went from 45.8 ps to 55.5 ps in the same way.

What was run
------------

- Database: release 1.0's final layout from run 014 (``6_final.odb``, with its
  ``final.def``), copied into our build folder. Sign-off figures, reports and SPEF:
  run 014's sign-off of that layout. Its SS, TT and FF SPEF are one file, since ASAP7's
  rules hold one model.
- Scripts: commit 9151512 at four threads, the before column with
  ``PATHS_TIMING_HOOK=``. It gave run 014's figures again.
- Candidates: one session per row, each timing the layout as the path scripts do with
  the one change named.
- Flow change: timed on the same layout with the final stage's loading, both modes'
  corners and its extraction, with and without the hook. No stage was rebuilt with it.

Not run or not checked: ``make rev2_paths`` (this build holds no ECO database, so only
the release 1.0 side of its sessions ran), hold at SS and TT beyond the table above,
the FF setup figures, and the port paths' missing reconvergence credit, which stays
as it is.
