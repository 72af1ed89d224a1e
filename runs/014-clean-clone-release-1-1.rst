Run 014: both releases from one clean clone, with the stronger bench
====================================================================

Commit 6913a22, cloned afresh beside the locked specification files with ``build/``
a link to an empty folder. Three commands ran one after the other in that clone:
``make signoff THREADS=8`` (91 minutes, with CI's steps beside it for part of the
time), ``make rev2_signoff THREADS=8`` (46 minutes) and ``signoff run
signoff/corr_slice_rev2.toml --release -j 8`` (19 minutes).

Commit 6913a22 differs from run 013's in the bench only. The ``regs`` run now also
runs test mode: it stops the functional clocks, raises ``mode_test``, resets both
domains on ``clk_scan`` and writes and reads ID and the staged set on ``clk_scan``,
first with ``clk_cfg`` held high and then with ``clk_cfg`` running at 7.3 ns. The
``overrun`` run now stalls ``lag_ready`` four times for four dumps, each stall holding
the frame that waited through the one before, so that each of the two frame buffers
holds a waiting frame in turn. ``eco/rev2.patch`` was regenerated for the moved lines
and makes the same changes.

Before the run, each new part was seen to fail on a plant in the RTL, reverted
afterwards. The ``regs`` run failed with the ``select_n`` input of the ``clk_cfg`` mux
tied high ("test mode: no acknowledge for address 0000"), and the ``overrun`` run failed with either
buffer's header write inverted ("header ... matches no set that may be in force").
On the bench of run 013 the inverted header write of buffer 0 passed all twelve runs.

Release 1.0
-----------

SIGNOFF PASS, 31 checks, and every own script passed, with the figures of run 013.
The final DEF, netlist, LEF, SPEF and six SS and FF models have run 010's and run
013's sha256 sums. The GDS differs from run 013's in 1,278 bytes of header dates, and
``strmcmp`` finds the two layouts identical.

::

    PASS  bench        18 of 18 items passed, 791 s
    PASS  slack        90 of 90 items passed, 858 s
    PASS  gatesim      24 of 24 items passed, 1094 s
    PASS  mutants      2 of 2 items passed, 1233 s
            note: survivor 19 (all): rtl/sram_128x64.v:15: u_corr.u_hist_wy.write_enable_q stuck at 1 at pin wen_in of u_corr.u_hist_wy.u_sram.u_macro
            note: survivor 23 (all): rtl/clock_gate.v:11: u_corr.u_dec_y.u_gate_hb1.enable stuck at 1 at pin ENA of u_corr.u_dec_y.u_gate_hb1.u_cell
            note: survivor 91 (control): rtl/history.v:22: 'in_valid && lane == 2'd3' stuck at 1 in 'if (rst) begin', in the logic of u_corr.u_hist_wx.write_enable_q
    PASS  faults       11 of 11 items passed, 1234 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS corr_slice: 31 passed; not applicable: frozen, antenna, levels

The mutant check now catches 28 of 30 (93.3%) and 19 of 20 in control logic (95%),
up from 27 and 18. Mutant 20 (``select_n`` of the ``clk_cfg`` mux stuck at 1) is
caught by ``regs`` and mutant 102 (``header_write_0`` inverted) by ``overrun``. The
three that survive are listed in the README with the reason why we found no test for
them.

Revision 2
----------

``make rev2_signoff`` ran the ECO stage on this clone's release 1.0 database and gave
the ECO of runs 009 and 011 again: five spares of the center cluster
(``spare_center_oai22_0`` and ``_1``, ``spare_center_inv_0`` and ``_1``,
``spare_center_aoi22_0``), 0 cells added, removed, moved or resized, 15 nets
rerouted, 0 router violations, and the ECO DEF's sha256 ``ea8d1e4e...`` of those runs.
The ECO's own checks all passed (floorplan on the routed ECO, scan shift 16 of 16,
four-state reset, the reset sweep on the ECO's netlist with 0 failed, the delayed
switch 16 of 16). The changed paths (``reg_rdata[8]`` and ``[9]`` and
``COMMIT_ERROR``) keep at least 8,452 ps of setup slack and 94.3 ps of hold slack in
every mode and corner. The same table's whole-layout rows keep 45.8 ps setup and
42.8 ps hold at SS in PLAYBACK, and go from 17.4 to 17.3 ps hold at FF. That table
comes from the ECO's own path script (``eco/eco_paths.tcl``), not from sign-off,
whose PLAYBACK setup slack at SS is +62.4 ps; the two figures were not reconciled
here.

::

    PASS  frozen       15 of 15 items passed, 253 s
    PASS  bench        18 of 18 items passed, 438 s
    PASS  slack        90 of 90 items passed, 484 s
    PASS  gatesim      24 of 24 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1099 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 78 s
    SIGNOFF PASS corr_slice-rev2: 32 passed; not applicable: antenna, levels

The goals: ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
0, ``nets_rerouted`` 15 (at most 15). The mutant check of the patched RTL prints the
same three survivors as release 1.0's.

Then ``signoff run signoff/corr_slice_rev2.toml --release -j 8`` on the same build gave
SIGNOFF PASS with the release bars (``release: true`` in its report), 32 checks, with
the lock, frozen 15 of 15, rebuilt 7 of 7, goals 11 of 11 and the same three mutant
survivors::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  frozen       15 of 15 items passed, 251 s
    PASS  mutants      2 of 2 items passed, 1014 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 68 s
    SIGNOFF PASS corr_slice-rev2: 32 passed; not applicable: antenna, levels

The revision 2 hand-off views have run 011's sha256 sums (the netlist, the LEF, the
SPEF and the six SS and FF models, and the ECO DEF); the GDS differs in its header
dates only. The GDS sums of this run are::

    e67c1054f5da1dd54d33d16307a8189ccba53b3c3eff9e57f8faca97a57eccbe  release 1.0 corr_slice.gds
    97f5b09096d933b2aa4ee922e50e1375aaf6936d5ac22a271c219d24d28545f1  revision 2 corr_slice.gds

Before and after
----------------

========================  ===============  ===============
Figure                    6d23c78 (013)    6913a22 (014)
========================  ===============  ===============
Bench runs                12               12
Mutants caught (all)      27 of 30         28 of 30
Mutants caught (control)  18 of 20         19 of 20
Twelve runs, simulation   2.3 s            3.0 s
Bench check, build incl.  33.0 s           37.0 s
Faults caught             11 of 11         11 of 11
Setup slack PLAYBACK SS   +62.4 ps         +62.4 ps
Hold slack (worst)        +17.9 ps         +17.9 ps
========================  ===============  ===============

The two bench rows come from ``signoff run signoff/corr_slice.toml --only
design,bench -j 4`` on the bench before and after the change, run one after the
other on a lightly loaded machine. Most of the check is the bench's build, which
depends on load.

CI's steps ran in another clone of 6913a22 during part of ``make signoff``, so the
two shared the machine; the final DEF still equals run 013's, so the layout did not
depend on it. Not covered: the new test-mode part tests the register port only, on the RTL
and in gate simulation, and no commit or frame runs on ``clk_scan``.
