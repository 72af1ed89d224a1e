source [file join [file dirname [info script]] .. flow settings.tcl]

set check_file $::env(CHECK_DB)
set power_file $::env(POWER_FILE)
set limit_pct [expr {[info exists ::env(IR_LIMIT)] ? $::env(IR_LIMIT) : 2.0}]
set supply_volts 0.7
set macro_extra_watts 3e-3
set layer_shares [expr {[info exists ::env(IR_LAYER_SHARES)] && [string is true -strict $::env(IR_LAYER_SHARES)]}]
set output_dir [file dirname $::env(CHECK_REPORT)]

read_libraries
read_db $check_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GRID UNDER TRIAL
# A grid script given in IR_GRID replaces the layout's own grid, so that a grid can be
# judged on a placed or routed layout without running the flow again.
if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
  pdngen -ripup
  pdngen -reset
  source $::env(IR_GRID)
  pdngen
}

# LAYER RESISTANCE
# The platform gives M8 and M9 none. They take 10 ohm/um at the 0.04 um minimum width,
# 0.4 ohm a square, as in sign-off's drop analysis, which is a little above the
# extraction figures that the flow uses.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0
set resistance_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
set resistance [dict create]
foreach name $resistance_layers {
  dict set resistance $name [[$tech findLayer $name] getResistance]
}

# INSTANCE POWER
# Powers come from sign-off's per-instance table. A cell that the table does not name
# takes the mean power of its master, and each macro carries 3 mW more than its table
# power for the array current that its Liberty leaves out.
set table_power [dict create]
set handle [open $power_file]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "$power_file: not an instance power table"
}
set master_sum [dict create]
set master_count [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name master
  set watts [lindex [split $line \t] end]
  dict set table_power $name $watts
  if {![dict exists $master_sum $master]} {
    dict set master_sum $master 0.0
  }
  dict set master_sum $master [expr {[dict get $master_sum $master] + $watts}]
  dict incr master_count $master
}
close $handle

set matched 0
set guessed 0
set total_watts 0.0
set macro_names {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $table_power $name]} {
    set watts [dict get $table_power $name]
    incr matched
  } elseif {[dict exists $master_count $master]} {
    set watts [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
    incr guessed
  } else {
    set watts 0.0
  }
  if {[[$inst getMaster] isBlock]} {
    set watts [expr {$watts + $macro_extra_watts}]
    lappend macro_names $name
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_watts [expr {$total_watts + $watts}]
}
if {$matched == 0} {
  error "$power_file names no instance of $check_file"
}

# SOURCES
# The supply enters at the M9 straps over their whole length, as it will from the bumps
# above. The layout's own pins are turned into plain wires and the M9 straps become the
# only pins, because the solver feeds a net at all of its pins.
proc feed_at_top_straps {net} {
  set tech [ord::get_db_tech]
  set top [$tech findLayer M9]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $net [$net getName]]
  }
  set pin [odb::dbBPin_create $term]
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top} {
        dict set straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
  foreach strap [dict keys $straps] {
    odb::dbBox_create $pin $top {*}$strap
  }
  $pin setPlacementStatus FIRM
  return [dict size $straps]
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# SOLVE
# Returns the worst drop in volts and the worst pin as instance, x and y, from the
# voltage file of the last solution.
proc worst_pin {net voltage_file} {
  set handle [open $voltage_file]
  gets $handle
  set worst 0.0
  set where {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$net eq "VSS" ? $volts : $::supply_volts - $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $name $x $y]
    }
  }
  close $handle
  return [list $worst $where]
}

# Drop at one pin, read from a voltage file.
proc pin_drop {net voltage_file instance} {
  set handle [open $voltage_file]
  gets $handle
  set drop ""
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    if {$name eq $instance} {
      set drop [expr {$net eq "VSS" ? $volts : $::supply_volts - $volts}]
      break
    }
  }
  close $handle
  if {$drop eq ""} {
    error "$voltage_file has no pin of $instance"
  }
  return $drop
}

# Layers from the sources down to the pins, in the order in which their resistance is
# taken out for the shares. Rails reach M5 through V2 to V4 stacks, macros through V4.
set share_steps {
  {M9 and V8}        {M9 V8}
  {M8}               {M8}
  {V7 to V5 stacks}  {V7 V6 V5 M7}
  {M6}               {M6}
  {M5}               {M5}
  {V4}               {V4}
  {M4 macro pins}    {M4}
  {V2, V3 and M3}    {V3 V2 M3}
  {M2 rails}         {M2}
  {V1 and M1 rails}  {V1 M1}
}
set negligible 1e-6

set results {}
set pass 1
foreach net {VDD VSS} {
  set straps [feed_at_top_straps [$block findNet $net]]
  if {$straps == 0} {
    error "$net has no M9 strap to feed"
  }
  set voltage_file $output_dir/ir_estimate_$net.voltage.csv
  analyze_power_grid -net $net -voltage_file $voltage_file
  lassign [worst_pin $net $voltage_file] worst where
  if {$where eq ""} {
    error "$voltage_file holds no pin of $net"
  }
  set pct [expr {100.0 * $worst / $supply_volts}]
  if {$pct > $limit_pct} {
    set pass 0
  }

  # Worst macro pin and worst cell pin
  set macro_worst 0.0
  set macro_where {}
  foreach name $macro_names {
    set drop [pin_drop $net $voltage_file $name]
    if {$drop > $macro_worst} {
      set macro_worst $drop
      set macro_where $name
    }
  }
  set shares {}
  if {$layer_shares} {
    set probe [lindex $where 0]
    set before [pin_drop $net $voltage_file $probe]
    set step_file $output_dir/ir_estimate_${net}_step.voltage.csv
    foreach {label layers} $share_steps {
      foreach name $layers {
        [$tech findLayer $name] setResistance $negligible
      }
      analyze_power_grid -net $net -voltage_file $step_file
      set after [pin_drop $net $step_file $probe]
      lappend shares $label [expr {$before - $after}]
      set before $after
    }
    lappend shares {rest} $before
    dict for {name ohms} $resistance {
      [$tech findLayer $name] setResistance $ohms
    }
  }
  lappend results $net $worst $pct $where $macro_worst $macro_where $straps $shares
}

# REPORT
set handle [open $::env(CHECK_REPORT) w]
puts $handle "static IR drop estimate of $check_file"
puts $handle [format "     power            %.1f mW, %d instances from %s, %d at their master's mean, macros +%.0f mW each" \
  [expr {1e3 * $total_watts}] $matched $power_file $guessed [expr {1e3 * $macro_extra_watts}]]
if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
  puts $handle "     grid             $::env(IR_GRID), built on this layout"
}
puts $handle [format "     resistance       M1 %.3f, M5 %.3f, M8 %.3f, M9 %.3f ohm/sq; V4 %.1f, V8 %.1f ohm a cut" \
  [dict get $resistance M1] [dict get $resistance M5] [dict get $resistance M8] [dict get $resistance M9] \
  [dict get $resistance V4] [dict get $resistance V8]]
foreach {net worst pct where macro_worst macro_where straps shares} $results {
  puts $handle [format "%-4s %-4s worst        %.2f %% (%.1f mV) at %s (%.2f, %.2f), at most %.1f %%, fed at %d M9 straps" \
    [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}] $net $pct [expr {1e3 * $worst}] {*}$where $limit_pct $straps]
  puts $handle [format "     %-4s worst macro  %.1f mV at %s" $net [expr {1e3 * $macro_worst}] $macro_where]
  foreach {label volts} $shares {
    puts $handle [format "     %-4s %-17s %5.1f mV" $net $label [expr {1e3 * $volts}]]
  }
}
close $handle
if {!$pass} {
  exit 1
}
