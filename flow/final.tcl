source [file join [file dirname [info script]] settings.tcl]

load_corners

# VIEWS
# Everything is written before extraction, which drops the router's patches.
save_design
write_verilog -remove_cells $filler_cells $::env(OUT_NETLIST)

# FINAL TIMING
extract_all_modes
stage_report 6_final "final, extracted, filled" w
report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -scenes $hold_corner -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
