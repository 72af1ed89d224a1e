source [file join [file dirname [info script]] .. flow settings.tcl]

# CLASSES
# Every failing setup endpoint goes to the first class that matches its path. Names are
# the flat layout's, with dots between levels.
set endpoint_classes {
  bank_write     {bank write data into the macro}
  bank_read_add  {bank read data into the low-half add}
  bank_readout   {bank read data to the lag port}
  product        {product register}
  accumulator    {accumulator loop}
  lag_ready      {lag_ready to the output register}
  sample_inputs  {smp_* inputs}
  lag_outputs    {register to the lag port}
  decimators     {decimators}
  other          {anything else}
}

proc endpoint_class {start end} {
  if {[regexp {^u_bank_\w+\.u_memory\.u_macro/w} $end]} {
    return bank_write
  }
  if {[regexp {^u_bank_\w+\.u_memory\.u_macro/} $start]} {
    return [expr {[string match u_bank_* $end] ? "bank_read_add" : "bank_readout"}]
  }
  if {[string match *product_q* $end]} {
    return product
  }
  if {[string match *accumulator_q* $end]} {
    return accumulator
  }
  if {$start eq "lag_ready"} {
    return lag_ready
  }
  if {[string match smp_* $start]} {
    return sample_inputs
  }
  if {[string match lag_* $end]} {
    return lag_outputs
  }
  if {[string match u_corr.u_dec_* $end]} {
    return decimators
  }
  return other
}

# TIMING
read_libraries
read_db $::env(CHECK_DB)
# A layout with its clock tree is timed with propagated clocks.
set ::clock_tree_built [expr {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE) eq "1"}]
read_sdc $::env(CLASS_SDC)
if {[info exists ::env(PATHS_TIMING_HOOK)] && $::env(PATHS_TIMING_HOOK) ne ""} {
  source $::env(PATHS_TIMING_HOOK)
}
source $platform_dir/setRC.tcl
if {[info exists ::env(CLASS_ROUTED)] && $::env(CLASS_ROUTED) eq "1"} {
  extract_wires
} else {
  estimate_parasitics -placement
}

# CLASS_SLACK_MAX, in ps, counts the endpoints within a margin as well
set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] && $::env(CLASS_SLACK_MAX) ne "" ? $::env(CLASS_SLACK_MAX) : 0}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
if {![llength $ends]} {
  set worst [sta::worst_slack -max]
  if {$worst eq "" || $worst < $slack_max} {
    error "no failing endpoint found, but the worst slack reads '$worst'"
  }
}

# COUNTS
set table [dict create]
foreach {class label} $endpoint_classes {
  dict set table $class [dict create count 0 worst "" cells 0 start "" end ""]
}
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set class [endpoint_class $start $end]
  set entry [dict get $table $class]
  dict incr entry count
  if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
    # Logic cells between the launching register or port and the end
    set instances {}
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      set slash [string last / $pin_name]
      if {$slash >= 0} {
        set instance [string range $pin_name 0 [expr {$slash - 1}]]
        if {[lsearch -exact $instances $instance] < 0} {
          lappend instances $instance
        }
      }
    }
    set cells [llength $instances]
    if {[string first / $start] >= 0} {
      incr cells -1
    }
    if {[string first / $end] >= 0} {
      incr cells -1
    }
    dict set entry worst $slack
    dict set entry cells $cells
    dict set entry start $start
    dict set entry end $end
  }
  dict set table $class $entry
}

# REPORT
set handle [open $::env(CHECK_REPORT) w]
puts $handle [format "setup endpoints at SS under %s ps of slack by class, %s, %s" $slack_max [file tail $::env(CHECK_DB)] [file tail $::env(CLASS_SDC)]]
puts $handle [format "%-14s %-40s %8s %10s %6s  %s" class description endpoints worst_ps cells "worst path"]
set total 0
foreach {class label} $endpoint_classes {
  set entry [dict get $table $class]
  incr total [dict get $entry count]
  set worst [expr {[dict get $entry worst] eq "" ? "--" : [format "%.1f" [dict get $entry worst]]}]
  set path [expr {[dict get $entry count] ? "[dict get $entry start] -> [dict get $entry end]" : ""}]
  puts $handle [format "%-14s %-40s %8d %10s %6s  %s" $class $label [dict get $entry count] $worst \
    [expr {[dict get $entry count] ? [dict get $entry cells] : "--"}] $path]
}
puts $handle [format "total endpoints %d, worst %.1f ps, TNS %.1f ps" $total \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $handle
exit 0
