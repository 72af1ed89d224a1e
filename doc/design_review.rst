Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each finding below gives its failing case, the fix
that is now in the plan and the specification, and the test or run that
covers it. Bench runs are named by their ``+test`` plusarg. The R findings
come from the first round. The S findings come from a second reading of the
plan, and each is marked with its outcome on the design as it stands.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a core reset, a ratio or delay commit, or a clock switch, the
       history returns unwritten or stale words for up to 511 cycles plus the
       pipeline, so the first integrations are unpredictable.
     - high
     - Settle window of ``max(delays) + 48`` taken cycles after each such
       event, the open integration dropped, the next frame flagged.
     - bench ``delays``, ``core_reset``, ``switch``; mode switch simulation
   * - R2
     - A second COMMIT with a toggle request cancels the first, and a write
       near a boundary is sampled while the hold register changes.
     - high
     - Level request and acknowledge. A COMMIT while either is high is
       refused and sets sticky ``COMMIT_ERROR``. Only an accepted commit
       writes the hold register.
     - bench ``commits``
   * - R3
     - A lone register reset clears the request after a commit and the core
       takes a spurious commit of default values.
     - high
     - Each reset returns only its own side to idle, the hold register is not
       reset, and the register reset's minimum length covers the core's view
       of the request falling.
     - bench ``resets``
   * - R4
     - A core reset in mid-frame freezes ``lag_valid`` high, and the
       half-band stages gated off at the default ratio never see a reset.
     - high
     - ``lag_valid`` cleared asynchronously by the core reset synchronizer and
       kept out of scan. Clock gates forced on during the core reset.
     - bench ``core_reset``; four-state reset simulation
   * - R5
     - Port buffer, clock gate, OR and test mux plus a stock tree give about
       430 ps of ``clk_core`` insertion against 350 ps.
     - high
     - One gate per source into an OR3 in SLVT, a hand-placed trunk on M6
       with M7 branches, budget 60 + 150 + 120 ps.
     - trial clock tree on the first placement; clock figure script
   * - R6
     - At ``LAGS`` 40 to 48 the core is 54 to 57 um tall, and an X bank above
       a Y bank needs 56 um plus margins.
     - high
     - Each Y bank sits one bank pitch further out than its X bank.
     - floorplan check script, bank sites for every allowed ``LAGS``
   * - R7
     - With a common source at both stations the three ratios peak at lags
       0, 2.5 and 3.25, so one delay figure is wrong by up to 3 samples.
     - medium
     - Half-band output phases chosen for whole-sample delays, shorter paths
       and the narrow stream padded, one delay of 3 samples for all ratios.
     - bench ``ratios``
   * - R8
     - The kit's model of both macros has a single address and ORs writes,
       so a reused buffer or a wrapped history is corrupted.
     - medium
     - The project's own 1R1W models with the LEF's pins. A write replaces
       the masked bits and a read of the word being written returns X.
     - bench ``wrap``; sign-off macro check
   * - R9
     - A registered ``lag_ready`` lets word 6 replace the untaken word 5.
     - medium
     - Output register loaded by the unregistered ``lag_ready``, with a
       two-entry skid buffer behind it (see S1).
     - bench ``stalls``
   * - R10
     - Rise and fall imbalance through the gate and OR shortens a 500 ps
       phase to about 492 ps.
     - medium
     - The switch simulation checks logical pulses without cell delays.
       Duty-cycle distortion is left to the sign-off pulse-width check.
     - mode switch simulation; sign-off pulse-width slack in every mode
   * - R11
     - The clock mux's enable exchange between ``clk_a`` and ``clk_b`` is
       timed as synchronous and fails setup by about 90 ps.
     - medium
     - Listed as synchronizer crossings, each bounded by ``set_max_delay`` of
       at most 1.0 ns with a reason.
     - sign-off crossings and constrained checks in PLAYBACK and REALTIME

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With a registered ``lag_ready`` the slice must choose the next output
       word before it knows whether the current one was taken, so a stall
       loses or repeats a word whatever the skid buffer does.
     - high
     - ``lag_ready`` drives the output register's load enable directly. Its
       registered copy only stops the frame reader, and the skid buffer
       absorbs the words in flight.
     - bench ``stalls``, ``overrun``
   * - S2
     - A source that stops high holds a latch-based clock gate open with its
       enable set, so ``clk_core`` stays high and a core reset cannot
       recover.
     - high
     - Falling-edge enable flip-flops with asynchronous clear and AND gates
       for ``clk_a`` and ``clk_b``.
     - bench ``switch`` (source stopped high and low)
   * - S3
     - A core reset in mid-frame leaves the south engine counting words of
       the old frame forever, since no word marks a header.
     - high
     - Bit 63 marks a header word. A marked word always starts a new frame
       and the receiver discards an incomplete one.
     - bench ``core_reset``
   * - S4
     - The slice and its neighbors switch source through their own
       synchronizers, so the slice can resume a frame or count a frozen
       sample while a neighbor is stopped.
     - medium
     - Quiet intervals of 16 ``clk_core`` cycles before the old source stops
       and after the new one starts, with ``lag_valid`` held low and samples
       not taken.
     - bench ``switch``; mode switch simulation
   * - S5
     - ``lag_valid`` cleared only by ``rst_core_n`` can load a stale 1 on
       the first edge after the reset, while the skid buffer is still being
       reset.
     - high
     - ``lag_valid`` cleared asynchronously by the core reset synchronizer's
       output, so it stays 0 until the synchronizer releases.
     - bench ``core_reset``; four-state reset simulation
   * - S6
     - A commit made while the stream is paused in mid-integration waits for
       a boundary that never comes.
     - medium
     - An ``ABORT`` bit in ``CONTROL``. A set with it is taken at once, drops
       the open integration and starts a settle window.
     - bench ``abort``

Outcome on the design
---------------------

Every case of both rounds was fixed in the plan and the specification before
or while the RTL was written, and each covering bench run passes on the RTL
as of the commit that placed the regs test's commit clear of a boundary. The
bench runs were first seen to fail on the RTL for R2, R3, S4 and S6, which
led to the commit schedule rework of run 003.
The mode switch and four-state reset simulations pass on the RTL and on the
final netlist, the trial and final clock trees meet the insertion budget of
R5, and the sign-off run 005 passed the crossing and pulse-width checks of
R10 and R11 in every mode.

Closure review
--------------

A reading of what landed after run 005 (README, run records, constraints, flow,
scripts, documents, the layout picture and the pin order) gave the C findings
below on the implementation, and the V findings on the hand-off views. Each was
fixed and rebuilt into the layout of run 006.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The pin placer chose the pin order: data bits out of order, valid and
       ready among them, clocks among sample bits, scan pins sorted as text.
       Both neighbors build to it, and any rebuild could move it.
     - high
     - A pin plan in ``flow/settings.tcl`` places every pin by ``place_pin``:
       buses in bit order over the unit that takes them, clocks with a 2 um
       keep-out, ``scan_in[i]`` beside ``scan_out[i]``, the register port in
       field order.
     - ``make check_floorplan`` fails on a pin off its place (fault
       ``pin_off_plan``); ``doc/pin_order.rst`` is refused when the DEF
       differs from the plan; run 006
   * - C2
     - The static IR drop was 2.95% of the 3% limit, almost all of it spent
       carrying each macro's 12 mA through one M5 strap per net, which left
       the chip's grid nothing.
     - high
     - M8 at 5.4 um, M9 at 10.8 um and M5 straps every 1.08 um over the
       macros, derived in the power section of :doc:`plan`.
     - sign-off ``ir`` in run 006; ``make ir_estimate`` with the drop by layer
   * - C3
     - The flow had no ECO stage and the layout no spare cells, so no
       metal-only change was possible after release.
     - medium
     - 110 spare cells in five clusters (``spare_*``), and a scripted ECO
       stage after detailed routing that repairs and reroutes only the
       changed nets and reports what it changed.
     - ``5_3_eco_report.txt``, equivalence of the final netlist with the RTL,
       run 006
   * - C4
     - The run records held no worst paths, and the REALTIME setup slack of
       +135 ps on a 1953 ps period was not explained.
     - low
     - ``make worst_paths`` writes the worst setup and hold paths of every mode
       and corner by class. The REALTIME figure is the clock mux's half-cycle
       ``clk_a`` enable path at REALTIME's 60 ps uncertainty, not a core path.
     - run 006 record
   * - C5
     - The unit benches ran in another simulator than the project's.
     - low
     - ``make unit_sims`` runs all three in the project's simulator. It found a
       fault in the register file bench's expected word, now mended.
     - ``make sims``
   * - C6
     - The clock tree stage repeated the trial tree's trunk builder.
     - low
     - One ``build_clock_trunk`` procedure in ``flow/settings.tcl``. On the
       placed database of run 004 the tree stage gave the same timing before
       repair as before the change.
     - run 006
   * - C7
     - The records did not say which macro power the power and IR checks used
       for the 58.6 mW in the macros.
     - low
     - Each macro is taken at its Liberty power (5.4 mW at 1 GHz) plus the
       specification's 3 mW, which sign-off adds to each instance. The record
       of run 006 gives the split.
     - run 006 record
   * - C8
     - Three flow scripts and two own scripts called the router's extraction
       with an option of its own.
     - low
     - ``extract_wires`` sources the option from the tool settings.
     - run 006
   * - V1
     - The timing models were written in PLAYBACK only, so REALTIME and SHIFT
       could not be timed at the chip.
     - high
     - A model for each mode and corner, each from its mode's constraints.
     - ``make compare_models`` against flat timing; ``[[rebuilt]]``
   * - V2
     - The SDC views sourced helper files from the sign-off command's folder.
     - medium
     - A self-contained SDC per mode, written by the timer, beside the sources.
     - ``make views``
   * - V3
     - The project's own checks had each been seen to fail once by hand only.
     - medium
     - Eight ``[[fault]]`` entries plant a bad input under each of them in every
       sign-off run.
     - sign-off ``faults``
   * - V4
     - The reset tests took four phases of the commit handshake only.
     - medium
     - ``make reset_sweep`` sweeps each reset and both across every
       ``clk_core`` and ``clk_cfg`` cycle of a commit and a snapshot
       transfer from a random start state. No case failed, so the RTL is
       unchanged.
     - ``make reset_sweep`` (690 and 414 cases on the RTL, 690 on the netlist
       from 90 drawn start states)
   * - V5
     - The switch simulation ran at one ``clk_b`` phase. A planted fault that
       lets both clock enables overlap passed it at that phase and failed at
       others.
     - medium
     - The switch simulation runs at eight phases.
     - fault ``switch_overlap.patch``, caught at three of eight phases

One weakness stays open: the switch simulation catches overlapping enables only
at the phases where they make a short pulse. A second, that the reset sweep did
not catch a commit request cleared one ``clk_cfg`` edge late, was closed in
release 1.1: the sweep now checks the handshake at every edge, and the fault
``request_cleared_late_sweep`` plants that request in every sign-off run. On the
netlist the sweep loads a new random start state into every flip-flop before
every eighth case (90 start states over the 690 cases), not before each case,
since a load costs about 25 s of simulation against about 1 s a case.

1.2 GHz speed grade
-------------------

The grade's plan was read from the requirements and the plan alone before any
RTL change, once for the data path and control and once for clocks, ports and
power. G1 to G3 came with the plan. G4 to G10 come from the two readings, which
worked their cases with the kit's Liberty in small timer sessions of their own,
not on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``lag_ready`` falls in the cycle that offers a word. An output register
       loaded from a registered ready loses that word or sends one twice, and
       offering a word every second cycle halves the throughput.
     - high
     - ``lag_ready`` stays the last select of the output register's load. Its
       path is closed in placement and by Vt if the trial shows it failing.
     - the locked bench's ``stalls`` and ``overrun`` runs at 0.832 ns on the
       RTL and both netlists (pass, run 017); the ``lag_ready`` class of the
       trial table (none failing, run 016); the grade's sign-off slack
   * - G2
     - The plan's path list left out the bank read data into the low-half
       add (``write_low[15]`` and ``write_carry``, about -61 and -34 ps when
       scaled from release 1.0), and gave only five paths a class.
     - medium
     - Every failing endpoint of the trial placement is counted by class
       before the change set is fixed. The read data class had none, so no
       read register was added.
     - trial table, run 016
   * - G3
     - The tree's duty-cycle distortion does not scale with the period, so a
       literal 416 ps floor fails on a steady ``clk_a`` with layout delays.
     - medium
     - Delay-free runs hold every pulse to 416 ps. With layout delays each
       pin is held to its own steady ``clk_a`` phases, which must be 408 ps
       or more (``+phase_floor_ps=408`` of the delayed switch probe).
     - ``make fast_switch_sims`` and ``make fast_switch_sdf``; run 017: 16 of
       16 each, shortest steady phase 412.6 ps (SS) and 412.0 ps (FF)
   * - G4
     - A register ahead of each bank macro only moves the endpoint: the 21
       cells from ``write_negative`` stay in one cycle and end at a flop whose
       setup is close to the macro's 50 ps, so the path still fails.
     - high
     - The 24-bit high half of the bank sum is added in two stages of twelve
       bits, and the macro write follows the second. The drain's done flag
       waits one cycle more, so it still comes after the last write.
     - bank write class of the trial table against the grade's placement,
       run 016; the locked bench on the grade's RTL and netlists
   * - G5
     - The split-accumulator fallback that passes only an unsigned carry to
       the high byte loses the sign of negative terms (128 terms of -1 dump
       as +32640), and drops a carry still pending at the dump.
     - medium
     - Not used: the trial table had no failing accumulator endpoint. If it
       is ever needed, the high byte takes a signed carry and the directed
       cases above go into its test.
     - trial table, run 016
   * - G6
     - A bank read-data register on the bus shared by the add and the
       readout puts three words in flight when ``lag_ready`` falls, one more
       than the skid buffer holds.
     - medium
     - No read-data register was added. If one is needed later it goes on
       the add branch only.
     - trial table, run 016
   * - G7
     - Registers that feed the macro's write pins directly meet the macro's
       typical-only 50 ps hold at FF with about -13 ps at zero skew.
     - low
     - The flow repairs hold at SS and FF in every mode after the tree and
       after routing, as it already did for ``write_low`` in release 1.0.
     - sign-off ``slack`` on the grade, hold at FF in every mode
   * - G8
     - The reader's own mux and tree models gave a steady low phase of 398.5
       to 405.1 ps at the flops, below the 408 ps floor, from the OR stage's
       rise and fall imbalance.
     - high
     - Not reproduced on the design: release 1.0's extracted layout measured
       498.2 ps at the mux output (SS) and 495.4 ps at the ye leaf (FF), a
       distortion of 1.8 to 4.6 ps on the same mux and tree. The grade's
       delayed switch runs check every measured pin against the floor.
     - ``make fast_switch_sdf`` at SS and FF, eight ``clk_b`` phases; run 017:
       412.6 ps and 412.0 ps at the shortest
   * - G9
     - Counted from the clock pin, the port registers fail hold on ``smp_*``
       and setup on ``lag_data`` once the tree's latency is added.
     - high
     - Not a fault of the grade's constraints: the port budgets count from
       the registers' mean clock arrival, as sign-off's port check does, so
       the tree's latency is not taken out of the budget.
     - sign-off ``slack`` and port checks on the grade in every mode
   * - G10
     - With no LVT limit, the grade can leak up to about a third more than a
       slice at the 25% SLVT ceiling while it meets every limit.
     - medium
     - The specification sets no leakage limit. Leakage at SS and TT is
       reported for both parts with their RVT, LVT and SLVT counts.
     - the grade's release run record and :doc:`integration`
   * - G11
     - Found after the build, not by the readings: the bench's ``commits`` run
       placed its earlier commit by a lead in ``clk_core`` cycles, while the
       seven register accesses before its later commit take 630 ns of
       ``clk_cfg`` time. At 0.832 ns the later request reached the core 24.1 ns
       after the one-dump integration ended, so the core took it one boundary
       later, as the interface specification says, and the run failed on a
       correct design (run 020: failing at each tested period from 0.832 to
       0.854 ns).
     - high (for the bench)
     - The run's stimulus derives the lead from the ``clk_a`` period and the
       measured access time, with four-dump integrations to hold it; every
       check of the run is unchanged. :doc:`interface` (Commit timing for
       software) gives the same rule to drivers in ``clk_cfg`` time.
     - run 021: the run passes at 41 periods from 0.800 to 1.000 ns with the
       later request 28.3 ns or more inside the integration, and fails on a
       planted late-take fault at 0.800, 0.832 and 1.000 ns
       (``make fast_commits_fault``); the bench on the RTL and both netlists of
       all three levels (release 1.0 and revision 2 at 1.0 ns, the grade at
       0.832 ns) in run 022, the release run

Low-power part
--------------

LP1 to LP4 came with the part's plan, from a reading of the plan against the
Liberty and the RTL before any change. Each is fixed in the part's change set
(``lp/lp.patch``) and the plan's section on the part.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP1
     - Readout gated on "frame read": at the edge after the last issue that
       condition is already low, but the edge must still load the last word
       into the skid buffer or output register, so every frame loses its last
       word and the frame counters never finish, and ``lag_valid`` can stay
       high into a mode switch.
     - high
     - Only the frame reader's counters and header register are gated, on
       its active or frame-start condition. The skid buffer, output register,
       ``lag_valid`` and frame counter keep the free clock.
     - the locked bench (``workload``, ``stalls``, ``switch`` and the rest) on
       the part's RTL and both netlists, every frame compared word by word;
       the lockstep run against revision 2 (runs 024, 025 and 028)
   * - LP2
     - A bank's read-modify-write gated on the drain enable loses lag 31 of
       every quadrant at every dump, since the add and write stages run one
       and two cycles behind ``drain_valid``. One dump enable also serves only
       one lag group, because each group loads its shadows a cycle after the
       one before.
     - high
     - Each stage is gated by its own valid (``drain_valid``, ``add_valid``),
       each lag group by its own product valid, dump strobe or chain shift
       and broadcast valid. ``add_valid``, ``write_valid`` and the groups'
       valids keep the free clock.
     - the bench on the part's RTL and both netlists; the lockstep run, 0
       mismatches over 100,001 PLAYBACK and 100,448 REALTIME cycles, and its
       planted fault (a write-stage gate that closes a cycle early), which
       fails (run 024; the bench stops at its tenth report, after 39
       differing compares); 14 further planted gate faults that change the
       function, each caught within 20,000 cycles (run 027); sign-off's fault check
   * - LP3
     - An ``ICGx1`` RVT driving a macro's 25 fF clock pin takes about 165 ps
       at SS with 330 ps of slew, past the macro's 227 ps table, and moves the
       macro pins to near 400 ps insertion.
     - high
     - Each macro pin keeps a ``BUFx6f`` of its own behind its gate, and the
       gate is fed one level above the nearest leaf buffer. The insertion
       budget has a 35 ps line for the gate stage.
     - ``make lp_clock_figures`` on the routed layout at SS, to every
       flip-flop and macro clock pin: skew 48.2 ps, insertion 263.4 ps
       (run 024); sign-off's slew and slack checks
   * - LP4
     - A registered copy of a bank's ``ren_in`` opens the read gate a cycle
       late, and delaying ``ren_in`` with it puts a third word in flight past
       the two-entry skid buffer.
     - high
     - The bank's read gate takes the same enable as ``ren_in``
       (``drain_valid`` or readout's combinational issue), and its check is
       timed at the gate's clock pin.
     - sign-off's slack check, gating checks included, in every mode and
       corner; the bench's ``stalls`` run on the part's RTL and netlists (runs
       024, 025 and 028, the release runs)
