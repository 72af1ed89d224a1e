# GIMPO-CORR lag correlator slice

`corr_slice` is one lag correlator slice of a VLBI correlator chip. It correlates a
narrow station against a wide station (bandwidth ratio 1, 2 or 4) in two
polarizations, at 64 lags per polarization and 512 products per cycle, and streams
finished integrations to the FFT and readout engine to the south. It is built flat in
ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), with seven register-file macros, and runs in
three modes on one layout: PLAYBACK (`clk_a`, 1.0 GHz), REALTIME (`clk_b`, 512 MHz)
and SHIFT (`clk_scan`).
A 1.2 GHz speed grade on the same outline and pin plan is built beside it and signed
off as release 2.0 (see [Release 2.0](#release-20-12-ghz-speed-grade)).
A low-power part on the same outline and pin plan is built beside them and signed off
as release 3.0 (see [Release 3.0](#release-30-low-power-part)).

![Final layout of corr_slice, 313.4 x 53.2 um](doc/images/layout.png)

The picture is the routed layout of run 007 (rebuilt byte for byte in runs 010, 013, 014, 018, 019, 022 and 028), drawn by `flow/picture.tcl` from the
final DEF and scaled by `make doc/images/layout.png`. The three history macros sit at
the north center, the four bank macros at the inner ends of their lag quadrants, and
the power grid's M8 and M9 straps run over the whole block.

## Targets

Figures come from run 014: `make signoff` as one uninterrupted command from a clean
clone of commit 6913a22, with `build/` a link to an empty folder. It rebuilt the layout
to GDS (the same final DEF as runs 007, 010 and 013), ran the project's own scripts,
which all passed, and the whole sign-off (SIGNOFF PASS, 31 checks). Run 013 gave the
same result at commit 6d23c78, before the bench gained the tests that kill two more
mutants.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Clock, PLAYBACK at SS | 1.0 ns | setup slack +62.4 ps | sign-off | met |
| Setup, REALTIME / SHIFT at SS | >= 0 | +138.5 / +751.2 ps | sign-off | met |
| Hold at SS and FF, all modes | >= 0 | +17.9 ps worst (FF) | sign-off | met |
| OCV | 5%, 10% on the typical-only macros | in the constraints | sign-off `sdc` | met |
| `clk_core` skew at SS | <= 80 ps | 52.0 ps (own script), 46.9 ps (sign-off) | `make clock_figures` | met |
| `clk_core` insertion from `clk_a` / `clk_b` at SS | <= 350 ps | 266.9 / 271.1 ps, mux included | `make clock_figures` | met |
| Static IR drop per rail, 3 mW per macro | <= 3% (design figure 2%) | 0.91% VDD, 0.87% VSS | sign-off | met |
| SLVT share of instances | <= 25% | 4.8% | `make vt_share` | met |
| Starting utilization | 54% | 54.5% (63.8% after routing) | `make check_floorplan`, sign-off | met |
| Die | 313.416 x 53.190 um | 16,670.6 um2 | sign-off `goals` | met |
| Pins at their planned places | all | 271 of 271 | `make check_floorplan` | met |
| Scan | 16 chains within 10% | 16 chains of 638 to 639 | `make check_floorplan` | met |
| Scan shift through every chain | all chains | 16 of 16 on the final netlist | `make scan_shift` | met |
| Final netlist equal to the RTL | equivalent | equivalent, spares and ECO included | `make equiv`, sign-off `equiv` | met |
| Routing layers | M1 to M7, supply M8 and M9 | met | sign-off `routing` | met |
| Lags, products per cycle | 40 to 64, >= 8 x lags | 64, 512 | bench workload | met |
| Bench on RTL and both netlists | every run | 12 of 12 on each | sign-off `bench`, `gatesim` | met |
| Coverage | 90% lines and branches | 100% / 99.1% | sign-off | met |
| Mutants | 85% / 70% | 93.3% / 95% (three survivors, see Release 1.1) | sign-off | met |
| Own checks fail on a planted fault | every check | 11 of 11 faults caught | sign-off `faults` | met |
| Mode switch, RTL and netlist, 8 `clk_b` phases | no pulse < 500 ps, model match | shortest phase 500 ps, frames match | `make sims` | met |
| Four-state reset, RTL and netlist | no control output unknown | pass | `make sims` | met |
| Mode switch with SS and FF delays of the extracted layout, 8 `clk_b` phases | no pulse < 500 ps | no pulse shorter than steady `clk_a`'s; steady `clk_a` itself gives 498.2 ps at the mux output and 495.4 ps at a leaf | `make switch_sdf` | missed (`signoff/pending`) |
| Reset sweep over the commit and snapshot transfers | every case as specified | 690 and 414 cases on the RTL (`clk_a`, `clk_b`), 690 on the final netlist from 90 start states loaded into every flip-flop | `make reset_sweep` | met |
| Timing models against flat timing | within 5 ps or 2% | within 0.5 ps | `make compare_models` | met |
| History read to product register | <= 6 cycles | 3, 4, 5, 6 cycles for groups 0 to 3 | `make latency` | met |
| Sample port to lag port | reported | 56 `clk_core` cycles at each ratio | `make latency` | -- |
| Power on the workload | reported | 91.6 mW (58.6 mW in the macros) | sign-off | -- |

The 58.6 mW of the macros is each macro's Liberty power at the workload
(5.4 mW, mostly its clock pins at 1 GHz) plus the specification's 3 mW, which
sign-off adds to each instance. The IR check takes the same 8.4 mW per macro.

## Release 1.0

Release 1.0 is commit 963a48c. Its figures come from run 007 (`make signoff` from a
clean clone, SIGNOFF PASS) and run 008 (`signoff run signoff/corr_slice.toml
--release` on the same build), recorded in [runs/](runs/). The hand-off views are
built by `make views`, the LEF and each mode's SS and FF models are committed in
[views/](views/), and [doc/integration.rst](doc/integration.rst) gives the chip
team the views per mode, the pin plan, clock figures, grid share, spare cells, reset
and mode-switch rules and the lag latency.
Later commits that touched the flow scripts left the layout as it was: a rebuild
after them gave a final DEF equal to run 007's, byte for byte.

**Closed:** sign-off in all three modes on one layout, every own script on that
build, the pin plan, the grid at under 1% drop, spare cells with a scripted ECO
stage, timing models for each mode and corner.

**Open, and estimates:** the register-file macros have a typical timing view only
and no layout, so paths through them and their power are estimates and they stand in
the GDS as empty cells; ASAP7's LVS traces metal to pins and extracts no devices; the
mode switch simulation runs without cell delays; the pending list was empty. The
floorplan check, which read placed databases only, now reads routed ones too (`make
check_floorplan_routed`, part of `make signoff`).

**RTL freeze** is declared at commit 3df07c6, the last RTL change, with the outline
frozen at a die of 313.416 x 53.190 um (16,671 um2) and a core of 312.336 x 52.110 um.

## Using it

The tools the project needs are listed, with versions and the step each runs, in
[tools/README.rst](tools/README.rst). The machine's `signoff` command is the project's
sign-off, configured in `signoff/corr_slice.toml` with the locked limits in
`signoff/corr_slice.limits.toml`. Open items, when there are any, stand in
`signoff/pending`.

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the flow through placement with its checks; equivalence of the stitched netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check |
| `make gds` | synthesis to GDS in `build/corr_slice/` |
| `make views` | hand-off views: GDS, netlist, LEF, SPEF, and for each mode a resolved SDC and Liberty for SS, TT and FF |
| `make compare_models` | reads the models back and compares their port arcs with the block's flat timing |
| `make views_commit` | copies the LEF and each mode's SS and FF models into `views/` |
| `make signoff` | release 1.0, revision 2 and the 1.2 GHz grade in turn: each rebuilt to GDS with its views, own scripts and whole sign-off |
| `make release_signoff` | release 1.0 alone |
| `make clock_figures vt_share check_floorplan scan_shift sims latency reset_sweep switch_sdf` | the project's own checks |
| `make handoff_sums` | sha256 of every hand-off view and the final DEF, in the views folder |
| `make rev2_signoff` | revision 2: the metal ECO on release 1.0's final database, its views, its own checks and the sign-off of `signoff/corr_slice_rev2.toml` |
| `make fast_signoff` | the 1.2 GHz grade: its build under `build/fast`, views, own checks and the sign-off of `signoff/corr_slice_fast.toml` |
| `make fast_TARGET` | any target of this table on the grade's build, for example `make fast_place` or `make fast_worst_paths` |
| `make lp_signoff` | the low-power part: its build under `build/lp`, views, own checks, the lockstep run against revision 2 and the sign-off of `signoff/corr_slice_lp.toml` |
| `make lp_TARGET` | any target of this table on the low-power part's build, for example `make lp_place` or `make lp_clock_figures` |
| `make fast_endpoint_classes` | failing setup endpoints of the grade's placement by path class |
| `make fast_commits_probe` | the bench's commits run on the grade's RTL at 16 `clk_a` periods from 0.800 to 1.000 ns, with the commit handshake's events and a table of when the later commit reaches the core (runs 020 and 021); a measurement, not an own check |
| `make fast_commits_fault` | the same run on the grade's RTL with a planted late-take fault, which the bench must fail (run 021) |
| `make fast_leads_probe` | how far the core_reset, regs and resets runs keep their register traffic from a boundary, at 0.800, 0.832 and 1.000 ns over 20 seeds (run 021) |
| `make lockstep` | revision 2's RTL from `make rev2_src` and the RTL under test (`LOCKSTEP_DUT_RTL`, by default the low-power RTL in `build/lp/src/rtl`) side by side on one random stimulus, with every output compared at every clock edge, 100,000 cycles in each mode (`LOCKSTEP_CYCLES`, `LOCKSTEP_SEED`) |
| `make lockstep_fault` | the same run against a copy of the RTL under test with the planted fault `tests/lockstep/early_gate.patch` (a bank's write-stage gate whose enable drops a cycle early), which the bench must fail; the patch is written against the low-power part's RTL |
| `make worst_paths` | worst setup and hold paths of each mode and corner, by class, as `build/corr_slice/worst_paths.rst` for the run records |
| `make ir_estimate IR_POWER=...` | static drop of the grid, split by layer, at the instance powers of a sign-off run |
| `make power_breakdown` | workload power of a sign-off run's power check by group: macro clock pins, clock network, flops and logic by unit, leakage by Vt; by default revision 2's, as `build/corr_slice/power_breakdown.tsv` and `.rst` |
| `make power_breakdown_bad` | the same script on 21 bad copies of its inputs (cut short, a missing column or field, a line it cannot read, a missing file, sums that disagree), each of which it must fail |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, sizes, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, frames and behaviour
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/pin_order.rst](doc/pin_order.rst): pin order of both neighbors, generated from the final DEF
- [runs/](runs/): run table (`runs.csv`) and records

## Release 1.1 (revision 2)

Revision 2 changes two registers in metal only, on release 1.0's spare cells:
`ID` [15:8] reads 2, and an accepted commit clears `STATUS.COMMIT_ERROR`
([doc/interface.rst](doc/interface.rst), sections Commit and Revisions).
[eco/rev2.patch](eco/rev2.patch) changes a copy of the RTL, model and bench under
`build/rev2/src`; release 1.0's sources stay as they are. `make rev2_signoff` runs
the ECO stage [eco/metal_eco.tcl](eco/metal_eco.tcl) on release 1.0's final
database, the views, the own checks on the ECO and the sign-off of
[signoff/corr_slice_rev2.toml](signoff/corr_slice_rev2.toml), whose `[frozen]` table
holds the base layers, placement, pins, outline, ports, clock tree and M6 to M9.

Release 1.1 is commit 6913a22. Its figures come from run 014
([runs/014-clean-clone-release-1-1.rst](runs/014-clean-clone-release-1-1.rst)), made in
one clean clone with `build/` a link to an empty folder: `make signoff` rebuilt
release 1.0 and gave SIGNOFF PASS (31 checks) with every own script passing, then
`make rev2_signoff` gave SIGNOFF PASS on the revision 2 configuration (32 checks,
frozen 15 of 15), and `signoff run signoff/corr_slice_rev2.toml --release` gave
SIGNOFF PASS with the release bars (32 checks). Runs 010 to 012 had given the same
layout, ECO and verdicts at commit dc4e170, and run 013 the same `make signoff` at
6d23c78; 6913a22 adds only bench tests. The ECO uses five
spare gates of the center cluster, reroutes 15 nets on M1 to M5 with 0 router
violations, adds, removes, moves or resizes no cell, and leaves the LEF byte for byte
release 1.0's; the changed paths keep at least 8.4 ns of setup and 94 ps of hold slack
on `clk_cfg`. Every other figure of the Targets table is unchanged. The ECO's DEF and
views have the same sha256 in the clean clone as in the working build of run 009 (the
GDS differs in its header dates only); each run record lists the hand-off sums.
The close-up of the change:

![Revision 2 ECO: spares used (orange), cells on the rerouted nets (blue), wires by layer](doc/images/eco_rev2.png)

**Closed in this release:** the floorplan check reads routed layouts (release 1.0's
final and the ECO's); the reset sweep checks the commit handshake at every edge, and
the plant of a commit request cleared one edge late now fails it (fault
`request_cleared_late_sweep`); on the netlist it loads a random start state into
every flip-flop (through the scan chains) before every eighth case, 90 start states
over 690 cases, and passes on both releases' netlists; the mode switch runs with SS and
FF delays from the extracted layout on both releases' layouts (`make switch_sdf`, 16
of 16 runs each), with a planted overlap of the enables as a fault; the hand-off views
carry sha256 sums (`make handoff_sums`).

**Open:** the specification's literal 500 ps rule for `clk_core` pulses is missed by
the tree's duty-cycle distortion alone: steady `clk_a` gives 498.2 ps at the mux
output (SS) and down to 495.4 ps at a leaf (FF), so the delayed switch judges each pin
against its own steady phase and the rule stands in `signoff/pending`. The reset
sweep loads a new start state before every eighth netlist case, not before each,
since a load costs about 25 s of simulation against about 1 s a case. The 17 latches
of the netlist (13 scan lockup latches and the latches of the four clock gates) get
no drawn start state. The mutant draw put no mutant on the new clear term, which the
fault `commit_clear_lost` and hand-made faults show the bench catching.

The mutant check passes at 93.3% and 95% (28 of 30 and 19 of 20, against 85% and 70%)
in both releases. Two survivors of runs 010 to 013 are caught since 6913a22: the
`regs` run now raises `mode_test` and uses the register port on `clk_scan` with
`clk_cfg` held high and then running, which catches `select_n` of the `clk_cfg` mux
stuck at 1, and the `overrun` run holds each frame buffer in turn through stalls of
four dumps, which catches `header_write_0` of the integration control inverted. Three
survivors remain with no test. By our reading of the RTL, each changes only state
that no delivered frame or register read can show. The check's own proof did not
decide them and we have not proved it either.

- `write_enable_q` of `u_hist_wy` stuck at 1 at the macro pin, and `in_valid && lane
  == 2'd3` of `u_hist_wx` stuck at 1. The extra writes go only to the history word
  being filled, which is written whole before it is read. A read fetches a complete
  word, or at delays of 509 to 511 the next word before the write pointer enters it,
  and the read port holds the fetched word.
- The enable of `u_dec_y`'s first half-band clock gate stuck at 1. HB1 feeds the
  path only at ratio 4, where its gate is open anyway, and a change to ratio 4 is a
  settle event, whose window flushes the filters before an integration can start.

Known limits of the bench's new parts: the `overrun` run gives the same stalls for
every seed, it reads `OVERRUN` only after the last stall, so a count that is wrong in
one stall but right in total would pass, and test mode covers the register port only
(no commit or frame runs on `clk_scan`). Several older waits of the bench have no time
limit of their own and end only at its 400 us watchdog, which fails the run.

Items below the ECO that the block still leaves open are those of release 1.0 (register-file macros
with a typical view only and no layout; ASAP7's LVS traces metal to pins only).

## Release 2.0: 1.2 GHz speed grade

The grade (`corr_slice_fast`) runs PLAYBACK at 1.2 GHz (833 ps) at SS, with
revision 2's function, and takes release 1.0's place in the row: same outline,
ports, pin plan, macros and places, and M8/M9 supply straps. Its sources are release
1.0's with [eco/rev2.patch](eco/rev2.patch) and then [fast/grade.patch](fast/grade.patch)
applied to a copy under `build/fast/src`, so the patch is the grade's whole change
set: the constraints at 833 ps, the bank's high-half add split over two stages with
the drain lengthened by a cycle, the bench at `+period_ns=0.832`, and one timer setting
in the flow. [fast/fast.mk](fast/fast.mk) runs any target on the grade as
`make fast_TARGET`, and `make fast_signoff` rebuilds it to GDS with its views, own
checks and the sign-off of [signoff/corr_slice_fast.toml](signoff/corr_slice_fast.toml),
whose `[frozen]` table holds the outline, ports, pins, pin order and M8, M9 and V8 to
release 1.0's final DEF. The plan's section on the grade is in
[doc/plan.rst](doc/plan.rst), what differs at the ports in
[doc/interface.rst](doc/interface.rst), and its review findings G1 to G10 in
[doc/design_review.rst](doc/design_review.rst).

![Final layout of the 1.2 GHz grade, 313.4 x 53.2 um](doc/images/layout_fast.png)

**Release 2.0: the grade is signed off (SIGNOFF PASS, 32 checks) at commit ed3de9b,
and its release run passes.** Run 022
([runs/022-release-2.0-clean-clone-ed3de9b.rst](runs/022-release-2.0-clean-clone-ed3de9b.rst))
ran `make signoff` as one command from a clean clone of ed3de9b in 177.5 minutes, exit
status 0: release 1.0 and revision 2 rebuilt to run 014's DEFs with SIGNOFF PASS (31
and 32 checks), the grade rebuilt to run 017's DEF, netlist and GDS (same sha256) with
SIGNOFF PASS, and every own script of the three parts passed.
`signoff run signoff/corr_slice_fast.toml --release` then ran on that build and
passes (SIGNOFF PASS, exit status 0, 20.4 minutes).
The commits after ed3de9b change documents, run records and a Makefile comment, and no
build input.

Until then the grade's sign-off stayed open on one run of the bench. Its `commits`
run placed its earlier commit by a lead in `clk_core` cycles, while the seven register
accesses before its later commit take 630 ns of `clk_cfg` time, so at 0.832 ns the
later request reached the core 24.1 ns after the one-dump integration it had to follow,
and the core took it one boundary later, as the interface specification says (run 020,
[runs/020-commits-probe.rst](runs/020-commits-probe.rst)). The run now derives that lead
from the `clk_a` period and the measured access time, with every check unchanged (run
021, [runs/021-commits-lead.rst](runs/021-commits-lead.rst)): it passes at each of 41
periods from 0.800 to 1.000 ns with the later request 28.3 ns or more inside the
integration, and a planted fault that takes an in-time commit one boundary late fails
it at 0.800, 0.832 and 1.000 ns. The interface specification's "Commit timing for
software" gives drivers the same rule in `clk_cfg` time. Layout and timing figures below
come from run 017, the grade's build at commit 80a4291
([runs/017-grade-layout-signoff.rst](runs/017-grade-layout-signoff.rst)), which runs 019,
022 and 028 rebuilt byte for byte; the bench, coverage and mutant rows come from run 022.
The trial that fixed the change set is run 016, and the timing correlation with
sign-off run 015.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Clock, PLAYBACK at SS | 0.833 ns | setup slack +35.3 ps | sign-off | met |
| Setup, REALTIME / SHIFT at SS | >= 0 | +28.4 / +576.7 ps | sign-off | met |
| Hold at SS and FF, all modes | >= 0 | +16.7 ps worst (FF) | sign-off | met |
| `clk_core` skew at SS | <= 80 ps | 40.5 ps | `make fast_clock_figures` | met |
| `clk_core` insertion from `clk_a` / `clk_b` at SS | <= 350 ps | 260.9 / 264.8 ps, mux included | `make fast_clock_figures` | met |
| Static IR drop per rail, 3.6 mW per macro | <= 3% | 1.02% | sign-off | met |
| SLVT share of instances | <= 25% | 5.3% (RVT 48,584, LVT 7,613, SLVT 3,168) | `make fast_vt_share` | met |
| Outline, ports, pins, pin order, M8/M9 | release 1.0's | frozen 7 of 7; LEF equal to release 1.0's | sign-off `frozen`, `rebuilt` | met |
| Starting utilization | 54% | 56.7% on release 1.0's core (62.9% placed, 66.0% routed) | `make fast_check_floorplan` | missed (`signoff/pending`) |
| Scan | 16 chains within 10% | 16 chains of 650 to 651 | `make fast_check_floorplan` | met |
| Routing layers | M1 to M7, supply M8 and M9 | met | sign-off `routing` | met |
| Final netlist equal to the RTL | equivalent | equivalent | sign-off `equiv`, `rtl` | met |
| Lags, products per cycle | 64, 512 | 64, 512 | bench workload | met |
| Bench at 0.832 ns on RTL and both netlists | every run | 12 of 12 on the RTL; on both netlists from three random starts and all ones (run 022) | sign-off `bench`, `gatesim` | met |
| Coverage at 0.832 ns | 90% lines and branches | 100% / 99.1% (run 022) | sign-off | met |
| Mutants at 0.832 ns | 85% / 70% | 93.3% / 95%, the three survivors of release 1.1 (run 022) | sign-off | met |
| Commits run against the `clk_a` period | passes from 0.80 to 1.0 ns | 41 of 41 periods, 28.3 ns or more to spare; planted late take caught (run 021) | `make fast_commits_probe`, `make fast_commits_fault` | met |
| Mode switch, RTL and netlist, 8 `clk_b` phases | no pulse < 416 ps, model match | shortest phase 416 ps, frames match | `make fast_sims` | met |
| Mode switch with SS and FF delays, 8 `clk_b` phases | each pin against its own steady phase, which is >= 408 ps | 16 of 16 runs pass; shortest steady phase 412.6 ps (SS) and 412.0 ps (FF) | `make fast_switch_sdf` | met |
| Four-state reset, RTL and netlist | no control output unknown | pass | `make fast_sims` | met |
| Reset sweep over the commit and snapshot transfers | every case as specified | 777 and 414 cases on the RTL, 774 on the final netlist from 99 start states | `make fast_reset_sweep` | met |
| Scan shift through every chain | all chains | 16 of 16 on the final netlist | `make fast_scan_shift` | met |
| History read to product register | <= 6 cycles | 3, 4, 5, 6 cycles for groups 0 to 3 | `make fast_latency` | met |
| Sample port to lag port | reported | 57 `clk_core` cycles at each ratio (56 in release 1.0) | `make fast_latency` | -- |
| Timing models against flat timing | within 5 ps or 2% | pass | `make fast_compare_models` | met |
| Own checks fail on a planted fault | every check | 3 of 3 faults caught (runs 017, 019 and 022) | sign-off `faults` | met |
| Power on the workload, SS / TT | reported | 102.0 / 109.4 mW (70.0 mW in the macros); release 1.0 85.3 / 91.6 mW | sign-off `power` | -- |
| Leakage, SS / TT | reported | 1.275 / 0.953 mW; release 1.0 1.193 / 0.941 mW | sign-off `power` | -- |

Open for the grade, each written down with its reason:

- `fast_check_floorplan` and `fast_check_floorplan_routed` read utilization_start open
  (56.7% against 54 +- 1%), since the grade keeps release 1.0's core by its own
  specification; the row stands in `signoff/pending`.
- The items of releases 1.0 and 1.1 stand for the grade too: the 500 ps literal pulse
  rule of the delayed mode switch (checked at 408 ps against each pin's own steady
  phase), the three mutant survivors argued unobservable above, the 17 latches with no
  drawn start state in the reset sweep, the typical-only macro models, and an LVS that
  traces metal to the cells' pins only.
- The bench's `resets` run keeps only 12.2 ns between its reset and the boundary at
  0.80 ns (300 cases, run 021); its lead lies in `eco/rev2.patch`, which is kept as it
  is, and it holds at 0.832 ns with 27.2 ns.
- Not rerun for release 2.0: the workload power at SS, which stays run 017's on the same
  DEFs.

## Release 3.0: low-power part

The low-power part (`corr_slice_lp`) has revision 2's function at release 1.0's clocks
and takes release 1.0's place in the row: same outline, ports, pin plan, macros and
places, M8/M9 supply straps and timing budgets. Only power moves. Its sources are
release 1.0's with [eco/rev2.patch](eco/rev2.patch) and then [lp/lp.patch](lp/lp.patch)
applied to a copy under `build/lp/src`, so the patch is the part's whole change set:
76 clock gates on the register-file ports and register groups, each gated by its own
stage's enable, and the clock tree step that places them. [lp/lp.mk](lp/lp.mk) runs
any target on the part as `make lp_TARGET`, and `make lp_signoff` rebuilds it to GDS
with its views, own checks, the lockstep run against revision 2 and the sign-off of
[signoff/corr_slice_lp.toml](signoff/corr_slice_lp.toml), whose `[frozen]` table holds
the outline, ports, pins, pin order and M8, M9 and V8 to release 1.0's final DEF. The
plan's section on the part, with the breakdown and the change tied to each line, is in
[doc/plan.rst](doc/plan.rst), its review findings LP1 to LP4 in
[doc/design_review.rst](doc/design_review.rst), and what it changes for the chip in
[doc/integration.rst](doc/integration.rst).

![Final layout of the low-power part, 313.4 x 53.2 um](doc/images/layout_lp.png)

**The part is released as release 3.0 at commit 508c4d8 (SIGNOFF PASS, 32 checks,
and its release run passes).** Run 028
([runs/028-release-3.0-clean-clone-508c4d8.rst](runs/028-release-3.0-clean-clone-508c4d8.rst))
ran `make signoff THREADS=8` as one command from a clean clone of 508c4d8 in 234.9
minutes. It rebuilt release 1.0, revision 2 and the grade to their released DEFs,
netlists and GDS (the same sha256) with SIGNOFF PASS on each. It built the part to GDS
byte for byte as runs 024 and 025, with every own check and the lockstep pair passing
and SIGNOFF PASS. `signoff run signoff/corr_slice_lp.toml --release` then passed on
that build (SIGNOFF PASS, exit status 0, 18.4 minutes). The commits after 508c4d8 add
run records and change documents only, and no build input. Run 025 had rebuilt the
part alone from a clean clone of 79ce6c5. Run 023 ([runs/023-power-breakdown.rst](runs/023-power-breakdown.rst)) broke revision
2's 91.6 mW down by group before any change; run 024
([runs/024-low-power-closure.rst](runs/024-low-power-closure.rst)) records the change
set, the three clock tree variants, the own checks, the sign-off at commit 69a6093 and
the breakdown after. Run 026 breaks the power at SS down the same way, and run 027
plants 21 more gate faults for the lockstep run. The figures below come from run 024
and are the same in run 028.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Workload power at TT | <= 68.0 mW | 57.10 mW (revision 2: 91.57 mW) | sign-off `power`, `goals` | met |
| Leakage at TT | <= 0.97 mW | 0.949 mW (revision 2: 0.941 mW) | sign-off `power`, `goals` | met |
| Clock, PLAYBACK at SS | 1.0 ns | setup slack +45.9 ps | sign-off | met |
| Setup, REALTIME / SHIFT at SS | >= 0 | +161.6 / +739.8 ps | sign-off | met |
| Hold at SS and FF, all modes, gating checks included | >= 0 | +14.6 ps worst (FF) | sign-off | met |
| `clk_core` skew at SS, every register and macro pin | <= 80 ps | 48.2 ps | `make lp_clock_figures` | met |
| `clk_core` insertion from `clk_a` / `clk_b` at SS | <= 350 ps | 263.4 / 267.2 ps, mux included | `make lp_clock_figures` | met |
| Static IR drop per rail | <= 3% | 0.70% VDD, 0.64% VSS | sign-off | met |
| SLVT share of instances | <= 25% | 4.7% (RVT 43,707, LVT 3,351, SLVT 2,331) | `make lp_vt_share` | met |
| Outline, ports, pins, pin order, M8/M9 | release 1.0's | frozen 7 of 7; LEF equal to release 1.0's | sign-off `frozen`, `rebuilt` | met |
| Starting utilization | 54% | 49.8% on release 1.0's core (the gates replace enable multiplexers) | `make lp_check_floorplan` | missed (`signoff/pending`) |
| Scan | 16 chains within 10% | 16 chains of 638 to 639, 16 of 16 shift | `make lp_check_floorplan`, `make lp_scan_shift` | met |
| Routing layers | M1 to M7, supply M8 and M9 | met | sign-off `routing` | met |
| Equal to revision 2 at the ports | every output, every cycle | 0 mismatches in 100,001 PLAYBACK and 100,448 REALTIME cycles with mode switches, commits and resets; planted early gate caught | `make lockstep`, `make lockstep_fault` | met |
| Final netlist equal to the part's RTL | equivalent | equivalent | `make lp_equiv`, sign-off `equiv` | met |
| Bench on RTL and both netlists | every run | 12 of 12; netlists from three random starts and all ones | sign-off `bench`, `gatesim` | met |
| Coverage | 90% lines and branches | 100% / 99.1% | sign-off | met |
| Mutants | 85% / 70% | 100% / 95% (one survivor, below) | sign-off | met |
| Mode switch, RTL and netlist | no pulse < 500 ps, model match | 16 of 16 | `make lp_sims` | met |
| Mode switch with SS and FF delays | no pulse < 500 ps | each pin against its own steady phase passes; steady `clk_a` gives 493.5 ps (SS) and 489.9 ps (FF) at a leaf | `make lp_switch_sdf` | missed (`signoff/pending`) |
| Four-state reset, reset sweep | as specified | pass; 690 and 414 cases on the RTL, 690 on the netlist | `make lp_sims`, `make lp_reset_sweep` | met |
| History read to product register | <= 6 cycles | 3, 4, 5, 6 cycles | `make lp_latency` | met |
| Timing models against flat timing | within 5 ps or 2% | within 0.4 ps | `make lp_compare_models` | met |
| Own checks fail on a planted fault | every check | 4 of 4 faults caught | sign-off `faults` | met |
| Power and leakage at SS | reported | 51.54 / 1.249 mW (release 1.0: 85.27 / 1.193 mW), broken down by group in run 026 | sign-off `power` at SS, `make power_breakdown` | -- |

Open for the part, each written down with its reason:

- `lp_check_floorplan` and `lp_check_floorplan_routed` read utilization_start open
  (49.8% against 54 +- 1%), since the part keeps release 1.0's core by its own
  specification and its gates take the place of enable multiplexers.
- The literal 500 ps rule of the delayed mode switch, as for release 1.0
  (`lp_switch_sdf` in `signoff/pending`); the gated branches make the tree's duty-cycle
  distortion a little larger (489.9 ps at FF against 495.4 ps).
- The one mutant survivor, a control mutant that sets a history's write enable
  register in reset: the word written in reset is refilled before the settle window
  after the reset ends, so no port sees it (argued, not proved).
- The reset sweep draws the start state of the flip-flops only, not of the 80 clock
  gates' latches and 11 lockup latches.
- The items of release 1.0 stand for the part too: typical-only macro models and an LVS
  that traces metal to the cells' pins only.
- Sign-off's RTL-to-netlist check rests 12 of its 31,870 compare points (lag product
  registers) on 20,000 random cycles rather than a proof; its `equiv` check and
  `make lp_equiv` prove the whole netlist.
- The lockstep run fails on every planted gate fault that changes the function (15 of
  15, run 027), but it cannot see a gate left open, which costs power only (17 of the
  76 gates can stick open unseen), nor test enables tied low, since it holds `scan_en`
  at 0 and the RTL has no chains. It compares `lag_data` as equal while
  both sides are X before the first word, and it does not drain the banks at its end.
- The leakage at SS is 0.056 mW above release 1.0's, from the clock tree's SLVT leaf
  buffers and gates (run 026). Glitch power was not run.
