# The 1.2 GHz speed grade: revision 2's function, laid out again on release 1.0's
# outline, pins and grid (fast/)
include = ["signoff/corr_slice_fast.limits.toml", "signoff/corr_slice.common.toml", "signoff/corr_slice.snapshot.toml"]
name = "corr_slice_fast"
design = "build/fast/src/$design_file"

# -D design_file=design_1ns.json runs the grade's RTL with the bench at 1.0 ns
[vars]
design_file = "design.json"

[files]
synth = "build/fast/corr_slice/1_synth.v"
def = "build/fast/corr_slice/final.def"
gds = "build/fast/corr_slice/final.gds"

# MODES
[[mode]]
name = "PLAYBACK"
sdc = ["build/fast/src/constraints/playback.sdc"]

[[mode]]
name = "REALTIME"
sdc = ["build/fast/src/constraints/realtime.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["build/fast/src/constraints/shift.sdc"]

# PIN COMPATIBLE
# The grade takes release 1.0's place in the chip's row.
[frozen]
start = "build/corr_slice/final.def"
keep = ["outline", "ports", "pins", "pin_order"]
layers = ["M8", "M9", "V8"]
reason = "the grade keeps release 1.0's outline, ports, pin shapes and order, and its M8 and M9 supply straps"

# COMMITTED VIEWS
# The grade's abstract is release 1.0's, byte for byte; its SS and FF models are
# committed under their own names by make fast_views_commit.
[[rebuilt]]
committed = "views/corr_slice.lef"
built = "build/fast/corr_slice/views/corr_slice.lef"

[[rebuilt]]
committed = "views/corr_slice_fast_playback_ss.lib"
built = "build/fast/corr_slice/views/corr_slice_playback_ss.lib"

[[rebuilt]]
committed = "views/corr_slice_fast_playback_ff.lib"
built = "build/fast/corr_slice/views/corr_slice_playback_ff.lib"

[[rebuilt]]
committed = "views/corr_slice_fast_realtime_ss.lib"
built = "build/fast/corr_slice/views/corr_slice_realtime_ss.lib"

[[rebuilt]]
committed = "views/corr_slice_fast_realtime_ff.lib"
built = "build/fast/corr_slice/views/corr_slice_realtime_ff.lib"

[[rebuilt]]
committed = "views/corr_slice_fast_shift_ss.lib"
built = "build/fast/corr_slice/views/corr_slice_shift_ss.lib"

[[rebuilt]]
committed = "views/corr_slice_fast_shift_ff.lib"
built = "build/fast/corr_slice/views/corr_slice_shift_ff.lib"

# FAULTS
# The project's own checks on the grade's layouts, each shown failing on a planted fault.
[[fault]]
name = "late_leaf_clock_grade"
build = "make fault_db FAULT_DB=build/fast/corr_slice/6_final.odb FAULT_SCRIPT=tests/faults/slow_leaf.tcl THREADS=1"
command = "make fast_clock_figures CLOCK_DB=build/fast/corr_slice/6_final.odb THREADS=4"
says = "2 failed"
needs = ["build/fast/corr_slice/6_final.odb"]

[[fault]]
name = "slvt_everywhere_grade"
build = "make fault_db FAULT_DB=build/fast/corr_slice/6_final.odb FAULT_SCRIPT=tests/faults/all_slvt.tcl THREADS=1"
command = "make fast_vt_share VT_DB=build/fast/corr_slice/6_final.odb THREADS=1"
says = "FAIL SLVT share"
needs = ["build/fast/corr_slice/6_final.odb"]

[[fault]]
name = "pin_off_plan_grade"
build = "make fault_db FAULT_DB=build/fast/corr_slice/3_3_place_dp.odb FAULT_SCRIPT=tests/faults/moved_pin.tcl THREADS=1"
command = "make fast_check_floorplan CHECK_DB=build/fast/corr_slice/3_3_place_dp.odb THREADS=1"
says = "1 off their place"
needs = ["build/fast/corr_slice/3_3_place_dp.odb", "build/fast/corr_slice/scan_chains.txt"]
