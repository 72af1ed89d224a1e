source [file join [file dirname [info script]] settings.tcl]

load_corners
set block [ord::get_db_block]
set eco_report $run_dir/5_3_eco_report.txt

proc append_report {lines} {
  set handle [open $::eco_report a]
  foreach line $lines {
    puts $handle "  $line"
  }
  close $handle
}

proc limit_violations {} {
  return [format "slew %d, capacitance %d, fanout %d violators" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Cells and the pins of every net, to find what the repair changed
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return [list $cells $pins]
}

# TIMING BEFORE
extract_all_modes
stage_report 5_3_eco "before the ECO, extracted" w
append_report [list [limit_violations]]
lassign [snapshot] cells_before pins_before

# REPAIR
# The repair works on the extracted wires, with the setup margin of the earlier stages. Global
# routes of the routed nets give the new nets their guides.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells may move: every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
lassign [snapshot] cells_after pins_after
set added {}
set removed {}
set resized {}
set moved {}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $entry 0]} {
    lappend resized $name
  } elseif {[lrange $old 1 2] ne [lrange $entry 1 2]} {
    lappend moved $name
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}

# A net is rerouted when its pins changed or a cell on it was added, resized or moved.
set changed_cells [dict create]
foreach name [concat $added $resized $moved] {
  dict set changed_cells $name 1
}
set touched {}
dict for {name pins} $pins_after {
  set rerouted [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$rerouted} {
    foreach pin $pins {
      if {[dict exists $changed_cells [lindex $pin 0]]} {
        set rerouted 1
        break
      }
    }
  }
  if {$rerouted} {
    lappend touched $name
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTE THE CHANGES
global_route -end_incremental
set drc_report $run_dir/5_3_eco_drc.rpt
file delete -force $drc_report
if {[llength $touched] > 0} {
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
}
save_design

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

# TIMING AFTER
extract_all_modes
stage_report 5_3_eco "after the ECO, extracted"
append_report [list [limit_violations] \
  "cells added     [llength $added]" \
  "cells resized   [llength $resized]" \
  "cells removed   [llength $removed]" \
  "cells moved     [llength $moved]" \
  "nets rerouted   [llength $touched]" \
  "router DRC      $violations violations (5_3_eco_drc.rpt)"]
set handle [open $eco_report a]
foreach {label names} [list added $added resized $resized removed $removed moved $moved] {
  foreach name [lsort $names] {
    puts $handle "$label $name"
  }
}
close $handle
report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -scenes $hold_corner -group_path_count 5

if {$violations > 0} {
  error "the ECO leaves $violations routing violations ($drc_report)"
}
