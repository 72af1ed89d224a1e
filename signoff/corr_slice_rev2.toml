# Revision 2: release 1.0's layout with a metal-only ECO on its spare cells (eco/)
include = ["signoff/corr_slice.limits.toml", "signoff/corr_slice.common.toml", "signoff/corr_slice.modes.toml"]
name = "corr_slice-rev2"
design = "build/rev2/src/design.json"

[files]
synth = "build/rev2/corr_slice/1_synth.v"
def = "build/rev2/corr_slice/eco.def"
gds = "build/rev2/corr_slice/eco.gds"

# METAL ONLY
# The ECO may change only the wires and vias of the nets that it touches, on M1 to M5.
[frozen]
start = "build/corr_slice/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "revision 2 keeps release 1.0's base layers and its wiring from M6 up"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Five new nets for the spares' outputs, eight nets that gain or lose a pin, and the two
# tie nets of the cluster that lose the spares' inputs
[[goal]]
figure = "nets_rerouted"
max = 15

# COMMITTED VIEWS
# The ECO's LEF is release 1.0's, unchanged; its SS and FF models are committed under
# their own names by make rev2_views_commit.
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
# The bench shown catching a revision 2 that keeps COMMIT_ERROR over an accepted commit.
[[fault]]
patch = "tests/faults/commit_clear_lost.patch"
build = "make rev2_src"
fails = "bench"
