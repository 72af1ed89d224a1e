source [file join [file dirname [info script]] settings.tcl]

load_corners

file delete -force $run_dir/5_2_route_drc.rpt
detailed_route -output_drc $run_dir/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Extraction drops the router's patches, so the database and the DEF come first.
save_design

set violations "no report, so not counted"
if {[file exists $run_dir/5_2_route_drc.rpt]} {
  set handle [open $run_dir/5_2_route_drc.rpt]
  set violations "[regexp -all -line {^\s*violation type} [read $handle]] violations"
  close $handle
}

extract_all_modes
stage_report 5_2_route_detail "detailed route, extracted" w
set handle [open $run_dir/5_2_route_detail_report.txt a]
puts $handle "  router DRC      $violations (5_2_route_drc.rpt)"
close $handle
report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -scenes $hold_corner -group_path_count 5
