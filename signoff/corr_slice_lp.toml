# The low-power part: revision 2's function with clock gates on the register-file ports and
# register groups, laid out again on release 1.0's outline, pins and grid (lp/)
include = ["signoff/corr_slice_lp.limits.toml", "signoff/corr_slice.common.toml"]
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
