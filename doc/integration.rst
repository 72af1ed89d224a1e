Integration notes
=================

The slice is delivered as one hardened block for the row of 32 slices, with
the distributor to the north and the FFT and readout engine to the south. The
views are built by ``make views`` and the pin order of both neighbors is in
:doc:`pin_order`.

Three parts are delivered, each laid out with the port mends on release 1.0's
outline, ports, pin plan and supply straps (run 029): revision 2 (release
1.2), the 1.2 GHz speed grade (release 2.1) and the low-power part (release
3.1). The sections up to Known weaknesses hold for all three unless a part's
own section says otherwise. The README's targets table of each part gives its
measured figures; release 1.0's are in the README's section Earlier releases.

Views
-----

``make views`` builds every view from the final layout into
``build/corr_slice/views/``, one timing session for each mode and corner, and
``make rev2_views``, ``fast_views`` and ``lp_views`` do the same for each part
into ``build/rev2/``, ``build/fast/`` and ``build/lp/``. The SS and FF models of
each mode and the LEF are committed under ``views/`` by ``make views_commit``
(``rev2_views_commit`` and so on), which copies them from a build of the
signed-off layout. The table names release 1.0's files; each part's committed
models carry its name, as its section below says. Each Liberty, LEF and SDC
view names ``flow/views.tcl`` and ``make views`` in its first line.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``corr_slice.gds``
     - routed and filled layout; the seven register-file macros are empty
       cells to be replaced by their layouts at the chip level
   * - ``corr_slice.lef``
     - abstract, 313.416 x 53.190 um, with the layout's signal pins on M4
       and M5; M1 to M7 are blocked over the whole block, and the M8 and M9
       straps are the ``VDD`` and ``VSS`` pins
   * - ``corr_slice.v``
     - final netlist without fillers and taps
   * - ``corr_slice_ss.spef``, ``_tt``, ``_ff``
     - parasitics of the routed layout; ASAP7's rules hold one model, so the
       three files are the same extraction
   * - ``corr_slice_playback_ss.lib``, ``_tt``, ``_ff``
     - timing model for PLAYBACK, ports timed to ``clk_a``
   * - ``corr_slice_realtime_ss.lib``, ``_tt``, ``_ff``
     - timing model for REALTIME, ports timed to ``clk_b``
   * - ``corr_slice_shift_ss.lib``, ``_tt``, ``_ff``
     - timing model for SHIFT, ports timed to ``clk_scan``
   * - ``sdc/corr_slice_playback.sdc``, ``_realtime``, ``_shift``
     - each mode's constraints as the timer reads them on the final layout at
       SS, with every figure and reference pin written out
   * - ``sdc/constraints/*.sdc``
     - the source constraints, which give the reason for each exception

The chip is timed in each mode with that mode's model, one corner per scene.
A PLAYBACK model cannot stand in for the other modes, because in REALTIME the
ports belong to ``clk_b`` and in SHIFT to ``clk_scan``. The corners are the
ASAP7 libraries at SS (0.63 V, 100 C), TT and FF. The register files have a
typical view only, which serves every corner under a derate of 10%.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

- Each model is written in a session of its own, with only its corner's
  libraries loaded. With several corners loaded, the fast model would take
  the slow clock-to-output and hide hold misses at the top.
- The models read the mode's constraints without ``set_driving_cell``,
  because the model writer would count the clock port's driver into every
  arc. The chip's own drivers set the slews at the pins.
- One extraction is written as SPEF and read back by every session, so the
  models, the SPEF view and the resolved constraints rest on the same
  parasitics.
- The resolved SDC of each mode is written by the timer after the source
  files are read on the final layout at SS. Its port budgets count from the
  reference pins that the constraints pick at SS. At TT and FF the source
  files pick other pins, which moved the block's worst slack by up to 0.9 ps.
- The LEF is checked against the final DEF by ``scripts/check_lef.py``, pin
  by pin and shape by shape, and every M8 and M9 strap must lie in a pin
  shape of its net. The build fails on any difference.

A model's setup, hold and recovery checks include the block's derates, and
its clock-to-output arcs do not. The chip must therefore time the models with
the same global derates as the block (``set_timing_derate -early 0.95`` and
``-late 1.05``). Without them the ``lag_data`` outputs come out early: by 16
to 19 ps at SS in PLAYBACK on release 1.0's layout of run 004, not measured on
the delivered parts' layouts.

Model check
~~~~~~~~~~~

``make compare_models`` reads each model back with its mode's resolved SDC
and compares it with the block's flat timing at the same corner. The compared
ports are timed from the mode's port clock with no budget, for setup and for
hold: ``smp_data``, ``lag_ready`` (to the output register) and ``lag_data``.
For each bus the bit with the largest difference is shown. A difference
fails above 5 ps or 2% of the flat arrival, whichever is larger. The 5 ps is
a sixth of the PLAYBACK setup uncertainty and leaves room for the table
interpolation of the model, and the 2% serves the longer REALTIME and SHIFT
paths. The same run compares the block's worst slack under the resolved and
the source constraints at SS, where they must agree within 0.5 ps.

On the layouts of run 029 every compared arc of every model lies within
0.6 ps of flat timing on revision 2 and within 0.5 ps on the grade and the
low-power part (``make rev2_compare_models``, ``fast_compare_models``,
``lp_compare_models``).

Timing exceptions
~~~~~~~~~~~~~~~~~

Each exception is a ``set_max_delay`` of 1000 ps with
``-ignore_clock_latency`` and a ``set_false_path -hold`` over the same path.
Every mode reads ``common.sdc``, and PLAYBACK and REALTIME also read
``configuration.sdc``. In SHIFT the ``clk_cfg`` domain and the core both run
on ``clk_scan``, so the paths of ``configuration.sdc`` are timed there as
ordinary ``clk_scan`` paths, the lockup latches included.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Modes
     - Reason
   * - ``rst_core_n``, ``rst_cfg_n``
     - any
     - all
     - The resets assert asynchronously, and each release passes a reset
       synchronizer, which takes any arrival.
   * - ``mode_sel``
     - any
     - all
     - The pin is asynchronous and enters through two-stage synchronizers on
       ``clk_core``, ``clk_a`` and ``clk_b``.
   * - ``u_clock_mux.u_enable_a.u_flop``
     - ``u_clock_mux.u_other_sync_b.stage_1*``
     - all
     - The ``clk_a`` enable passes its state to ``clk_b`` through a
       two-stage synchronizer.
   * - ``u_clock_mux.u_enable_b.u_flop``
     - ``u_clock_mux.u_other_sync_a.stage_1*``
     - all
     - The ``clk_b`` enable crosses to ``clk_a`` in the same way.
   * - ``u_clock_mux.u_enable_b.u_flop``
     - ``u_int.u_source_sync.stage_1*``
     - all
     - The ``clk_b`` enable tells the core which source runs, through a
       synchronizer on ``clk_core``.
   * - ``u_cfg_cross.commit_request*``
     - ``u_cfg_cross.u_request_sync.stage_1*``
     - PLAYBACK, REALTIME
     - The commit request is a level on ``clk_cfg``, taken by a two-stage
       synchronizer on ``clk_core``.
   * - ``u_cfg_cross.commit_ack*``
     - ``u_cfg_cross.u_ack_sync.stage_1*``
     - PLAYBACK, REALTIME
     - The acknowledge is a level on ``clk_core``, taken by a two-stage
       synchronizer on ``clk_cfg``.
   * - ``u_cfg_cross.hold_set*``
     - clock ``clk_core``
     - PLAYBACK, REALTIME
     - Only an accepted commit writes the hold register, while the core sees
       no request, and the core loads it only under ``commit_take``, which
       follows the request synchronizer.
   * - ``u_cfg_cross.snapshot_request*``
     - ``u_cfg_cross.u_snapshot_sync.stage_1*``
     - PLAYBACK, REALTIME
     - The snapshot request is a level on ``clk_core``, taken by a two-stage
       synchronizer on ``clk_cfg``.
   * - ``u_cfg_cross.snapshot_ack*``
     - ``u_cfg_cross.u_snapshot_ack_sync.stage_1*``
     - PLAYBACK, REALTIME
     - The snapshot acknowledge is a level on ``clk_cfg``, taken by a
       two-stage synchronizer on ``clk_core``.
   * - ``u_cfg_cross.snapshot_held*``
     - clock ``clk_cfg``
     - PLAYBACK, REALTIME
     - The held snapshot is still from its request until the core sees the
       acknowledge, and ``clk_cfg`` loads it only on a rise of the
       synchronized request.
   * - through ``scan_lockup_*/Q``
     - any
     - PLAYBACK, REALTIME
     - A chain passes from one clock tree to the other through a lockup
       latch. Outside SHIFT, ``scan_en`` low keeps the latch's value from the
       register behind it, and that register ignores its scan input.

The modes differ in their clocks and case analysis:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core`` from
     - Case analysis
     - Setup / hold uncertainty (ps)
   * - PLAYBACK
     - ``clk_a``, 1000 ps
     - ``mode_test``, ``scan_en`` and ``scan_in*`` at 0
     - 30 / 10
   * - REALTIME
     - ``clk_b``, 1953.125 ps
     - ``mode_test``, ``scan_en`` and ``scan_in*`` at 0
     - 60 / 10
   * - SHIFT
     - ``clk_scan``, 10000 ps
     - ``mode_test`` and ``scan_en`` at 1
     - 300 / 10

In SHIFT, ``clk_a`` and ``clk_b`` run at 10000 ps and clock only the enable
side of the clock mux, which ``mode_test`` holds off. The model writer leaves
out exceptions with ``-through`` or ``-to``. All of them lie between inner
registers, so no port arc of the models changes.

Pin plan
--------

Every signal pin stands at a fixed place in the pin plan (:doc:`plan`, section
Pin plan), and :doc:`pin_order` lists each pin with its place, generated from
the final DEF and checked against the plan. Both neighbors should build their
pins to that table.

- Data pins stand on every fourth track, a pitch of 0.192 um, on M5 on the
  north and south edges and on M4 on the west edge. Pins are 0.024 x 0.240 um.
- North: wide X samples over ``u_hist_wx``, narrow samples and ``smp_valid``
  over ``u_hist_nx``, the three clocks over the clock channel, wide Y samples
  over ``u_hist_wy``, each bus in bit order from west to east.
- South: ``lag_data[0]`` to ``[63]`` then ``lag_valid`` and ``lag_ready``,
  centered between the Y banks.
- West: ``clk_cfg`` at the north end, then the mode, reset and ``scan_en``
  pins, the scan pins in pairs (``scan_in[i]`` beside ``scan_out[i]``, chain 0
  to the south) and the register port in the order of its port table.
- No data pin stands within 2 um of a clock pin or of a corner.

Clocks
------

``clk_a`` and ``clk_b`` enter at the north center. Each part's ``clk_core``
tree, mux included, measures this insertion from ``clk_a`` and ``clk_b`` to its
latest register or macro clock pin, and this skew over all its register and
macro clock pins, gated ones included (``make rev2_clock_figures``,
``fast_clock_figures``, ``lp_clock_figures``, run 029, in ps):

.. list-table::
   :header-rows: 1

   * - Part
     - SS, ``clk_a`` / ``clk_b``
     - TT
     - FF
     - Skew at SS
   * - Revision 2
     - 262.3 / 266.0
     - 195.9 / 198.6
     - 159.9 / 162.3
     - 44.1
   * - Grade
     - 261.7 / 266.3
     - 195.2 / 198.4
     - 159.2 / 162.0
     - 38.2
   * - Low-power part
     - 259.5 / 262.8
     - 198.8 / 200.9
     - 168.7 / 170.6
     - 63.6

The neighbors' trees should be balanced to the SS figures of the part beside
them; the three parts lie within 3.5 ps of each other there.
``clk_cfg`` enters on the west edge with the register port. In SHIFT the block
runs its ``clk_cfg`` domain from ``clk_scan``.

Mode switch
-----------

``mode_sel`` is asynchronous and selects ``clk_a`` (0) or ``clk_b`` (1). The
slice holds a quiet interval of 16 ``clk_core`` cycles before the old source
stops and after the new one starts, with ``lag_valid`` low and no samples
taken, and the old source is let go 24 of its own cycles after the request.
Both neighbors must switch ``mode_sel`` within that interval, and both sources
must run during a switch. A source that has stopped is recovered by
``rst_core_n``. The mode switch simulation passes on the RTL and the final
netlist at eight phases of ``clk_b`` against ``clk_a``, with no ``clk_core``
phase shorter than 500 ps (416 ps on the grade). It runs without cell delays,
so duty-cycle distortion rests on sign-off's pulse-width check and on the
delayed run under Known weaknesses.

Resets
------

``rst_core_n`` must stay low for at least 10 ns and ``rst_cfg_n`` for at least
8 ``clk_cfg`` cycles with ``clk_cfg`` running. The resets may be released in
either order. The commit request is cleared at once by ``rst_cfg_n``, so a
core that leaves its reset first takes no stale commit, and no commit is
accepted from the edge at which ``rst_cfg_n`` is seen low, so a ``COMMIT``
written as the reset asserts never reaches the core. A core reset sends no
status snapshot. ``make <part>_reset_sweep`` asserts each reset at its minimum length,
alone and together, at every ``clk_core`` and ``clk_cfg`` cycle of a commit and
of a status snapshot transfer, and places ``COMMIT`` writes, refused and
accepted, at each ``clk_cfg`` edge around a register reset's assertion while a
commit waits, from a random start state. Every loaded snapshot must equal, field
by field, a word that the core sent, and the hold register must hold the last
accepted set. On revision 2 and the low-power part it passes 3,238 and 2,314
cases on the RTL (``clk_a``, ``clk_b``) and 982 on the final netlist from 128
start states loaded into every flip-flop, on the grade 3,655, 2,314 and 1,132
from 143 (run 029). The simulation has no cell delays, so it shows that the held words do
not change near the edges that load them, but not how a load would resolve on
silicon if they did.

Lag port
--------

The receiver must treat a word with bit 63 set as the start of a new frame
and discard an incomplete one. ``lag_ready`` drives the slice's output
register directly and has 400 ps of input delay budgeted in PLAYBACK, so the
receiver must launch it from a register near the south edge.

The lag latency was measured on the RTL by ``make rev2_latency``. A history
read reaches the product registers of lag groups 0 to 3 after 3, 4, 5 and 6
``clk_core`` cycles. An integration's header is on ``lag_data`` 56 ``clk_core``
cycles after the cycle in which its last sample is on ``smp_data``, at each
ratio (1, 2 and 4), when the port is free and ``lag_ready`` is high, whether or
not samples follow (``make rev2_ports`` holds a stream at that sample and waits
for the frame).

Power
-----

The supply pins are the M8 straps (0.6 um at 5.4 um pitch) and the M9 straps
(1.6 um at 10.8 um pitch) of ``VDD`` and ``VSS`` over the whole block, listed
as pins in the LEF. The chip must feed every M9 strap. With feed points on
the M9 straps, sign-off's static drop of the block's own grid at the workload
(run 029) is:

- revision 2: 0.89% (6.3 mV) on ``VDD`` and 0.84% (5.9 mV) on ``VSS``, with
  each macro at its model's power plus 3 mW;
- grade: 1.31% (9.2 mV) on ``VDD`` and 1.26% (8.8 mV) on ``VSS``, with each
  macro at its model's power plus 3.6 mW;
- low-power part: 0.58% (4.0 mV) on ``VDD`` and 0.59% (4.2 mV) on ``VSS``, with
  each macro at its model's power plus 3 mW.

That leaves at least 1.69 points of the 3% to the chip's grid beside the
grade and at least 2.11 points beside the other parts. The macro figures rest
on a typical-only model, so they are estimates.

Spare cells and ECO
-------------------

The layout carries 110 spare cells in five clusters, one in each lag quadrant
and one in the center, named ``spare_<cluster>_<kind>_<n>``, so an ECO finds
them by the pattern ``spare_*``. Their inputs are tied low by ``TIELOx1``
cells of their cluster, and the gates are ``dont_touch``. Each cluster holds
NAND2, NOR2, INV, BUF, AOI22, OAI22 and XOR2 gates and two flip-flops, whose
clock pins are on ``clk_core``. :doc:`plan` gives the mix and places. The
flow's ECO stage (``flow/eco.tcl``) repairs and reroutes only changed nets on
the routed database and reports every change. Each part's layout carries the same
110 spare cells, all free.

Revision 2
----------

Revision 2 is laid out from release 1.0's sources with revision 2's register change and
the port mends (``eco/rev2.patch``, ``eco/ports.patch``), on release 1.0's outline,
ports, pin shapes and order, macro places and M8 and M9 straps (run 029). What changes
for the chip against release 1.0:

- The timing models: ``views/corr_slice_rev2_<mode>_<corner>.lib`` replace
  ``views/corr_slice_<mode>_<corner>.lib``. The LEF is release 1.0's byte for byte, so
  the chip's floorplan and routing to the block stay as they are. The placement, the
  clock tree and every net inside the block are new.
- The GDS, netlist and SPEF of ``make rev2_views``, with the sha256 of each in run 029.
- The ``clk_core`` tree is new; its figures are under Clocks.
- Power on the workload at TT and leakage are in the README's revision 2 table (run
  029). The power at SS was not measured on this layout.

What changes for the driver:

- ``ID`` [15:8] reads 2 (``ID`` reads 0x47430240 with 64 lags). Software tells
  revision 1 and revision 2 apart by that field. The port mends do not change ``ID``,
  so a driver cannot tell revision 2 with the mends from revision 2 before them.
- An accepted commit clears ``STATUS.COMMIT_ERROR``. After each write to
  ``COMMIT`` the driver reads ``STATUS``: ``COMMIT_ERROR`` at 1 says that a
  commit was refused since the last accepted one, with no clearing write in
  between. A driver written for revision 1 that clears the flag by a write of 1
  to bit 1 still works. One that counts refusals over several accepted
  commits from the sticky flag does not: it must read the flag after each
  commit. :doc:`interface` (sections Commit and Revisions) gives the outcome of
  each case.
- With the port mends, the last integration before a pause in ``smp_valid`` leaves
  without waiting for another sample, a change of ``RATIO`` between codes 2 and 3
  starts no settle window, a core reset no longer publishes a false status
  snapshot (``STATUS`` keeps the last one until the next), and a register reset
  never lets a refused ``COMMIT`` into the core.

1.2 GHz speed grade
-------------------

The grade (``make fast_signoff``, sources under ``build/fast/src``) is a drop-in
for release 1.0 in the row. What changes for the chip:

- ``clk_a`` runs at 833 ps in PLAYBACK. The distributor must launch ``smp_*``
  within 334 ps and the readout engine must take ``lag_*`` with 375 ps of output
  delay, both counted from the slice's registers' mean clock arrival, and
  ``lag_ready`` still drives the output register's load directly, now with
  334 ps of input delay. REALTIME, SHIFT and the register port are unchanged.
- The outline, ports, pin shapes and order, and the M8 and M9 supply straps are
  release 1.0's, and the LEF is the same file byte for byte. The chip's
  floorplan and routing to the block stay as they are.
- The timing models are ``views/corr_slice_fast_<mode>_<corner>.lib``. The GDS,
  netlist, SPEF and SDC per mode come from ``make fast_views`` into
  ``build/fast/corr_slice/views/``, with their sha256 sums in
  ``SHA256SUMS`` there.
- The ``clk_core`` tree's figures are under Clocks.
- An integration's header is on ``lag_data`` 57 ``clk_core`` cycles after the
  cycle in which its last sample is on ``smp_data``, one more than in revision
  2, since the bank's read-modify-write has one stage more. Every latency
  counted in taken sample cycles, including the history-to-product latency of
  3 to 6 cycles, is unchanged.
- Register values, ``ID`` (revision 2) and the driver's view are revision 2's.
- Power on the workload is 109.5 mW at TT, with 0.946 mW of leakage, against
  revision 2's 91.5 mW and 0.940 mW (run 029, the README's tables). Of the
  grade's 57,890 instances 49,894 are RVT, 5,518 LVT and 2,478 SLVT (``make
  fast_vt_share``, run 029). The power at SS was not measured on this layout.
  The macro figures rest on typical-only models.

Commits at 833 ps: a ``COMMIT`` is taken at an integration's boundary (the
``clk_core`` edge that takes its last sample) when its acknowledge rises before
that edge. After the boundary that takes a set, ``BUSY`` reads 0 55 to 65 ns
later (58 to 68 ns at 1000 ps), so a one-dump integration (213 ns at 833 ps, 256
ns at 1000 ps) leaves about 150 ns (190 ns at 1000 ps) between ``BUSY``'s fall
and the last ``COMMIT`` acknowledge that is taken at its end. A driver that
polls ``STATUS`` with 90 ns accesses needs up to 180 ns for that, so at 833 ps
a driver that changes the set at every integration must use integrations of
two dumps or more, or write ``COMMIT`` within about 150 ns of ``BUSY``'s fall;
otherwise the new set is taken one boundary later. :doc:`interface` (Commit
timing for software) derives these figures and gives the rule at both grades.
``make fast_commits_probe`` passes at 16 periods from 0.800 to 1.000 ns, with
``BUSY`` falling 55.3 to 65.3 ns after the boundary (run 029).

Low-power part
--------------

The low-power part (``make lp_signoff``, sources under ``build/lp/src``) is a
drop-in for release 1.0 in the row, with revision 2's function. What changes for
the chip:

- Power on the workload at TT is 57.25 mW against revision 2's 91.48 mW, with
  0.955 mW of leakage against 0.940 mW (run 029, the README's tables). Over 32
  slices that is about 1.83 W against 2.93 W at TT. Sign-off's power check puts
  27.7 mW of the 57.25 mW in the macros (21.0 mW of it the specification's fixed
  3 mW a macro) and 5.6 mW in the clock network. Of the part's 49,050
  instances 44,137 are RVT, 1,627 LVT and 3,286 SLVT (``make lp_vt_share``, run
  029). The power at SS and the breakdown by unit (``make power_breakdown``)
  were not measured on this layout.
- Ports, pin shapes and order, the outline, the M8 and M9 supply straps, the
  clocks, the port budgets and every timing budget are release 1.0's. The LEF is
  the same file byte for byte, so the chip's floorplan, routing and constraints
  stay as they are.
- The ``clk_core`` tree's figures, with the gated branches, are under Clocks.
- The timing models are ``views/corr_slice_lp_<mode>_<corner>.lib``. The GDS,
  netlist, SPEF and SDC per mode come from ``make lp_views`` into
  ``build/lp/corr_slice/views/``, with their sha256 sums in ``SHA256SUMS`` there.
- Frames, latencies, register values and ``ID`` (revision 2) are revision 2's in
  every cycle, so the driver is revision 2's.
- The block's gated clocks are inside it: no clock gate or enable reaches a port,
  and in SHIFT ``scan_en`` holds every gate open.

Scan
----

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` on the west edge, in
SHIFT on ``clk_scan``: 642 or 643 flip-flops each on revision 2 and the
low-power part, 655 or 656 on the grade (run 029). ``scan_out`` is held low
while ``scan_en`` is low. The chain order is in
``build/<part>/corr_slice/scan_chains.txt`` after a build.

Known weaknesses
----------------

- The register-file macros have a typical timing view only, derated by 10% for
  every corner, and no layout. Paths through them and their power are
  estimates, and they stand in the GDS as empty cells to be replaced at the
  chip.
- The mode switch simulation runs without cell delays, so it shows logical
  pulses only. ``make <part>_switch_sdf`` runs it with SS and FF delays from
  the extracted layout, and the handover adds no phase shorter than those of
  steady ``clk_a`` (run 029). Those phases miss the 500 ps rule by the duty-cycle
  distortion of the mux and tree alone: on revision 2 498.0 ps at the mux output
  (SS) and 495.8 ps at a leaf (FF), on the low-power part 495.4 ps (SS) and
  491.4 ps (FF) at a leaf, whose gated branches add a little. The grade's rule
  holds each pin to its own steady phase of at least 408 ps (:doc:`interface`),
  and its shortest steady phases are 411.1 ps (SS) and 411.9 ps (FF).
- On the netlist the reset sweep loads a new random start state before every
  eighth case, not before each; the case and start-state counts are under
  Resets. A load through the scan chains costs about 25 s of simulation against
  about 1 s a case, and forcing every flop's state in place slowed the whole run
  tenfold. The cases between loads start from the state that the case before
  them left. The latches are not drawn, the lockup latches and those of the
  clock gates: 14 on revision 2, 15 on the grade and 91 on the low-power part
  (the final netlists of run 029, counted in run 030's rebuild of them).
- The models leave out exceptions that end on inner pins, and the chip must
  apply the block's global derates to them (see Model check).
