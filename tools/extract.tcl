# Extraction for the timer alone: the router keeps no coupling list and only warns on layout faults.
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
