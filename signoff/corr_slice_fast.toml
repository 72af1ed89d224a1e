# The 1.2 GHz speed grade: revision 2's function, laid out again on release 1.0's
# outline, pins and grid (fast/)
include = ["signoff/corr_slice_fast.limits.toml", "signoff/corr_slice.common.toml"]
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
