# The low-power part: revision 2's function with clock gates on the register-file ports and
# register groups, laid out again on release 1.0's outline, pins and grid (lp/)
include = ["signoff/corr_slice_lp.limits.toml", "signoff/corr_slice.common.toml", "signoff/corr_slice.snapshot.toml"]
name = "corr_slice_lp"
design = "build/lp/src/design.json"

[files]
synth = "build/lp/corr_slice/1_synth.v"
def = "build/lp/corr_slice/final.def"
gds = "build/lp/corr_slice/final.gds"

# MODES
[[mode]]
name = "PLAYBACK"
sdc = ["build/lp/src/constraints/playback.sdc"]

[[mode]]
name = "REALTIME"
sdc = ["build/lp/src/constraints/realtime.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["build/lp/src/constraints/shift.sdc"]

# PIN COMPATIBLE
# The part takes release 1.0's place in the chip's row.
[frozen]
start = "build/corr_slice/final.def"
keep = ["outline", "ports", "pins", "pin_order"]
layers = ["M8", "M9", "V8"]
reason = "the low-power part keeps release 1.0's outline, ports, pin shapes and order, and its M8 and M9 supply straps"

# COMMITTED VIEWS
# The part's abstract is release 1.0's, byte for byte; its SS and FF models are committed
# under their own names by make lp_views_commit.
[[rebuilt]]
committed = "views/corr_slice.lef"
built = "build/lp/corr_slice/views/corr_slice.lef"

[[rebuilt]]
committed = "views/corr_slice_lp_playback_ss.lib"
built = "build/lp/corr_slice/views/corr_slice_playback_ss.lib"

[[rebuilt]]
committed = "views/corr_slice_lp_playback_ff.lib"
built = "build/lp/corr_slice/views/corr_slice_playback_ff.lib"

[[rebuilt]]
committed = "views/corr_slice_lp_realtime_ss.lib"
built = "build/lp/corr_slice/views/corr_slice_realtime_ss.lib"

[[rebuilt]]
committed = "views/corr_slice_lp_realtime_ff.lib"
built = "build/lp/corr_slice/views/corr_slice_realtime_ff.lib"

[[rebuilt]]
committed = "views/corr_slice_lp_shift_ss.lib"
built = "build/lp/corr_slice/views/corr_slice_shift_ss.lib"

[[rebuilt]]
committed = "views/corr_slice_lp_shift_ff.lib"
built = "build/lp/corr_slice/views/corr_slice_shift_ff.lib"

# FAULTS
# The project's own checks on the part's layouts, each shown failing on a planted fault, and
# the lockstep run shown failing on a gate whose enable drops a cycle early.
[[fault]]
name = "late_leaf_clock_lp"
build = "make fault_db FAULT_DB=build/lp/corr_slice/6_final.odb FAULT_SCRIPT=tests/faults/slow_leaf.tcl THREADS=1"
command = "make lp_clock_figures CLOCK_DB=build/lp/corr_slice/6_final.odb THREADS=4"
says = "2 failed"
needs = ["build/lp/corr_slice/6_final.odb"]

[[fault]]
name = "slvt_everywhere_lp"
build = "make fault_db FAULT_DB=build/lp/corr_slice/6_final.odb FAULT_SCRIPT=tests/faults/all_slvt.tcl THREADS=1"
command = "make lp_vt_share VT_DB=build/lp/corr_slice/6_final.odb THREADS=1"
says = "FAIL SLVT share"
needs = ["build/lp/corr_slice/6_final.odb"]

[[fault]]
name = "pin_off_plan_lp"
build = "make fault_db FAULT_DB=build/lp/corr_slice/3_3_place_dp.odb FAULT_SCRIPT=tests/faults/moved_pin.tcl THREADS=1"
command = "make lp_check_floorplan CHECK_DB=build/lp/corr_slice/3_3_place_dp.odb THREADS=1"
says = "1 off their place"
needs = ["build/lp/corr_slice/3_3_place_dp.odb", "build/lp/corr_slice/scan_chains.txt"]

[[fault]]
name = "gate_enable_early_lp"
patch = "tests/faults/lp_gate_early.patch"
command = "make lockstep"
says = "LOCKSTEP FAIL"
