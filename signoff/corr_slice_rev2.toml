# Revision 2: release 1.0's function with revision 2's register change and the port mends,
# laid out again on release 1.0's outline, pins and grid (eco/)
include = ["signoff/corr_slice.limits.toml", "signoff/corr_slice.common.toml", "signoff/corr_slice.snapshot.toml"]
name = "corr_slice-rev2"
design = "build/rev2/src/design.json"

[files]
synth = "build/rev2/corr_slice/1_synth.v"
def = "build/rev2/corr_slice/final.def"
gds = "build/rev2/corr_slice/final.gds"

# MODES
[[mode]]
name = "PLAYBACK"
sdc = ["build/rev2/src/constraints/playback.sdc"]

[[mode]]
name = "REALTIME"
sdc = ["build/rev2/src/constraints/realtime.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["build/rev2/src/constraints/shift.sdc"]

# PIN COMPATIBLE
# The revision takes release 1.0's place in the chip's row.
[frozen]
start = "build/corr_slice/final.def"
keep = ["outline", "ports", "pins", "pin_order"]
layers = ["M8", "M9", "V8"]
reason = "revision 2 keeps release 1.0's outline, ports, pin shapes and order, and its M8 and M9 supply straps"

# COMMITTED VIEWS
# The revision's abstract is release 1.0's, byte for byte; its SS and FF models are
# committed under their own names by make rev2_views_commit.
[[rebuilt]]
committed = "views/corr_slice.lef"
built = "build/rev2/corr_slice/views/corr_slice.lef"

[[rebuilt]]
committed = "views/corr_slice_rev2_playback_ss.lib"
built = "build/rev2/corr_slice/views/corr_slice_playback_ss.lib"

[[rebuilt]]
committed = "views/corr_slice_rev2_playback_ff.lib"
built = "build/rev2/corr_slice/views/corr_slice_playback_ff.lib"

[[rebuilt]]
committed = "views/corr_slice_rev2_realtime_ss.lib"
built = "build/rev2/corr_slice/views/corr_slice_realtime_ss.lib"

[[rebuilt]]
committed = "views/corr_slice_rev2_realtime_ff.lib"
built = "build/rev2/corr_slice/views/corr_slice_realtime_ff.lib"

[[rebuilt]]
committed = "views/corr_slice_rev2_shift_ss.lib"
built = "build/rev2/corr_slice/views/corr_slice_shift_ss.lib"

[[rebuilt]]
committed = "views/corr_slice_rev2_shift_ff.lib"
built = "build/rev2/corr_slice/views/corr_slice_shift_ff.lib"

# FAULTS
# The bench shown catching a revision 2 that keeps COMMIT_ERROR over an accepted commit, and
# the project's own checks on the revision's layouts, each shown failing on a planted fault.
[[fault]]
patch = "tests/faults/commit_clear_lost.patch"
build = "make rev2_src"
fails = "bench"

[[fault]]
name = "late_leaf_clock_rev2"
build = "make fault_db FAULT_DB=build/rev2/corr_slice/6_final.odb FAULT_SCRIPT=tests/faults/slow_leaf.tcl THREADS=1"
command = "make rev2_clock_figures CLOCK_DB=build/rev2/corr_slice/6_final.odb THREADS=4"
says = "2 failed"
needs = ["build/rev2/corr_slice/6_final.odb"]

[[fault]]
name = "slvt_everywhere_rev2"
build = "make fault_db FAULT_DB=build/rev2/corr_slice/6_final.odb FAULT_SCRIPT=tests/faults/all_slvt.tcl THREADS=1"
command = "make rev2_vt_share VT_DB=build/rev2/corr_slice/6_final.odb THREADS=1"
says = "FAIL SLVT share"
needs = ["build/rev2/corr_slice/6_final.odb"]

[[fault]]
name = "pin_off_plan_rev2"
build = "make fault_db FAULT_DB=build/rev2/corr_slice/3_3_place_dp.odb FAULT_SCRIPT=tests/faults/moved_pin.tcl THREADS=1"
command = "make rev2_check_floorplan CHECK_DB=build/rev2/corr_slice/3_3_place_dp.odb THREADS=1"
says = "1 off their place"
needs = ["build/rev2/corr_slice/3_3_place_dp.odb", "build/rev2/corr_slice/scan_chains.txt"]
