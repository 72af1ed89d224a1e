# GIMPO-CORR lag correlator slice

`corr_slice` is one lag correlator slice of a VLBI correlator chip. It correlates a
narrow station against a wide station (bandwidth ratio 1, 2 or 4) in two
polarizations, at 64 lags per polarization and 512 products per cycle, and streams
finished integrations to the FFT and readout engine to the south. It is built flat in
ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), with seven register-file macros, and runs in
three modes on one layout: PLAYBACK (`clk_a`, 1.0 GHz), REALTIME (`clk_b`, 512 MHz)
and SHIFT (`clk_scan`).

![Final layout of corr_slice, 313.4 x 53.2 um](doc/images/layout.png)

The picture is the routed layout of runs 004 and 005, drawn by `flow/picture.tcl`
from the final DEF and scaled by `make doc/images/layout.png`. The three history
macros sit at the north center and the four bank macros at the inner ends of their
lag quadrants.

## Status

**Signed off:** run 005 gave SIGNOFF PASS in all three modes on one layout (commit
9438e11, layout built from the same sources as run 004), and the project's own
scripts pass on that layout. The pending list is empty.

**RTL freeze** is declared at commit 3df07c6, the last RTL change, with the outline
frozen at a die of 313.416 x 53.190 um (16,671 um2) and a core of 312.336 x 52.110 um.
After freeze an RTL change needs a reason from a report, a review or a failing test.

What the verdict rests on and what it leaves out is listed in
[runs/005-signoff-pass.rst](runs/005-signoff-pass.rst). In short: the macros have a
typical timing view only, so paths through them are estimates; they have no layout
and stand in the GDS as black boxes; ASAP7's LVS traces metal to pins and extracts no
devices; the static IR drop of 2.95% has little margin to the 3% limit.

## Targets

Figures come from run 004 (sign-off on the routed layout, recorded in
`runs/signoff.csv`) unless the row names another source. The project's own scripts
ran on the same build.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Clock, PLAYBACK at SS | 1.0 ns | setup slack +96.7 ps | sign-off | met |
| Setup, REALTIME / SHIFT at SS | >= 0 | +135.4 / +751.4 ps | sign-off | met |
| Hold at SS and FF, all modes | >= 0 | +16.1 ps worst (FF) | sign-off | met |
| OCV | 5%, 10% on the typical-only macros | in the constraints | sign-off `sdc` | met |
| `clk_core` skew at SS | <= 80 ps | 50.0 ps (own script), 50.8 ps (sign-off) | `make clock_figures` | met |
| `clk_core` insertion from `clk_a` / `clk_b` at SS | <= 350 ps | 259.6 / 263.1 ps, mux included | `make clock_figures` | met |
| Static IR drop per rail, 3 mW per macro | <= 3% | 2.95% (20.6 mV) | sign-off | met, thin margin |
| SLVT share of instances | <= 25% | 5.0% | `make vt_share` | met |
| Starting utilization | 54% | 54.5% (63.5% after routing) | `make check_floorplan`, sign-off | met |
| Scan | 16 chains within 10% | 16 chains of 638 to 639 | `make check_floorplan` | met |
| Scan shift through every chain | all chains | 16 of 16 on the final netlist | `make scan_shift` | met |
| Routing layers | M1 to M7, supply M8 and M9 | met | sign-off `routing` | met |
| Lags, products per cycle | 40 to 64, >= 8 x lags | 64, 512 | bench workload | met |
| Bench on RTL and both netlists | every run | 12 of 12 on each | sign-off `bench`, `gatesim` | met |
| Coverage | 90% lines and branches | 100% / 99.1% | sign-off | met |
| Mutants | 85% / 70% | 90% / 90% | sign-off | met |
| Mode switch, RTL and netlist | no pulse < 500 ps, model match | shortest phase 500 ps, frames match | `make sims` | met |
| Four-state reset, RTL and netlist | no control output unknown | pass | `make sims` | met |
| Reset sweep over the commit and snapshot transfers | every case as specified | 690 and 414 cases on the RTL (`clk_a`, `clk_b`), 690 on the final netlist | `make reset_sweep` | met |
| History read to product register | <= 6 cycles | 3, 4, 5, 6 cycles for groups 0 to 3 | `make latency` | met |
| Sample port to lag port | reported | 56 `clk_core` cycles at each ratio | `make latency` | -- |
| Power on the workload | reported | 91.6 mW (58.6 mW in the macros) | sign-off | -- |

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
| `make signoff` | rebuilds everything, runs the project's own scripts and the whole sign-off |
| `make clock_figures vt_share check_floorplan scan_shift sims latency reset_sweep` | the project's own checks |
| `make worst_paths` | worst setup and hold paths of each mode and corner, by class, as `build/corr_slice/worst_paths.rst` for the run records |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, sizes, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, frames and behaviour
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/pin_order.rst](doc/pin_order.rst): pin order of both neighbors, generated from the final DEF
- [runs/](runs/): run table (`runs.csv`) and records
