source [file join [file dirname [info script]] settings.tcl]

load_design
set block [ord::get_db_block]

# PLAN
set places [pin_plan_places]
set planned [lmap place $places {lindex $place 0}]
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $planned} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pin plan: no place for [llength $missing] pins: [lrange $missing 0 9]"
}

# PLACEMENT
foreach place $places {
  lassign $place name group edge layer x y
  set size [expr {$edge eq "west" ? [list $pin_length 0.024] : [list 0.024 $pin_length]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Placement may snap a pin to another track, which the plan does not allow.
set moved {}
foreach place $places {
  lassign $place name group edge layer x y
  set box [[$block findBTerm $name] getBBox]
  set actual_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set actual_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {abs($actual_x - $x) > $pin_tolerance || abs($actual_y - $y) > $pin_tolerance} {
    lappend moved [format "%s (%.3f %.3f) for (%.3f %.3f)" $name $actual_x $actual_y $x $y]
  }
}
if {[llength $moved]} {
  error "pin plan: [llength $moved] pins off their places: [lrange $moved 0 4]"
}

# PLAN FILE
set handle [open [file join $run_dir pin_plan.txt] w]
puts $handle "tolerance $pin_tolerance"
foreach place $places {
  puts $handle [format "%s %s %s %s %.3f %.3f" {*}$place]
}
close $handle
puts "pin plan: [llength $places] pins placed"

save_design
