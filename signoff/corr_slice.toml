include = ["signoff/corr_slice.limits.toml", "signoff/corr_slice.common.toml", "signoff/corr_slice.modes.toml"]
design = "design.json"

[files]
synth = "build/corr_slice/1_synth.v"
def = "build/corr_slice/final.def"
gds = "build/corr_slice/final.gds"

# FAULTS
# Each of the project's own checks, shown failing on a planted fault in every run.
[[fault]]
name = "late_leaf_clock"
build = "make fault_db FAULT_DB=build/corr_slice/6_final.odb FAULT_SCRIPT=tests/faults/slow_leaf.tcl THREADS=1"
command = "make clock_figures CLOCK_DB=build/corr_slice/6_final.odb THREADS=4"
says = "2 failed"
needs = ["build/corr_slice/6_final.odb"]

[[fault]]
name = "slvt_everywhere"
build = "make fault_db FAULT_DB=build/corr_slice/6_final.odb FAULT_SCRIPT=tests/faults/all_slvt.tcl THREADS=1"
command = "make vt_share VT_DB=build/corr_slice/6_final.odb THREADS=1"
says = "FAIL SLVT share"
needs = ["build/corr_slice/6_final.odb"]

[[fault]]
name = "scan_flop_left_out"
build = "make fault_db FAULT_DB=build/corr_slice/6_final.odb FAULT_SCRIPT=tests/faults/skip_scan_flop.tcl THREADS=1"
command = "make scan_shift EQUIV_DB=build/corr_slice/6_final.odb THREADS=4"
says = "scan shift: 15 passed, 1 failed"
needs = ["build/corr_slice/6_final.odb"]

[[fault]]
patch = "tests/faults/switch_overlap.patch"
command = "make switch_sims SWITCH_TARGETS=switch_sim_rtl"
says = "SWITCH FAIL"

# The overlap planted in the routed netlist of sign-off's copy of the build, which runs with
# the clean layout's delays. The command runs on the clean netlist first, so the plant
# rewrites the netlist in place.
[[fault]]
name = "switch_overlap_delays"
build = "python3 tests/faults/switch_overlap_netlist.py build/corr_slice/final.v build/corr_slice/final.v"
command = "make switch_sdf SDF_NETLIST=build/corr_slice/final.v SDF_DB=build/corr_slice/6_final.odb SDF_DIR=build/corr_slice/switch_fault THREADS=4"
says = "SWITCH SDF FAIL"
needs = ["build/corr_slice/6_final.odb", "build/corr_slice/final.v"]

[[fault]]
patch = "tests/faults/request_sync_clear.patch"
command = "make reset_sim_rtl"
says = "RESET_X FAIL"

[[fault]]
patch = "tests/faults/late_product.patch"
command = "make latency"
says = "LATENCY FAIL: group 3 loads its product 7 cycles"

[[fault]]
patch = "tests/faults/snapshot_kept.patch"
command = "make reset_sweep_rtl"
says = "RESET_SWEEP FAIL"

[[fault]]
name = "request_cleared_late_sweep"
patch = "tests/faults/request_sync_clear.patch"
command = "make reset_sweep_rtl"
says = "RESET_SWEEP FAIL"

[[fault]]
name = "pin_off_plan"
build = "make fault_db FAULT_DB=build/corr_slice/3_3_place_dp.odb FAULT_SCRIPT=tests/faults/moved_pin.tcl THREADS=1"
command = "make check_floorplan CHECK_DB=build/corr_slice/3_3_place_dp.odb THREADS=1"
says = "1 off their place"
needs = ["build/corr_slice/3_3_place_dp.odb"]

[[fault]]
name = "signal_wire_on_m8"
build = "make fault_db FAULT_DB=build/corr_slice/6_final.odb FAULT_SCRIPT=tests/faults/signal_on_m8.tcl THREADS=1"
command = "make check_floorplan_routed ROUTED_CHECK_DB=build/corr_slice/6_final.odb THREADS=1"
says = "FAIL routing layers"
needs = ["build/corr_slice/6_final.odb"]

# COMMITTED VIEWS
# The LEF and each mode's SS and FF models, committed under views/ by make views_commit.
[[rebuilt]]
committed = "views/corr_slice.lef"
built = "build/corr_slice/views/corr_slice.lef"

[[rebuilt]]
committed = "views/corr_slice_playback_ss.lib"
built = "build/corr_slice/views/corr_slice_playback_ss.lib"

[[rebuilt]]
committed = "views/corr_slice_playback_ff.lib"
built = "build/corr_slice/views/corr_slice_playback_ff.lib"

[[rebuilt]]
committed = "views/corr_slice_realtime_ss.lib"
built = "build/corr_slice/views/corr_slice_realtime_ss.lib"

[[rebuilt]]
committed = "views/corr_slice_realtime_ff.lib"
built = "build/corr_slice/views/corr_slice_realtime_ff.lib"

[[rebuilt]]
committed = "views/corr_slice_shift_ss.lib"
built = "build/corr_slice/views/corr_slice_shift_ss.lib"

[[rebuilt]]
committed = "views/corr_slice_shift_ff.lib"
built = "build/corr_slice/views/corr_slice_shift_ff.lib"

# CROSSINGS OF THE COMMIT AND SNAPSHOT TRANSFERS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.snapshot_toggle*"]
reason = "status snapshot toggle, taken by a two-stage synchronizer on clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.hold_set*"]
reason = "held configuration set, still while the commit request is high and loaded only under commit_take, which follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.snapshot_held*"]
reason = "held status snapshot, still for 255 clk_core cycles after its toggle and loaded on a change of the synchronized toggle"
