source [file join [file dirname [info script]] settings.tcl]

load_design
set block [ord::get_db_block]
set report_file $run_dir/4_cts_report.txt

proc clock_arrival {pin} {
  return [get_property [sta::find_pin $pin] arrival_max_rise]
}

if {$::env(CTS_STEP) eq "build"} {
  # TRUNK
  set trunk [build_clock_trunk 0]
  dict with trunk {}

  # LAYERS AND SPACING
  # The trunk is meant for M6 and the branches for M7, at twice the usual spacing. OpenROAD
  # gives no one net its own layers, so a hook of the router's may pin them.
  create_ndr -name clock_spacing -width *1 -spacing *2
  foreach net [concat $trunk_nets $tap_nets] {
    assign_ndr -ndr clock_spacing -net $net
  }
  if {[info exists ::env(CTS_LAYER_HOOK)] && $::env(CTS_LAYER_HOOK) ne ""} {
    source $::env(CTS_LAYER_HOOK)
  }
  foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }

  # BRANCHES
  clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets] -root_buf $clock_root_buffer \
    -buf_list $clock_buffers -max_skew [expr {$skew_budget_ps / 2}]
  detailed_placement
  check_placement -verbose
  save_design
}

# REPORT
set_propagated_clock [all_clocks]
estimate_parasitics -placement

with_output_to_variable latency_text { report_clock_latency -clock $clock_root_net -digits 1 }
with_output_to_variable skew_text { report_clock_skew -clock $clock_root_net -digits 1 }
puts $latency_text
puts $skew_text

set source_pin [get_full_name [get_property [get_clocks $clock_root_net] sources]]
set tap_arrivals {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_3_* [$inst getName]]} {
    lappend tap_arrivals [clock_arrival [$inst getName]/Y]
  }
}
# Insertion and skew at the register and macro clock pins, by late arrivals alone, so
# that the figures hold no derate spread. The timer's own reports follow them.
set register_arrivals {}
set clock_pins {}
set latest ""
set earliest ""
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|DLL|DHL|fakeregfile)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK rclk wclk}} {
      lappend clock_pins [sta::find_pin [pin_name $iterm]]
    }
  }
}
foreach pin $clock_pins {
  if {$clock_root_net ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  lappend register_arrivals $arrival
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
set mux_delay [clock_arrival $source_pin]
set handle [open $report_file [expr {$::env(CTS_STEP) eq "build" ? "w" : "a"}]]
puts $handle "trial clock tree, [file tail $::env(SDC_FILE)], clock $clock_root_net at $source_pin"
puts $handle [format "port to mux output   %6.1f ps (budget 60)" $mux_delay]
if {[llength $tap_arrivals]} {
  puts $handle [format "port to taps         %6.1f to %.1f ps (budget 60 + 150 = 210)" \
    [tcl::mathfunc::min {*}$tap_arrivals] [tcl::mathfunc::max {*}$tap_arrivals]]
}
if {[llength $register_arrivals]} {
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts $handle [format "insertion            %6.1f ps at %d clock pins, latest %s (budget %d): %s" \
    $insertion [llength $register_arrivals] [lindex $latest 1] $insertion_budget_ps [expr {$insertion <= $insertion_budget_ps ? "within" : "OVER"}]]
  puts $handle [format "skew                 %6.1f ps, earliest %.1f ps at %s (budget %d): %s" \
    $skew [lindex $earliest 0] [lindex $earliest 1] $skew_budget_ps [expr {$skew <= $skew_budget_ps ? "within" : "OVER"}]]
} else {
  puts $handle "insertion and skew: no register clock pin has an arrival"
}
puts $handle [format "worst setup slack    %6.1f ps, total negative %.1f ps, propagated clocks" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $handle [string trim $latency_text]
puts $handle [string trim $skew_text]
close $handle
