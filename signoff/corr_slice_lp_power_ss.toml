# The low-power part's workload power at SS, for the leakage comparison with release 1.0
# and the grade
include = ["signoff/corr_slice_lp.toml"]

[power]
corner = "SS"
