source [file join [file dirname [info script]] .. flow settings.tcl]

# Each mode's port clock, and the ports whose arcs are compared
set mode_clocks {PLAYBACK clk_a REALTIME clk_b SHIFT clk_scan}
set compared_inputs {smp_data* lag_ready}
set compared_outputs {lag_data*}

# Only these commands of the resolved constraints apply at the model's pins.
set port_commands {create_clock set_clock_uncertainty set_propagated_clock set_driving_cell set_load set_input_transition}

# ONE SESSION
# The flat side reads the final layout with the corner's parasitics and the resolved
# constraints. The model side reads the model in a wrapper with the commands that apply
# at its pins and the global derates, because the model's checks hold the derates and
# its clock-to-output arcs do not. On both sides the compared ports are timed from the
# mode's port clock with no budget.
if {[info exists ::env(COMPARE_SIDE)]} {
  set mode $::env(COMPARE_MODE)
  set corner $::env(COMPARE_CORNER)
  set clock [dict get $mode_clocks $mode]
  set name [string tolower ${mode}_$corner]
  set resolved_sdc $::env(VIEW_DIR)/sdc/${design}_[string tolower $mode].sdc
  set corner_libs [dict get [dict create SS $::env(SLOW_LIBS) FF $::env(FAST_LIBS) \
    TT [string map {_SS_ _TT_} $::env(SLOW_LIBS)]] $corner]
  foreach lib $corner_libs {
    read_liberty $lib
  }

  if {$::env(COMPARE_SIDE) in {flat source}} {
    foreach lib $::env(MACRO_LIBS) {
      read_liberty $lib
    }
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_db $::env(IN_DB)
    set parasitics $::env(VIEW_DIR)/${design}_[string tolower $corner].spef
    if {$::env(COMPARE_SIDE) eq "flat"} {
      read_spef $parasitics
      read_sdc $resolved_sdc
    } else {
      set ::clock_tree_built 1
      set sdc_dir [expr {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne "" ? $::env(SDC_DIR) : "constraints"}]
      set source_sdc $sdc_dir/[string tolower $mode].sdc
      read_sdc $source_sdc
      read_spef $parasitics
      read_sdc $source_sdc
    }

    # Worst slack of the whole block, as the resolved and the source constraints give it
    set handle [open $::env(COMPARE_FILE) w]
    foreach delay {max min} {
      puts $handle [list block $delay [expr {1e12 * [sta::worst_slack_cmd $delay]}] none]
    }
    close $handle
    if {$::env(COMPARE_SIDE) eq "source"} {
      exit 0
    }
  } else {
    read_liberty $::env(MODEL_DIR)/${design}_$name.lib

    # Wrapper with one port for each pin of the model
    set widths [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins */$design/*] {
      set width 0
      if {![regexp {^(.*)\[([0-9]+)\]$} [get_name $pin] -> base index]} {
        set base [get_name $pin]
      } else {
        set width [expr {$index + 1}]
      }
      if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
        dict set widths $base $width
      }
      dict set directions $base [get_property $pin direction]
    }
    set wrapper $::env(COMPARE_FILE).v
    set handle [open $wrapper w]
    puts $handle "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
      set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
      puts $handle "  [dict get $directions $base] $range$base;"
    }
    puts $handle "  $design u_block ([join [lmap base [dict keys $widths] {format .%s(%s) $base $base}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${design}_wrapper

    # Port commands and global derates, skipping those that name a clock defined inside
    # the block
    set handle [open $resolved_sdc]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set port_clocks {}
    foreach line [split $text \n] {
      if {[regexp {^create_clock -name (\S+)} $line -> clock_name]} {
        lappend port_clocks $clock_name
      }
    }
    set inner_clocks {}
    foreach line [split $text \n] {
      if {[regexp {^create_generated_clock -name (\S+)} $line -> clock_name]} {
        lappend inner_clocks $clock_name
      }
    }
    set applied 0
    foreach line [split $text \n] {
      if {![regexp {^(\S+)} $line -> command]} {
        continue
      }
      if {$command ni $port_commands && !($command eq "set_timing_derate" && ![string match {*\[get_*} $line])} {
        continue
      }
      set inner 0
      foreach clock_name $inner_clocks {
        if {[regexp "\[\{ \]$clock_name\[\} \]|$clock_name\$" $line]} {
          set inner 1
        }
      }
      if {!$inner} {
        eval $line
        incr applied
      }
    }
    puts "applied $applied port commands of $resolved_sdc"
  }

  foreach pattern $compared_inputs {
    set ports [get_ports $pattern]
    foreach other [all_clocks] {
      unset_input_delay -clock $other $ports
    }
    set_input_delay 0 -clock $clock $ports
  }
  foreach pattern $compared_outputs {
    set ports [get_ports $pattern]
    foreach other [all_clocks] {
      unset_output_delay -clock $other $ports
    }
    set_output_delay 0 -clock $clock $ports
  }

  # Worst slack and its arrival for each port, late and early
  set handle [open $::env(COMPARE_FILE) a]
  foreach {patterns direction} [list $compared_inputs -from $compared_outputs -to] {
    foreach port [get_ports $patterns] {
      foreach delay {max min} {
        set ends [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $ends]} {
          set end [lindex $ends 0]
          puts $handle [list [get_full_name $port] $delay [expr {1e12 * [$end slack]}] [expr {1e12 * [$end data_arrival_time]}]]
        } else {
          puts $handle [list [get_full_name $port] $delay none none]
        }
      }
    }
  }
  close $handle
  report_checks -from [get_ports [lindex $compared_inputs 0]] -path_delay min_max -format full_clock
  report_checks -to [get_ports [lindex $compared_outputs 0]] -path_delay min_max -format full_clock
  exit 0
}

# SESSIONS
# A port group's row is its bit with the largest difference. The resolved constraints
# must give the block the same worst slack as the source files, within rounding.
set bound_ps $::env(BOUND_PS)
set bound_share $::env(BOUND_SHARE)
set constraint_bound_ps 0.5
set sdc_corner [string toupper $::env(SDC_CORNER)]
set row_format "%-9s %-3s %-10s %-3s %-15s %9s %9s %7s %6s  %s"
set work_dir $run_dir/compare_models
file mkdir $work_dir
set rows {}
set failures 0

proc figure {value} {
  expr {$value eq "none" ? "none" : [format %.1f $value]}
}

foreach mode [string toupper $::env(VIEW_MODES)] {
  foreach corner [string toupper $::env(VIEW_CORNERS)] {
    set figures [dict create]
    foreach side {source flat model} {
      set figure_file $work_dir/[string tolower ${mode}_${corner}_$side].txt
      file delete -force $figure_file
      set ::env(COMPARE_SIDE) $side
      set ::env(COMPARE_MODE) $mode
      set ::env(COMPARE_CORNER) $corner
      set ::env(COMPARE_FILE) $figure_file
      set status [catch {exec [info nameofexecutable] -exit -no_splash -threads $::env(THREADS) [info script] \
        > [file rootname $figure_file].log 2>@1}]
      if {$status || ![file exists $figure_file]} {
        lappend rows [format "%-9s %-3s %-5s no figures (session status %d, see %s.log)" $mode $corner $side $status [file rootname $figure_file]]
        incr failures
        continue
      }
      set handle [open $figure_file]
      foreach line [split [string trim [read $handle]] \n] {
        lassign $line port delay slack arrival
        dict set figures $side $port $delay [list $slack $arrival]
      }
      close $handle
    }
    if {[dict size $figures] != 3} {
      continue
    }

    # Resolved against source constraints. At other corners the source files pick other
    # reference pins for the port budgets, so the difference is only reported there.
    foreach delay {max min} {
      set source_slack [lindex [dict get $figures source block $delay] 0]
      set flat_slack [lindex [dict get $figures flat block $delay] 0]
      set difference [expr {$flat_slack - $source_slack}]
      set verdict [expr {abs($difference) <= $constraint_bound_ps ? "PASS" : "FAIL"}]
      if {$corner ne $sdc_corner} {
        set verdict report
      } elseif {$verdict eq "FAIL"} {
        incr failures
      }
      lappend rows [format $row_format $mode $corner sdc $delay "whole block" [figure $source_slack] [figure $flat_slack] \
        [format %+.1f $difference] $constraint_bound_ps $verdict]
    }

    # Model against flat timing
    foreach {group pattern} {smp_data smp_data* lag_ready lag_ready lag_data lag_data*} {
      foreach delay {max min} {
        set worst {}
        set one_sided {}
        foreach port [dict keys [dict get $figures flat]] {
          if {![string match $pattern $port]} {
            continue
          }
          lassign [dict get $figures flat $port $delay] flat_slack flat_arrival
          set model_slack none
          if {[dict exists $figures model $port $delay]} {
            set model_slack [lindex [dict get $figures model $port $delay] 0]
          }
          if {$flat_slack eq "none" && $model_slack eq "none"} {
            continue
          }
          if {$flat_slack eq "none" || $model_slack eq "none"} {
            set one_sided [list $port $flat_slack $model_slack]
            continue
          }
          set difference [expr {$model_slack - $flat_slack}]
          set bound [expr {max($bound_ps, $bound_share * abs($flat_arrival))}]
          set excess [expr {abs($difference) - $bound}]
          if {$worst eq "" || $excess > [lindex $worst 0]} {
            set worst [list $excess $port $flat_slack $model_slack $difference $bound]
          }
        }
        if {$one_sided ne ""} {
          lassign $one_sided port flat_slack model_slack
          lappend rows [format $row_format $mode $corner $group $delay $port [figure $flat_slack] [figure $model_slack] - - \
            "FAIL, a path on one side only"]
          incr failures
        } elseif {$worst eq ""} {
          lappend rows [format $row_format $mode $corner $group $delay - - - - - "no path on either side"]
        } else {
          lassign $worst excess port flat_slack model_slack difference bound
          set verdict [expr {$excess <= 0 ? "PASS" : "FAIL"}]
          if {$verdict eq "FAIL"} {
            incr failures
          }
          lappend rows [format $row_format $mode $corner $group $delay $port [figure $flat_slack] [figure $model_slack] \
            [format %+.1f $difference] [format %.1f $bound] $verdict]
        }
      }
    }
  }
}

# REPORT
set handle [open $::env(CHECK_REPORT) w]
puts $handle "timing models in $::env(MODEL_DIR) against flat timing of $::env(IN_DB), slack in ps"
puts $handle "sdc rows: worst slack of the block, source constraints against the ones resolved at $sdc_corner, bound $constraint_bound_ps ps"
puts $handle "port rows: flat timing as reference, the model checked, ports timed from the mode's port clock"
puts $handle "  with no budget, difference = model - flat,"
puts $handle "  bound $bound_ps ps or [expr {100 * $bound_share}]% of the flat arrival, whichever is larger"
puts $handle [format $row_format mode cor group chk "port or scope" reference checked diff bound verdict]
foreach row $rows {
  puts $handle $row
}
puts $handle "$failures failed"
close $handle
if {$failures > 0} {
  exit 1
}
