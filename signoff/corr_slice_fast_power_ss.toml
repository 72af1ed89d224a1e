# The 1.2 GHz grade's workload power at SS, for the leakage comparison with release 1.0
include = ["signoff/corr_slice_fast.toml"]

[power]
corner = "SS"
