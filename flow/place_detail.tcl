source [file join [file dirname [info script]] settings.tcl]

load_design
set block [ord::get_db_block]

# The quadrant regions only guide global placement. Repair buffers and the clock tree
# join no group, so the regions go before legalization would push those out of them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# Every switching port gets a buffer of its own at the edge. Ports under case analysis in
# this mode (scan and test pins) are skipped by buffer_ports and buffered by name.
buffer_ports -inputs -outputs
foreach port_name {scan_en mode_test} {
  insert_buffer -net $port_name -buffer_cell $port_buffer_cell -buffer_name port_buffer_$port_name -net_name ${port_name}_buffered
}
for {set chain 0} {$chain < 16} {incr chain} {
  insert_buffer -net "scan_in\[$chain\]" -buffer_cell $port_buffer_cell -buffer_name port_buffer_scan_in_$chain -net_name scan_in_buffered_$chain
  insert_buffer -net "scan_out\[$chain\]" -buffer_cell $port_buffer_cell -buffer_name port_buffer_scan_out_$chain -net_name scan_out_buffered_$chain
}

# scan_en is held by case analysis in every mode, so repair would leave its tree alone,
# while sign-off still holds its pins to the slew limit. It is released for the repair.
unset_case_analysis [get_ports scan_en]

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORT
estimate_parasitics -placement
set report [open $run_dir/3_place_report.txt w]

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create R 0 L 0 SL 0 other 0]
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr instances
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
puts $report [format "utilization        %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
set slvt_share [expr {double([dict get $counts SL]) / max(1, $instances)}]
puts $report [format "instances          %d (RVT %d, LVT %d, SLVT %d, SLVT share %.1f %%, limit %.0f %%: %s)" $instances \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * $slvt_share}] [expr {100.0 * $slvt_limit}] \
  [expr {$slvt_share <= $slvt_limit ? "within" : "OVER"}]]
puts $report [format "worst setup slack  %.1f ps" [sta::worst_slack -max]]
puts $report [format "total neg. slack   %.1f ps" [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded

save_design
