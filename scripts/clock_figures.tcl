source [file join [file dirname [info script]] .. flow settings.tcl]

# Each corner and mode is timed in a session of its own, since a generated clock's
# latency mixes corners when several are loaded. The first session starts the others
# and writes the report.
# SDC_DIR may name another release's constraints
set sdc_dir [expr {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne "" ? $::env(SDC_DIR) : "constraints"}]
set figure_modes [list PLAYBACK $sdc_dir/playback.sdc clk_a REALTIME $sdc_dir/realtime.sdc clk_b]
set figure_corners {SS TT FF}
set limited_corner SS

# ONE SESSION
if {[info exists ::env(FIGURE_CORNER)]} {
  set corner $::env(FIGURE_CORNER)
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    if {[file tail $lib] ni {fakeregfile_128x64.lib fakeregfile_64x64.lib}} {
      set lib [string map [list _SS_ _${corner}_] $lib]
    }
    if {![file exists $lib]} {
      error "no $corner library for $lib"
    }
    read_liberty $lib
  }
  set check_file $::env(CHECK_DB)
  if {[file extension $check_file] eq ".odb"} {
    read_db $check_file
  } else {
    read_def $check_file
  }
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $::env(FIGURE_SDC)
  source $platform_dir/setRC.tcl

  # The figures count the tree alone, without the derates of on-chip variation.
  unset_timing_derate

  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_wires
  } else {
    estimate_parasitics -placement
  }

  # Late arrivals of the rising edge at the clock pins of clk_core's rising-edge
  # registers. Macros and clock gates are no sinks of the tree and are counted apart.
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock_root_net -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  set macro_arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin {rclk wclk} {
        set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend macro_arrivals $arrival
        }
      }
    }
  }
  set source_pin [get_property [get_clocks $clock_root_net] sources]
  set mux [get_property $source_pin arrival_max_rise]
  set handle [open $::env(FIGURE_FILE) w]
  if {[llength $arrivals] == 0} {
    puts $handle "none"
  } else {
    set arrivals [lsort -real -index 0 $arrivals]
    puts $handle [list [llength $arrivals] $mux {*}[lindex $arrivals 0] {*}[lindex $arrivals end] \
      [expr {[llength $macro_arrivals] ? [tcl::mathfunc::min {*}$macro_arrivals] : ""}] \
      [expr {[llength $macro_arrivals] ? [tcl::mathfunc::max {*}$macro_arrivals] : ""}] $routed]
  }
  close $handle
  exit 0
}

# SESSIONS
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : $skew_budget_ps}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : $insertion_budget_ps}]
set rows {}
set failures 0
foreach {mode sdc port} $figure_modes {
  foreach corner $figure_corners {
    set figure_file $run_dir/clock_figures_${mode}_$corner.txt
    file delete -force $figure_file
    set ::env(FIGURE_CORNER) $corner
    set ::env(FIGURE_SDC) $sdc
    set ::env(FIGURE_FILE) $figure_file
    set status [catch {exec [info nameofexecutable] -exit -no_splash -threads $::env(THREADS) [info script] \
      > $run_dir/clock_figures_${mode}_$corner.log 2>@1}]
    set figures none
    if {[file exists $figure_file]} {
      set handle [open $figure_file]
      set figures [string trim [read $handle]]
      close $handle
    }
    if {$status || $figures eq "none" || [llength $figures] != 9} {
      lappend rows [format "%-9s %-6s %-3s no figures (session status %d, see clock_figures_%s_%s.log)" $mode $port $corner $status $mode $corner]
      incr failures
      continue
    }
    lassign $figures count mux earliest earliest_pin latest latest_pin macro_first macro_last routed
    set skew [expr {$latest - $earliest}]
    set verdict report
    if {$corner eq $limited_corner} {
      set verdict [expr {$skew <= $skew_limit && $latest <= $insertion_limit ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
    }
    lappend rows [format "%-9s %-6s %-3s %6d %7.1f %9.1f %9.1f %7.1f %7s %7s  %-5s %s" $mode $port $corner $count $mux \
      $earliest $latest $skew [expr {$macro_first eq "" ? "-" : [format %.1f $macro_first]}] \
      [expr {$macro_last eq "" ? "-" : [format %.1f $macro_last]}] [expr {$routed ? "wires" : "placed"}] $verdict]
    if {$corner eq $limited_corner} {
      lappend rows "    earliest $earliest_pin"
      lappend rows "    latest   $latest_pin"
    }
  }
}
unset ::env(FIGURE_CORNER) ::env(FIGURE_SDC) ::env(FIGURE_FILE)

# REPORT
set handle [open $::env(CHECK_REPORT) w]
puts $handle "clock figures of $::env(CHECK_DB), $clock_root_net at its registers, late arrivals without derates, in ps"
puts $handle "limits at $limited_corner: skew $skew_limit, insertion from the source port $insertion_limit"
puts $handle [format "%-9s %-6s %-3s %6s %7s %9s %9s %7s %7s %7s  %-5s %s" mode port cor pins mux earliest insertion skew macro macro from verdict]
foreach row $rows {
  puts $handle $row
}
puts $handle "$failures failed"
close $handle
if {$failures > 0} {
  exit 1
}
