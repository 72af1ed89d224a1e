# GIMPO-CORR lag correlator slice

`corr_slice` is one lag correlator slice of a VLBI correlator chip. It correlates a
narrow station against a wide station (bandwidth ratio 1, 2 or 4) in two
polarizations, at 64 lags per polarization and 512 products per cycle, and streams
finished integrations to the FFT and readout engine to the south. It is built flat in
ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), with seven register-file macros, and runs in
three modes on one layout: PLAYBACK (`clk_a`, 1.0 GHz), REALTIME (`clk_b`, 512 MHz)
and SHIFT (`clk_scan`).

Three parts are built from one set of sources, each on release 1.0's outline, pin plan,
macro places and supply straps: revision 2, the 1.2 GHz speed grade and the low-power
part. Each is release 1.0's RTL with [eco/rev2.patch](eco/rev2.patch), the port mends of
[eco/ports.patch](eco/ports.patch) and the part's own patch, applied to a copy under
`build/<part>/src`, and each is laid out from that copy. Release 1.0 itself
(revision 1, `rtl/` as it is) is still built, because each part's frozen table is held
to its final DEF, but it is no longer delivered.

![Final layout of revision 2, 313.4 x 53.2 um](doc/images/layout_rev2.png)

The picture is revision 2's routed layout of run 029, drawn by `flow/picture.tcl` from
the final DEF and scaled by `make doc/images/layout_rev2.png`. The three history macros
sit at the north center, the four bank macros at the inner ends of their lag quadrants,
and the power grid's M8 and M9 straps run over the whole block.

## Status

Figures in this README come from run 029
([runs/029-port-mends.rst](runs/029-port-mends.rst)): the three parts laid out from
their patched copies at `THREADS=8` in the working build, then each part's views, own
checks and port runs and the whole sign-off with `--record`. Run 030
([runs/030-clean-clone-3e9146a.rst](runs/030-clean-clone-3e9146a.rst)) ran `make
signoff THREADS=8` as one command from a clean clone of commit 3e9146a in 106.3
minutes, exit status 0: each part rebuilt to run 029's DEF, netlist and GDS byte for
byte, every own script passed, and the sign-off of each part gave SIGNOFF PASS with 32
checks. The commits after 3e9146a change documents, run records and the reset sweep
bench: one step that does not act at its default steps, and a task that holds that step
once, after which the sweeps give the same cases and outcomes (revision 2 on the RTL
and netlist, the grade and the low-power part on the RTL).

| Part | Final DEF (sha256) | Sign-off | Own checks | Open |
|---|---|---|---|---|
| Revision 2 | f75f8489 | SIGNOFF PASS, 32 checks | all pass | literal 500 ps pulse rule with the layout's delays |
| 1.2 GHz grade | 15621bc8 | SIGNOFF PASS, 32 checks | all pass but the starting utilization | starting utilization 55.9% |
| Low-power part | 075926e8 | SIGNOFF PASS, 32 checks | all pass but the starting utilization and the literal pulse rule | starting utilization 49.9%; literal 500 ps pulse rule |

Each open item stands in `signoff/pending` with its figure and reason. `signoff run
signoff/<part>.toml --release` then passed on each part's layout of run 030's build
inputs (SIGNOFF PASS, 32 checks, exit status 0; 797, 702 and 578 s). The three parts at
commit 3e9146a are released as release 1.2 (revision 2), release 2.1 (the grade) and
release 3.1 (the low-power part). SS power was not rerun on them.

## Port mends

[eco/ports.patch](eco/ports.patch) mends four defects at the ports, each at its cause, in
every part. [doc/interface.rst](doc/interface.rst) states the behaviour that the parts
now have.

| Defect | Mend | Test |
|---|---|---|
| The integration that ends with the last sample before a pause in `smp_valid` was held until another sample came | The lag line marks each dump's last cycle, and each lag group loads its shadows in the cycle after its last product | `make <part>_ports` (`ports_flush`, `ports_flush_b`) |
| A `RATIO` change between codes 2 and 3 started a settle window | The settle event compares the ratios that the codes select | `make <part>_ports` (`ports_ratio`) |
| A core reset published a status snapshot that the core never held | The snapshot crosses by a four-phase request and acknowledge; the core reset lowers the request and keeps the held word | `make <part>_reset_sweep` |
| A register reset let a refused `COMMIT`'s set into the core | `BUSY` falls only at a `clk_cfg` edge, and no commit is accepted in reset | `make <part>_reset_sweep` |

Each test fails on the parts' RTL before the mends and passes after (run 029). The lag
latency is unchanged (56 `clk_core` cycles, 57 on the grade), and so is every frame of
the locked bench. The port bench also holds a case in which an `ABORT` drops an
integration while the frame before it waits for `lag_ready` (`ports_abort_stall`),
which catches a mutant that the bench's mutation check left alive.

Revision 2 was a metal-only ECO on release 1.0's layout, and the lag array change touches
every lag cell, which no spare cell can serve, so revision 2 is now laid out from its
patched copy like the other two parts. The ECO's stage, path table and picture
([eco/metal_eco.tcl](eco/metal_eco.tcl), [eco/eco_paths.tcl](eco/eco_paths.tcl),
[eco/picture_eco.py](eco/picture_eco.py)) and its make rules
([eco/metal_eco.mk](eco/metal_eco.mk)) stay in the tree outside the build and CI; they
run at commit 7f5cfcb, where `make rev2_signoff` ran them. The mended parts keep
revision 2's `ID` (`ID` [15:8] reads 2), so software cannot tell them from the parts
before the mends.

## Revision 2

Revision 2 (`corr_slice-rev2`) has release 1.0's function with two register changes:
`ID` [15:8] reads 2, and an accepted commit clears `STATUS.COMMIT_ERROR`
([doc/interface.rst](doc/interface.rst), sections Commit and Revisions). `make
rev2_signoff` rebuilds it from its copy under `build/rev2/src` to GDS with its views,
own checks, port runs and the sign-off of
[signoff/corr_slice_rev2.toml](signoff/corr_slice_rev2.toml), whose `[frozen]` table
holds the outline, ports, pins, pin order and M8, M9 and V8 to release 1.0's final DEF.
`make rev2_TARGET` runs any target on it.

Figures come from run 029, on the layout with the port mends.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Clock, PLAYBACK at SS | 1.0 ns | setup slack +44.2 ps | sign-off | met |
| Setup, REALTIME / SHIFT at SS | >= 0 | +111.2 / +700.7 ps | sign-off | met |
| Hold at SS and FF, all modes | >= 0 | +17.3 ps worst (FF) | sign-off | met |
| OCV | 5%, 10% on the typical-only macros | in the constraints | sign-off `sdc` | met |
| `clk_core` skew at SS | <= 80 ps | 44.1 ps (own script), 39.3 ps (sign-off) | `make rev2_clock_figures` | met |
| `clk_core` insertion from `clk_a` / `clk_b` at SS | <= 350 ps | 262.3 / 266.0 ps, mux included | `make rev2_clock_figures` | met |
| Static IR drop per rail, 3 mW per macro | <= 3% (design figure 2%) | 0.89% VDD, 0.84% VSS | sign-off | met |
| SLVT share of instances | <= 25% | 4.3% | `make rev2_vt_share` | met |
| Starting utilization | 54% | 54.4% (60.7% placed, 63.9% routed) | `make rev2_check_floorplan`, sign-off | met |
| Outline, ports, pins, pin order, M8/M9 | release 1.0's | frozen 7 of 7; LEF equal to release 1.0's | sign-off `frozen`, `rebuilt` | met |
| Pins at their planned places | all | 271 of 271 | `make rev2_check_floorplan` | met |
| Scan | 16 chains within 10% | 16 chains of 642 to 643, 16 of 16 shift on the final netlist | `make rev2_check_floorplan`, `make rev2_scan_shift` | met |
| Final netlist equal to the RTL | equivalent | equivalent | `make rev2_equiv`, sign-off `equiv` | met |
| Routing layers | M1 to M7, supply M8 and M9 | met | sign-off `routing` | met |
| Lags, products per cycle | 40 to 64, >= 8 x lags | 64, 512 | bench workload | met |
| Bench on RTL and both netlists | every run | bench 18 of 18 items, gate-level 24 of 24 | sign-off `bench`, `gatesim` | met |
| Coverage | 90% lines and branches | 100% / 99.1% | sign-off | met |
| Mutants | 85% / 70% | 93.3% / 90% (four survivors, below) | sign-off | met |
| Own checks fail on a planted fault | every check | 4 of 4 faults caught | sign-off `faults` | met |
| Port runs: end of a stream, `RATIO` 2 and 3, `ABORT` while a frame waits | every run | 4 of 4 | `make rev2_ports` | met |
| Mode switch, RTL and netlist, 8 `clk_b` phases | no pulse < 500 ps, model match | shortest phase 500 ps, frames match | `make rev2_sims` | met |
| Four-state reset, RTL and netlist | no control output unknown | pass | `make rev2_sims` | met |
| Mode switch with SS and FF delays of the extracted layout, 8 `clk_b` phases | no pulse < 500 ps | no pulse shorter than steady `clk_a`'s; steady `clk_a` itself gives 498.0 ps at the mux output (SS) and 495.8 ps at a leaf (FF) | `make rev2_switch_sdf` | missed (`signoff/pending`) |
| Reset sweep over the commit and snapshot transfers | every case as specified | 3,238 and 2,314 cases on the RTL (`clk_a`, `clk_b`), 640 of each with `COMMIT` writes at a register reset's assertion while a commit waits; 982 on the final netlist from 128 start states loaded into every flip-flop; every loaded snapshot compared field by field with the words the core sent, and the hold register with the last accepted set | `make rev2_reset_sweep` | met in simulation; the load on silicon is not checked (below) |
| Timing models against flat timing | within 5 ps or 2% | within 0.6 ps | `make rev2_compare_models` | met |
| History read to product register | <= 6 cycles | 3, 4, 5, 6 cycles for groups 0 to 3 | `make rev2_latency` | met |
| Lag latency (last sample to header) | reported | 56 `clk_core` cycles at each ratio | `make rev2_latency` | -- |
| Power on the workload | reported | 91.5 mW at TT (58.6 mW in the macros), leakage 0.940 mW | sign-off | -- |

The 58.6 mW of the macros is each macro's Liberty power at the workload
(5.4 mW, mostly its clock pins at 1 GHz) plus the specification's 3 mW, which
sign-off adds to each instance. The IR check takes the same 8.4 mW per macro.

Open for revision 2, each written down with its reason:

- The specification's literal 500 ps rule for `clk_core` pulses is missed by the tree's
  duty-cycle distortion alone, so the delayed switch judges each pin against its own
  steady phase and the rule stands in `signoff/pending` (`rev2_switch_sdf`).
- Four mutants survive the locked bench. Three change only state that no delivered
  frame or register read can show, by our reading of the RTL, which the check's own
  proof did not decide and we have not proved: `write_enable_q` of `u_hist_wy` stuck at
  1 at the macro pin, and `in_valid && lane == 2'd3` of `u_hist_wx` stuck at 1 (the
  extra writes go only to the history word being filled, which is written whole before
  it is read), and the enable of `u_dec_y`'s first half-band gate stuck at 1 (HB1 feeds
  the path only at ratio 4, where its gate is open anyway). The fourth, the start and
  drop value of `open_buffered` in the integration control stuck at 1, is caught by the
  port bench's `ports_abort_stall` case, which the locked bench cannot gain.
- The register-file macros have a typical timing view only and no layout, so paths
  through them and their power are estimates and they stand in the GDS as empty cells;
  ASAP7's LVS traces metal to pins and extracts no devices.
- Sign-off's RTL-to-netlist check rests 8 of its 32,054 compare points (lag product
  registers) on 20,000 random cycles rather than a proof; its `equiv` check and `make
  rev2_equiv` prove the whole netlist.
- The reset sweep is not called met: it runs without cell delays, so it cannot show a
  load that takes a mixture of two words or goes metastable on silicon. It shows that
  the held snapshot does not change within 2 ns of a `clk_cfg` edge that loads it (a
  margin of our own, not taken from the layout's delays) and that the hold register
  changes only with an accepted commit. Its other limits: it draws the start state of
  the flip-flops only, not of the latches, and loads a new one before every eighth
  netlist case; the netlist runs use one reset point per `clk_core` period, 1 ns steps
  in the waiting-commit cases and `clk_a` only; in the waiting-commit cases only
  `rst_cfg_n` is swept, commit B is always cancelled (the branch in which the core takes
  it is allowed but never seen), and only the first frame after the reset is checked;
  the core reset is always 10 ns long; a loaded word may equal the newest word sent
  before the previous load, so a stale reload of that word would pass; and the SOURCE
  check assumes that `mode_sel` does not change during the sweep.
- Release 1.0's sign-off faults `snapshot_kept` and `request_cleared_late_sweep`, which
  plant faults in release 1.0's `cfg_cross.v`, no longer prove anything, because the
  sweep now fails on release 1.0's RTL without them. The sweep was seen failing on both
  planted faults on revision 2's mended RTL, where it otherwise passes, and on 13
  planted wrong expectations, one for each new check (run 029), but no sign-off fault
  entry of the mended parts plants them.

## 1.2 GHz speed grade

The grade (`corr_slice_fast`) runs PLAYBACK at 1.2 GHz (833 ps) at SS, with
revision 2's function, and takes release 1.0's place in the row: same outline,
ports, pin plan, macros and places, and M8/M9 supply straps. Its own patch,
[fast/grade.patch](fast/grade.patch), applied after revision 2's and the port mends,
holds the constraints at 833 ps, the bank's high-half add split over two stages with
the drain lengthened by a cycle, the bench at `+period_ns=0.832`, and one timer setting
in the flow. [fast/fast.mk](fast/fast.mk) runs any target on the grade as
`make fast_TARGET`, and `make fast_signoff` rebuilds it to GDS with its views, own
checks, port runs and the sign-off of
[signoff/corr_slice_fast.toml](signoff/corr_slice_fast.toml), whose `[frozen]` table
holds the outline, ports, pins, pin order and M8, M9 and V8 to release 1.0's final DEF.
The plan's section on the grade is in [doc/plan.rst](doc/plan.rst), what differs at the
ports in [doc/interface.rst](doc/interface.rst), and its review findings G1 to G10 in
[doc/design_review.rst](doc/design_review.rst).

![Final layout of the 1.2 GHz grade, 313.4 x 53.2 um](doc/images/layout_fast.png)

Figures come from run 029, on the layout with the port mends; the trial that fixed the
grade's change set is run 016, and the timing correlation with sign-off run 015.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Clock, PLAYBACK at SS | 0.833 ns | setup slack +30.5 ps | sign-off | met |
| Setup, REALTIME / SHIFT at SS | >= 0 | +46.8 / +623.1 ps | sign-off | met |
| Hold at SS and FF, all modes | >= 0 | +17.0 ps worst (FF) | sign-off | met |
| `clk_core` skew at SS | <= 80 ps | 38.2 ps | `make fast_clock_figures` | met |
| `clk_core` insertion from `clk_a` / `clk_b` at SS | <= 350 ps | 261.7 / 266.3 ps, mux included | `make fast_clock_figures` | met |
| Static IR drop per rail, 3.6 mW per macro | <= 3% | 1.31% | sign-off | met |
| SLVT share of instances | <= 25% | 4.3% of 57,890 instances | `make fast_vt_share` | met |
| Outline, ports, pins, pin order, M8/M9 | release 1.0's | frozen 7 of 7; LEF equal to release 1.0's | sign-off `frozen`, `rebuilt` | met |
| Starting utilization | 54% | 55.9% on release 1.0's core (62.2% placed, 65.4% routed) | `make fast_check_floorplan` | missed (`signoff/pending`) |
| Scan | 16 chains within 10% | 16 chains of 655 to 656, 16 of 16 shift | `make fast_check_floorplan`, `make fast_scan_shift` | met |
| Routing layers | M1 to M7, supply M8 and M9 | met | sign-off `routing` | met |
| Final netlist equal to the RTL | equivalent | equivalent | `make fast_equiv`, sign-off `equiv`, `rtl` | met |
| Lags, products per cycle | 64, 512 | 64, 512 | bench workload | met |
| Bench at 0.832 ns on RTL and both netlists | every run | bench 18 of 18 items, gate-level 24 of 24 | sign-off `bench`, `gatesim` | met |
| Coverage at 0.832 ns | 90% lines and branches | 100% / 99.1% | sign-off | met |
| Mutants at 0.832 ns | 85% / 70% | 93.3% / 95% (three survivors, revision 2's first three) | sign-off | met |
| Port runs | every run | 4 of 4 | `make fast_ports` | met |
| Commit timing against the `clk_a` period | passes from 0.80 to 1.0 ns | 16 of 16 periods; `BUSY` falls 55.3 to 65.3 ns after the boundary (run 029) | `make fast_commits_probe` | met |
| Mode switch, RTL and netlist, 8 `clk_b` phases | no pulse < 416 ps, model match | shortest phase 416 ps, frames match | `make fast_sims` | met |
| Mode switch with SS and FF delays, 8 `clk_b` phases | each pin against its own steady phase, which is >= 408 ps | 16 of 16 runs pass; shortest steady phase 411.1 ps (SS) and 411.9 ps (FF) | `make fast_switch_sdf` | met |
| Four-state reset, RTL and netlist | no control output unknown | pass | `make fast_sims` | met |
| Reset sweep over the commit and snapshot transfers | every case as specified | 3,655 and 2,314 cases on the RTL (`clk_a`, `clk_b`), 640 of each with `COMMIT` writes at a register reset's assertion while a commit waits; 1,132 on the final netlist from 143 start states loaded into every flip-flop; every loaded snapshot compared field by field with the words the core sent, and the hold register with the last accepted set | `make fast_reset_sweep` | met in simulation; the load on silicon is not checked (below) |
| History read to product register | <= 6 cycles | 3, 4, 5, 6 cycles for groups 0 to 3 | `make fast_latency` | met |
| Lag latency (last sample to header) | reported | 57 `clk_core` cycles at each ratio | `make fast_latency` | -- |
| Timing models against flat timing | within 5 ps or 2% | within 0.5 ps | `make fast_compare_models` | met |
| Own checks fail on a planted fault | every check | 3 of 3 faults caught | sign-off `faults` | met |
| Power on the workload at TT | reported | 109.5 mW (70.0 mW in the macros), leakage 0.946 mW | sign-off `power` | -- |

Open for the grade, each written down with its reason:

- `fast_check_floorplan` and `fast_check_floorplan_routed` read utilization_start open
  (55.9% against 54 +- 1%), since the grade keeps release 1.0's core by its own
  specification; the row stands in `signoff/pending`.
- The items of revision 2 stand for the grade too: the mutant survivors argued
  unobservable, the reset sweep's limits, the typical-only macro models and an LVS that
  traces metal to the cells' pins only.
- The bench's `resets` run keeps only 12.2 ns between its reset and the boundary at
  0.80 ns (300 cases, run 021); its lead lies in `eco/rev2.patch`, which is kept as it
  is, and it holds at 0.832 ns with 27.2 ns.
- Not rerun on the new layout: the workload power at SS (`signoff/corr_slice_fast_power_ss.toml`),
  which was 102.0 mW on the layout before the mends (run 017).

## Low-power part

The low-power part (`corr_slice_lp`) has revision 2's function at release 1.0's clocks
and takes release 1.0's place in the row: same outline, ports, pin plan, macros and
places, M8/M9 supply straps and timing budgets. Only power moves. Its own patch,
[lp/lp.patch](lp/lp.patch), applied after revision 2's and the port mends, holds 76
clock gates on the register-file ports and register groups, each gated by its own
stage's enable, and the clock tree step that places them. [lp/lp.mk](lp/lp.mk) runs any
target on the part as `make lp_TARGET`, and `make lp_signoff` rebuilds it to GDS with
its views, own checks, port runs, the lockstep run against revision 2 and the sign-off
of [signoff/corr_slice_lp.toml](signoff/corr_slice_lp.toml), whose `[frozen]` table
holds the outline, ports, pins, pin order and M8, M9 and V8 to release 1.0's final DEF.
The plan's section on the part, with the breakdown and the change tied to each line, is
in [doc/plan.rst](doc/plan.rst), its review findings LP1 to LP4 in
[doc/design_review.rst](doc/design_review.rst), and what it changes for the chip in
[doc/integration.rst](doc/integration.rst).

![Final layout of the low-power part, 313.4 x 53.2 um](doc/images/layout_lp.png)

Figures come from run 029, on the layout with the port mends. Run 023
([runs/023-power-breakdown.rst](runs/023-power-breakdown.rst)) broke revision 2's power
down by group before the part's change, and run 024
([runs/024-low-power-closure.rst](runs/024-low-power-closure.rst)) records the change
set, the three clock tree variants and the breakdown after, on the layout before the
mends.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Workload power at TT | <= 68.0 mW | 57.25 mW (revision 2: 91.48 mW) | sign-off `power`, `goals` | met |
| Leakage at TT | <= 0.97 mW | 0.955 mW (revision 2: 0.940 mW) | sign-off `power`, `goals` | met |
| Clock, PLAYBACK at SS | 1.0 ns | setup slack +14.0 ps | sign-off | met |
| Setup, REALTIME / SHIFT at SS | >= 0 | +111.8 / +735.8 ps | sign-off | met |
| Hold at SS and FF, all modes, gating checks included | >= 0 | +15.6 ps worst (FF) | sign-off | met |
| `clk_core` skew at SS, every register and macro pin | <= 80 ps | 63.6 ps | `make lp_clock_figures` | met |
| `clk_core` insertion from `clk_a` / `clk_b` at SS | <= 350 ps | 259.5 / 262.8 ps, mux included | `make lp_clock_figures` | met |
| Static IR drop per rail | <= 3% | 0.58% VDD, 0.59% VSS | sign-off | met |
| SLVT share of instances | <= 25% | 6.7% of 49,050 instances | `make lp_vt_share` | met |
| Outline, ports, pins, pin order, M8/M9 | release 1.0's | frozen 7 of 7; LEF equal to release 1.0's | sign-off `frozen`, `rebuilt` | met |
| Starting utilization | 54% | 49.9% on release 1.0's core (the gates replace enable multiplexers) | `make lp_check_floorplan` | missed (`signoff/pending`) |
| Scan | 16 chains within 10% | 16 chains of 642 to 643, 16 of 16 shift | `make lp_check_floorplan`, `make lp_scan_shift` | met |
| Routing layers | M1 to M7, supply M8 and M9 | met | sign-off `routing` | met |
| Equal to revision 2 at the ports | every output, every cycle | 0 mismatches in 100,001 PLAYBACK and 100,448 REALTIME cycles with mode switches, commits and resets; planted early gate caught | `make lockstep`, `make lockstep_fault` | met |
| Final netlist equal to the part's RTL | equivalent | equivalent | `make lp_equiv`, sign-off `equiv` | met |
| Bench on RTL and both netlists | every run | bench 18 of 18 items, gate-level 24 of 24 | sign-off `bench`, `gatesim` | met |
| Coverage | 90% lines and branches | 100% / 99.1% | sign-off | met |
| Mutants | 85% / 70% | 100% / 95% (one survivor, below) | sign-off | met |
| Port runs | every run | 4 of 4 | `make lp_ports` | met |
| Mode switch, RTL and netlist | no pulse < 500 ps, model match | 16 of 16 | `make lp_sims` | met |
| Mode switch with SS and FF delays | no pulse < 500 ps | each pin against its own steady phase passes; steady `clk_a` gives 495.4 ps (SS) and 491.4 ps (FF) at a leaf | `make lp_switch_sdf` | missed (`signoff/pending`) |
| Four-state reset | no control output unknown | pass | `make lp_sims` | met |
| Reset sweep over the commit and snapshot transfers | every case as specified | 3,238 and 2,314 cases on the RTL (`clk_a`, `clk_b`), 640 of each with `COMMIT` writes at a register reset's assertion while a commit waits; 982 on the final netlist from 128 start states loaded into every flip-flop; every loaded snapshot compared field by field with the words the core sent, and the hold register with the last accepted set | `make lp_reset_sweep` | met in simulation; the load on silicon is not checked (below) |
| History read to product register | <= 6 cycles | 3, 4, 5, 6 cycles | `make lp_latency` | met |
| Lag latency (last sample to header) | reported | 56 `clk_core` cycles at each ratio | `make lp_latency` | -- |
| Timing models against flat timing | within 5 ps or 2% | within 0.5 ps | `make lp_compare_models` | met |
| Own checks fail on a planted fault | every check | 4 of 4 faults caught | sign-off `faults` | met |

Open for the part, each written down with its reason:

- `lp_check_floorplan` and `lp_check_floorplan_routed` read utilization_start open
  (49.9% against 54 +- 1%), since the part keeps release 1.0's core by its own
  specification and its gates take the place of enable multiplexers.
- The literal 500 ps rule of the delayed mode switch, as for revision 2
  (`lp_switch_sdf` in `signoff/pending`); the gated branches make the tree's duty-cycle
  distortion a little larger (491.4 ps at FF against 495.8 ps).
- The one mutant survivor, a control mutant that sets a history's write enable
  register in reset: the word written in reset is refilled before the settle window
  after the reset ends, so no port sees it (argued, not proved).
- Sign-off's RTL-to-netlist check rests 13 of its 32,068 compare points (lag product
  registers) on 20,000 random cycles rather than a proof; its `equiv` check and `make
  lp_equiv` prove the whole netlist.
- The lockstep run fails on every planted gate fault that changes the function (15 of
  15, run 027, on the RTL before the mends), but it cannot see a gate left open, which
  costs power only, nor test enables tied low, since it holds `scan_en` at 0 and the
  RTL has no chains. It compares `lag_data` as equal while both sides are X before the
  first word, and it does not drain the banks at its end.
- The items of revision 2 stand for the part too: the reset sweep's limits,
  typical-only macro models and an LVS that traces metal to the cells' pins only. The
  sweep leaves 91 latches of the part's netlist (the clock gates' and the lockup
  latches) with no drawn start state.
- Not rerun on the new layout: the power breakdown by group and the workload power at
  SS (`signoff/corr_slice_lp_power_ss.toml`), which were 51.54 mW and 1.249 mW of
  leakage on the layout before the mends (run 026); glitch power was never run.

## Using it

The tools the project needs are listed, with versions and the step each runs, in
[tools/README.rst](tools/README.rst). The machine's `signoff` command is the project's
sign-off, configured for each part in `signoff/corr_slice_rev2.toml`,
`signoff/corr_slice_fast.toml` and `signoff/corr_slice_lp.toml` (release 1.0 in
`signoff/corr_slice.toml`) with the locked limits in `signoff/*.limits.toml`. Open items, when there are any, stand in
`signoff/pending`.

| Command | Does |
|---|---|
| `make ci` | the test command: for release 1.0 and each part, lock, design and bench (with coverage and mutants on release 1.0), the flow through placement with its checks, equivalence of the stitched netlist with the RTL, the early sign-off on the placed DEF and the floorplan and scan check; the port runs of the three parts; the lockstep pair |
| `make gds` | synthesis to GDS in `build/corr_slice/` |
| `make views` | hand-off views: GDS, netlist, LEF, SPEF, and for each mode a resolved SDC and Liberty for SS, TT and FF |
| `make compare_models` | reads the models back and compares their port arcs with the block's flat timing |
| `make views_commit` | copies the LEF and each mode's SS and FF models into `views/` |
| `make signoff` | revision 2, the 1.2 GHz grade and the low-power part in turn, on release 1.0's final layout: each rebuilt to GDS with its views, own scripts, port runs and whole sign-off |
| `make release_signoff` | release 1.0 alone; its reset sweep and port runs fail, since its RTL keeps the four port defects |
| `make clock_figures vt_share check_floorplan scan_shift sims latency reset_sweep switch_sdf` | the project's own checks |
| `make handoff_sums` | sha256 of every hand-off view and the final DEF, in the views folder |
| `make rev2_signoff` | revision 2: its build under `build/rev2`, views, own checks, port runs and the sign-off of `signoff/corr_slice_rev2.toml` |
| `make rev2_TARGET` | any target of this table on revision 2's build, for example `make rev2_place` or `make rev2_latency` |
| `make rev2_ports`, `fast_ports`, `lp_ports` | the port bench on a part's RTL: the end of a stream in PLAYBACK and REALTIME, a `RATIO` change between codes 2 and 3, and an `ABORT` while a frame waits (`ports_flush`, `ports_flush_b`, `ports_ratio`, `ports_abort_stall`) |
| `make fast_signoff` | the 1.2 GHz grade: its build under `build/fast`, views, own checks, port runs and the sign-off of `signoff/corr_slice_fast.toml` |
| `make fast_TARGET` | any target of this table on the grade's build, for example `make fast_place` or `make fast_worst_paths` |
| `make lp_signoff` | the low-power part: its build under `build/lp`, views, own checks, port runs, the lockstep run against revision 2 and the sign-off of `signoff/corr_slice_lp.toml` |
| `make lp_TARGET` | any target of this table on the low-power part's build, for example `make lp_place` or `make lp_clock_figures` |
| `make fast_endpoint_classes` | failing setup endpoints of the grade's placement by path class |
| `make fast_commits_probe` | the bench's commits run on the grade's RTL at 16 `clk_a` periods from 0.800 to 1.000 ns, with the commit handshake's events and a table of when the later commit reaches the core and when `BUSY` falls (runs 020, 021 and 029); a measurement, not an own check |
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

## Earlier releases

Each release below was signed off on the sources of its commit. They all keep the four
port defects that [eco/ports.patch](eco/ports.patch) mends, and their layouts are no
longer built, except release 1.0's, which every part's frozen table reads.

- **Release 1.0** (revision 1) is commit 963a48c, from runs 007 and 008. Later
  commits that touched the flow scripts left its layout as it was: every rebuild since,
  this run's included, gives run 007's final DEF byte for byte. RTL freeze is declared
  at commit 3df07c6, with the outline frozen at a die of 313.416 x 53.190 um (16,671 um2)
  and a core of 312.336 x 52.110 um. Its figures follow.
- **Release 1.1** (revision 2 as a metal-only ECO on release 1.0's spare cells) is
  commit 6913a22, from run 014. The ECO used five spare gates of the center cluster and
  rerouted 15 nets on M1 to M5 with 0 router violations
  ([doc/images/eco_rev2.png](doc/images/eco_rev2.png) shows them). Its scripts run at
  commit 7f5cfcb.
- **Release 2.0** (the 1.2 GHz grade) is commit ed3de9b, from runs 017 and 022, with
  the commits run's lead derived from the `clk_a` period (runs 020 and 021).
- **Release 3.0** (the low-power part) is commit 508c4d8, from runs 024 and 028, with
  the power breakdown before and after in runs 023, 024 and 026 and the lockstep fault
  probe in run 027.

### Release 1.0 targets

The reset sweep row below holds for the sweep of run 014; the sweep as it is now fails
on release 1.0's RTL, which keeps the four port defects. Figures come from run 014: `make signoff` as one uninterrupted command from a clean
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
| Mutants | 85% / 70% | 93.3% / 95% (three survivors, the first three of revision 2 above) | sign-off | met |
| Own checks fail on a planted fault | every check | 11 of 11 faults caught | sign-off `faults` | met |
| Mode switch, RTL and netlist, 8 `clk_b` phases | no pulse < 500 ps, model match | shortest phase 500 ps, frames match | `make sims` | met |
| Four-state reset, RTL and netlist | no control output unknown | pass | `make sims` | met |
| Mode switch with SS and FF delays of the extracted layout, 8 `clk_b` phases | no pulse < 500 ps | no pulse shorter than steady `clk_a`'s; steady `clk_a` itself gives 498.2 ps at the mux output and 495.4 ps at a leaf | `make switch_sdf` | missed (`signoff/pending`) |
| Reset sweep over the commit and snapshot transfers | every case as specified | 690 and 414 cases on the RTL (`clk_a`, `clk_b`), 690 on the final netlist from 90 start states loaded into every flip-flop | `make reset_sweep` | met |
| Timing models against flat timing | within 5 ps or 2% | within 0.5 ps | `make compare_models` | met |
| History read to product register | <= 6 cycles | 3, 4, 5, 6 cycles for groups 0 to 3 | `make latency` | met |
| Lag latency (last sample to header) | reported | 56 `clk_core` cycles at each ratio | `make latency` | -- |
| Power on the workload | reported | 91.6 mW (58.6 mW in the macros) | sign-off | -- |

The 58.6 mW of the macros is each macro's Liberty power at the workload
(5.4 mW, mostly its clock pins at 1 GHz) plus the specification's 3 mW, which
sign-off adds to each instance. The IR check takes the same 8.4 mW per macro.
