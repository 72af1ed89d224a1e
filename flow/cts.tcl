source [file join [file dirname [info script]] settings.tcl]

load_corners 0
set block [ord::get_db_block]

# TRUNK
set trunk [build_clock_trunk 1]
dict with trunk {}

# TRUNK ROW
# The trunk buffers are fixed in the middle row, so that the trunk runs straight along it
# on M6. Legalizing them with the rest moved them by up to three rows and put several
# microns of each trunk net on other layers. A buffer steps to the nearer side of a tap
# or a keep-out in its way.
set middle_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  if {$y0 <= $middle && $middle < $y0 + $row_height && ($middle_row eq "" || [$box xMin] < [[$middle_row getBBox] xMin])} {
    set middle_row $row
  }
}
set site_dbu [ord::microns_to_dbu $site_width]
set row_y0 [[$middle_row getBBox] yMin]
set row_y1 [[$middle_row getBBox] yMax]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < $row_y1 && $row_y0 < [$box yMax]} {
      lappend fixed_boxes [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] < $row_y1 && $row_y0 < [$box yMax]} {
    lappend fixed_boxes [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$block getInsts] {
  if {![string match clk_trunk_* [$inst getName]]} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set origin [[$middle_row getBBox] xMin]
  set x [expr {$origin + round(([[$inst getBBox] xMin] - $origin) / double($site_dbu)) * $site_dbu}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set clear 1
    foreach span $fixed_boxes {
      lassign $span x0 x1
      if {$x < $x1 && $x0 < $x + $width} {
        set west [expr {$origin + int(floor(($x0 - $width - $origin) / double($site_dbu))) * $site_dbu}]
        set east [expr {$origin + int(ceil(($x1 - $origin) / double($site_dbu))) * $site_dbu}]
        set x [expr {$x - $west < $east - $x ? $west : $east}]
        set clear 0
      }
    }
    if {$clear} {
      break
    }
  }
  if {!$clear} {
    error "no free site in the middle row for [$inst getName]"
  }
  $inst setOrient [$middle_row getOrient]
  $inst setLocation $x $row_y0
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  lappend fixed_boxes [list $x [expr {$x + $width}]]
}

# CONFIGURATION CLOCK
# clk_cfg passes the test mux first, and its tree starts behind that.
set config_nets {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk_cfg]] -filter "direction == input"] {
  set net [output_net [[$block findITerm [get_full_name $pin]] getInst]]
  if {$net ne "NULL"} {
    lappend config_nets [$net getName]
  }
}
puts "clk_cfg tree nets: $config_nets"

# BRANCHES
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets $config_nets] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -max_skew [expr {$skew_budget_ps / 2}]

# Nets from the taps down to the last level of buffers are the branches; nets that
# reach register clock pins are the leaves.
set branch_nets {}
set leaf_drivers {}
set pending $tap_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  set children {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      incr registers
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend children [output_net [$iterm getInst]]
    }
  }
  if {$registers} {
    lappend leaf_drivers $net
    continue
  }
  lappend branch_nets [$net getName]
  foreach child $children {
    if {$child ne "NULL"} {
      lappend pending [$child getName]
    }
  }
}
puts "clk_core tree: [llength $trunk_nets] trunk nets, [llength $branch_nets] branch nets, [llength $leaf_drivers] leaf nets"

# REGISTER FILES ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pins, fed from the net that feeds
# the nearest leaf buffer, so that it sits at the depth of the registers around it.
set macro_buffer BUFx6f_ASAP7_75t_SL
set by_macro [dict create]
foreach entry $macro_pins {
  lassign $entry inst pin
  dict lappend by_macro [$inst getName] $pin
}
set macro_count 0
dict for {name pins} $by_macro {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set px [ord::dbu_to_microns [$box xCenter]]
  set py [ord::dbu_to_microns [$box yCenter]]
  set best ""
  foreach net $leaf_drivers {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_box [[$iterm getInst] getBBox]
        set distance [expr {abs([ord::dbu_to_microns [$driver_box xCenter]] - $px) + abs([ord::dbu_to_microns [$driver_box yCenter]] - $py)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [$iterm getInst]]
        }
      }
    }
  }
  set feed [[[lindex $best 1] findITerm A] getNet]
  set load_pins {}
  foreach pin $pins {
    [$inst findITerm $pin] connect $feed
    lappend load_pins [sta::find_pin $name/$pin]
  }
  insert_buffer -buffer_cell $macro_buffer -net [$feed getName] -load_pins $load_pins \
    -location [clear_of_macros $px $py] -buffer_name clk_macro_${macro_count}_ -net_name clk_macro_${macro_count}_
  puts [format "%s: %s fed from %s, %.1f um from the nearest leaf buffer" $name $pins [$feed getName] [lindex $best 0]]
  incr macro_count
}

# SMALL CLOCKS
# The tree builder leaves a clock of a few registers without a tree, and sign-off wants a
# buffer between a clock port and its registers.
foreach port {clk_a clk_b clk_scan clk_cfg} {
  set net [[$block findBTerm $port] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      lappend registers [sta::find_pin [pin_name $iterm]]
    }
  }
  if {[llength $registers] > 1} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [$net getName] -load_pins $registers \
      -buffer_name clk_port_${port}_ -net_name clk_port_${port}_
    puts "$port: buffer ahead of [llength $registers] registers"
  }
}

# LAYERS AND SPACING
# The trunk is meant for M6 and the branches for M7 with M6, at twice the usual spacing.
# OpenROAD gives no one net its own layers, so a hook of the router's may pin them.
create_ndr -name clock_spacing -width *1 -spacing *2
foreach net [concat $trunk_nets $branch_nets] {
  assign_ndr -ndr clock_spacing -net $net
}

# The root net runs down from the mux to the middle of the row, so it takes M7 with M6
# like the branches.
set tap_nets [concat [list $root_name] $branch_nets]
set trunk_nets [lrange $trunk_nets 1 end]
if {[info exists ::env(CTS_LAYER_HOOK)] && $::env(CTS_LAYER_HOOK) ne ""} {
  source $::env(CTS_LAYER_HOOK)
}
detailed_placement
check_placement -verbose

# TIMING BEHIND THE TREE
# Port budgets count from the registers' mean clock arrival, so the constraints are read
# again once the tree stands.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
add_other_modes
estimate_parasitics -placement
read_modes_again
estimate_parasitics -placement
stage_report 4_cts "clock tree, before repair" w

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report 4_cts "clock tree, after repair" a
report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -scenes $hold_corner -group_path_count 5

save_design
