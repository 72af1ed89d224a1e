# Slack of the paths that the revision 2 ECO changes, before and after, in every mode and
# corner. With PATHS_CORNER set, one session times one layout in one mode at one corner,
# as sign-off does, and writes PATHS_FILE. Without it, the script reads the sessions'
# files and writes the table CHECK_REPORT.
source [file join [file dirname [info script]] .. flow settings.tcl]

# The change's endpoints, and the register port's registers as a group
set eco_endpoints {
  {u_reg_file.reg_rdata[8]$_DFFE_PP_/D}  {reg_rdata[8], ID revision bit 0}
  {u_reg_file.reg_rdata[9]$_DFFE_PP_/D}  {reg_rdata[9], ID revision bit 1}
  {u_reg_file.commit_error$_DFFE_PP_/D}  {COMMIT_ERROR}
}
set eco_group u_reg_file.*
set path_modes {PLAYBACK REALTIME SHIFT}
set path_corners {SS FF}

proc ps {value} {
  if {$value eq "" || abs($value) > 1e29} {
    return "--"
  }
  return [format "%.1f" $value]
}

# ONE SESSION
if {[info exists ::env(PATHS_CORNER)]} {
  set corner $::env(PATHS_CORNER)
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
  read_db $::env(CHECK_DB)
  extract_wires
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  if {[info exists ::env(PATHS_TIMING_HOOK)] && $::env(PATHS_TIMING_HOOK) ne ""} {
    source $::env(PATHS_TIMING_HOOK)
  }

  set handle [open $::env(PATHS_FILE) w]
  foreach {pin_name label} $eco_endpoints {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "no pin $pin_name"
    }
    puts $handle [list endpoint $pin_name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  set setup ""
  set hold ""
  set cells [get_cells -quiet $eco_group]
  foreach cell [all_registers -cells] {
    if {[lsearch -exact $cells $cell] < 0} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set max [get_property $pin slack_max]
      set min [get_property $pin slack_min]
      if {$setup eq "" || $max < $setup} {
        set setup $max
      }
      if {$hold eq "" || $min < $hold} {
        set hold $min
      }
    }
  }
  if {$setup eq ""} {
    error "no register matches $eco_group"
  }
  puts $handle [list group $eco_group $setup $hold]
  # The timer gives the worst slack of the layout in seconds
  puts $handle [list design all [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
  close $handle
  exit 0
}

# TABLE
proc read_session {file} {
  if {![file exists $file]} {
    error "no session file $file"
  }
  set handle [open $file]
  set rows [dict create]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 4 || [lindex $line 0] ni {endpoint group design}} {
      error "$file: unknown line: $line"
    }
    dict set rows [lindex $line 1] [lrange $line 2 3]
  }
  close $handle
  return $rows
}

set rows {}
set worse 0
foreach mode $path_modes {
  foreach corner $path_corners {
    set before [read_session $::env(PATHS_DIR)/before_${mode}_${corner}.txt]
    set after [read_session $::env(PATHS_DIR)/after_${mode}_${corner}.txt]
    set names [concat [dict keys [dict create {*}$eco_endpoints]] [list $eco_group all]]
    foreach name $names {
      foreach side {before after} {
        if {![dict exists [set $side] $name]} {
          error "$side $mode $corner has no line for $name"
        }
      }
      lassign [dict get $before $name] setup_before hold_before
      lassign [dict get $after $name] setup_after hold_after
      set label [expr {[dict exists $eco_endpoints $name] ? [dict get $eco_endpoints $name] :
                       ($name eq "all" ? "whole layout" : "register port ($name)")}]
      lappend rows [list $mode $corner $label [ps $setup_before] [ps $setup_after] [ps $hold_before] [ps $hold_after]]
      foreach value [list $setup_after $hold_after] {
        if {$value ne "" && $value < 0} {
          incr worse
        }
      }
    }
  }
}

set handle [open $::env(CHECK_REPORT) w]
puts $handle "Changed paths, slack in ps before (release 1.0) and after (revision 2), extracted"
puts $handle [format "%-9s %-3s %-36s %9s %9s %9s %9s" mode cor path "setup 1.0" "setup r2" "hold 1.0" "hold r2"]
foreach row $rows {
  puts $handle [format "%-9s %-3s %-36s %9s %9s %9s %9s" {*}$row]
}
puts $handle [expr {$worse ? "FAIL $worse negative slacks after the ECO" : "PASS no negative slack after the ECO"}]
close $handle
exit [expr {$worse ? 1 : 0}]
