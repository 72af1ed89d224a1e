# Release 1.0's workload power at SS, for the leakage comparison with the grade
include = ["signoff/corr_slice.toml"]
name = "corr_slice-power-ss"

[power]
corner = "SS"
