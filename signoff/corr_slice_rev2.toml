# Revision 2: release 1.0's layout with a metal-only ECO on its spare cells (eco/)
include = ["signoff/corr_slice.limits.toml", "signoff/corr_slice.common.toml"]
name = "corr_slice-rev2"
design = "build/rev2/src/design.json"

[files]
synth = "build/rev2/corr_slice/1_synth.v"
def = "build/rev2/corr_slice/eco.def"
gds = "build/rev2/corr_slice/eco.gds"
