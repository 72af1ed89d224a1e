source [file join [file dirname [info script]] .. flow settings.tcl]

# Each mode and corner is timed in a session of its own, as sign-off does. Setup is
# judged at SS, hold at FF, and TT shows both.
# SDC_DIR may name another release's constraints
set sdc_dir [expr {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne "" ? $::env(SDC_DIR) : "constraints"}]
set path_modes [list PLAYBACK $sdc_dir/playback.sdc REALTIME $sdc_dir/realtime.sdc SHIFT $sdc_dir/shift.sdc]
set path_checks {max SS max TT min TT min FF}
set path_classes {
  reg_reg   {register to register}
  in_reg    {input to register}
  reg_out   {register to output}
  to_macro  {into a macro}
  from_macro {out of a macro}
}
set class_count 5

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
  set check_file $::env(CHECK_DB)
  if {[file extension $check_file] eq ".odb"} {
    read_db $check_file
  } else {
    read_def $check_file
  }
  set block [ord::get_db_block]

  # Parasitics come before the constraints, whose port budgets count from the mean
  # clock arrival of the wired tree.
  if {[info exists ::env(PATHS_SPEF_DIR)] && $::env(PATHS_SPEF_DIR) ne ""} {
    set spef $::env(PATHS_SPEF_DIR)/$corner.spef
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
    read_spef $spef
  } else {
    extract_wires
  }
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  if {[info exists ::env(PATHS_TIMING_HOOK)] && $::env(PATHS_TIMING_HOOK) ne ""} {
    source $::env(PATHS_TIMING_HOOK)
  }

  # CLASSES
  # Classes go by the kind of start and end. A clock gating check on a gate of the clock
  # mux ends on no register, so it shows only among the worst of all.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_cells [$inst getName]]
    }
  }
  set registers {}
  foreach cell [all_registers] {
    if {$cell ni $macros} {
      lappend registers $cell
    }
  }
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set class_ends [list \
    reg_reg [list -from $registers -to $registers] \
    in_reg [list -from $inputs -to $registers] \
    reg_out [list -from $registers -to $outputs] \
    to_macro [list -to $macros] \
    from_macro [list -from $macros]]

  # REPORTS
  # Each section starts with a marker line, so that the parser sees a missing one.
  set check_format {-format full -fields {input_pins} -digits 2 -sort_by_slack}
  sta::redirect_file_begin $::env(PATHS_FILE)
  foreach {delay check_corner} $path_checks {
    if {$check_corner ne $corner} {
      continue
    }
    sta::report_line "SECTION $delay worst"
    report_checks -path_delay $delay -group_path_count 1 {*}$check_format
    foreach {class ends} $class_ends {
      sta::report_line "SECTION $delay $class"
      report_checks -path_delay $delay -group_path_count $class_count {*}$ends {*}$check_format
    }
  }
  sta::report_line "END"
  sta::redirect_file_end
  exit 0
}

# PARSER
# Reads one session's report into a dict of sections, each a list of paths sorted by
# slack. A path is {slack startpoint endpoint cells buffers wire_share}. Every line must
# be known, so that a changed report format stops the script rather than thin the table.
set buffer_patterns {BUF* HB*}
set number {-?[0-9]+\.[0-9]+}
set value_phrases {
  {clock \S+ \((rise|fall) edge\)} {clock network delay \((propagated|ideal)\)} {clock source latency}
  {input external delay} {output external delay} {clock uncertainty} {clock reconvergence pessimism}
  {library (setup|hold|recovery|removal) time} {clock gating (setup|hold) time} {max_delay} {min_delay}
  {time borrowed from endpoint} {time given to startpoint} {data arrival time} {data required time}
  {slack \((MET|VIOLATED)\)}
}
set borrow_phrases {
  {\S+ nominal pulse width} {clock latency difference} {library setup time} {max time borrow}
  {actual time borrow} {CRPR difference} {open edge clock latency} {time given to startpoint}
}

proc finish_path {path_var sections_var} {
  global buffer_patterns
  upvar $path_var path $sections_var sections
  if {![dict exists $path slack] || ![dict exists $path endpoint]} {
    error "path from [dict get $path startpoint] has no endpoint or slack"
  }
  set first_instance ""
  set previous ""
  set cells 0
  set buffers 0
  set cell_delay 0.0
  set wire_delay 0.0
  foreach pin_line [dict get $path pins] {
    lassign $pin_line delay pin cell
    set instance [expr {[string first / $pin] >= 0 ? [string range $pin 0 [string last / $pin]-1] : $pin}]
    if {$previous eq ""} {
      set first_instance $instance
      set cell_delay [expr {$cell_delay + $delay}]
    } elseif {$instance eq $previous} {
      set cell_delay [expr {$cell_delay + $delay}]
      if {$instance ne $first_instance} {
        set buffer 0
        foreach pattern $buffer_patterns {
          if {[string match $pattern $cell]} {
            set buffer 1
          }
        }
        incr [expr {$buffer ? "buffers" : "cells"}]
      }
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
    set previous $instance
  }
  if {$previous eq ""} {
    error "path from [dict get $path startpoint] has no data path"
  }
  set total [expr {$cell_delay + $wire_delay}]
  set share [expr {$total > 0 ? 100.0 * $wire_delay / $total : 0.0}]
  # The end pin shows which input of a register or macro the path ends on.
  dict lappend sections [dict get $path section] \
    [list [dict get $path slack] [dict get $path startpoint] [lindex [dict get $path pins] end 1] $cells $buffers $share]
  set path {}
}

proc parse_report {file} {
  global number value_phrases borrow_phrases
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set sections {}
  set section ""
  set path {}
  set part none
  set ended 0
  set line_number 0
  foreach line $lines {
    incr line_number
    set where "$file:$line_number"
    if {[regexp {^SECTION (max|min) (\S+)$} $line -> delay name]} {
      if {[dict size $path]} {
        finish_path path sections
      }
      set section "$delay $name"
      if {[dict exists $sections $section]} {
        error "$where: section $section twice"
      }
      dict set sections $section {}
      set part none
      continue
    }
    if {$line eq "END"} {
      if {[dict size $path]} {
        finish_path path sections
      }
      set ended 1
      continue
    }
    if {$section eq "" || $ended} {
      if {[string trim $line] eq ""} {
        continue
      }
      error "$where: line outside a section: $line"
    }
    if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^ *Delay +Time +Description$} $line]} {
      continue
    }
    if {$line eq "No paths found."} {
      dict set sections $section none
      continue
    }
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      if {[dict size $path]} {
        finish_path path sections
      }
      set path [dict create section $section startpoint $name pins {}]
      set part header
      continue
    }
    if {![dict size $path]} {
      error "$where: line outside a path: $line"
    }
    if {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path endpoint $name
      continue
    }
    if {[regexp {^ +\(.*\)$} $line] || [regexp {^Path Group: .+$} $line]} {
      continue
    }
    if {[regexp {^Path Type: (max|min)$} $line -> type]} {
      if {$type ne [lindex $section 0]} {
        error "$where: a $type path in section $section"
      }
      set part arrival
      continue
    }
    if {$line eq "Time Borrowing Information"} {
      set part borrow
      continue
    }
    if {$part eq "borrow"} {
      set known 0
      foreach phrase $borrow_phrases {
        if {[regexp "^${phrase} +$number\$" $line]} {
          set known 1
        }
      }
      if {!$known} {
        error "$where: unknown time borrowing line: $line"
      }
      continue
    }
    if {[regexp "^ *($number)? +($number) (\[v^\]) (\\S+) \\((\\S+)\\)\$" $line -> delay time edge pin cell]} {
      if {$part eq "arrival"} {
        if {$delay eq ""} {
          error "$where: data path pin without a delay: $line"
        }
        dict lappend path pins [list $delay $pin $cell]
      }
      continue
    }
    if {[regexp "^ *($number)? +($number) +(?:\[v^\] )?(.+)\$" $line -> delay time text]} {
      set known 0
      foreach phrase $value_phrases {
        if {[regexp "^${phrase}\$" $text]} {
          set known 1
        }
      }
      if {!$known} {
        error "$where: unknown line: $line"
      }
      if {$text eq "data arrival time" && $part eq "arrival"} {
        set part required
      } elseif {[regexp {^slack } $text]} {
        if {$part ne "required"} {
          error "$where: slack before the data arrival time"
        }
        dict set path slack $time
        set part done
      } elseif {$part eq "arrival" && [regexp {^clock network delay|^input external delay|^time given} $text]} {
        if {[llength [dict get $path pins]]} {
          error "$where: $text inside the data path"
        }
      }
      continue
    }
    error "$where: unknown line: $line"
  }
  if {!$ended} {
    error "$file: no END line, the report is cut short"
  }
  return $sections
}

# SESSIONS
# PATHS_REREAD=1 parses the session reports of the last run again, without timing.
set spef_dir [expr {[info exists ::env(PATHS_SPEF_DIR)] ? $::env(PATHS_SPEF_DIR) : ""}]
set reread [expr {[info exists ::env(PATHS_REREAD)] && $::env(PATHS_REREAD) eq "1"}]
set table_file $run_dir/worst_paths.rst
file delete -force $table_file
set corners {}
foreach {delay corner} $path_checks {
  if {$corner ni $corners} {
    lappend corners $corner
  }
}
set results {}
set failures {}
foreach {mode sdc} $path_modes {
  foreach corner $corners {
    set paths_file $run_dir/worst_paths_${mode}_$corner.txt
    set status 0
    if {!$reread} {
      file delete -force $paths_file
      set ::env(PATHS_CORNER) $corner
      set ::env(PATHS_SDC) $sdc
      set ::env(PATHS_FILE) $paths_file
      set status [catch {exec [info nameofexecutable] -exit -no_splash -threads $::env(THREADS) [info script] \
        > $run_dir/worst_paths_${mode}_$corner.log 2>@1}]
    }
    if {$status || ![file exists $paths_file]} {
      lappend failures "$mode $corner: no report (session status $status, see worst_paths_${mode}_$corner.log)"
      continue
    }
    if {[catch {parse_report $paths_file} sections]} {
      lappend failures "$mode $corner: $sections"
      continue
    }
    foreach {delay check_corner} $path_checks {
      if {$check_corner ne $corner} {
        continue
      }
      foreach name [concat worst [dict keys $path_classes]] {
        set section "$delay $name"
        if {![dict exists $sections $section]} {
          lappend failures "$mode $corner: no section $section in [file tail $paths_file]"
          continue
        }
        set paths [dict get $sections $section]
        if {$paths eq ""} {
          lappend failures "$mode $corner: section $section holds neither paths nor 'No paths found.'"
          continue
        }
        if {$paths eq "none"} {
          set paths {}
        }
        set paths [lsort -real -index 0 $paths]
        set count [expr {$name eq "worst" ? 1 : $class_count}]
        dict set results $mode $delay $corner $name [lrange $paths 0 $count-1]
      }
    }
  }
}
if {!$reread} {
  unset ::env(PATHS_CORNER) ::env(PATHS_SDC) ::env(PATHS_FILE)
}

# TABLE
proc literal {name} {
  return "``$name``"
}

if {![llength $failures]} {
  set check_names {max setup min hold}
  set handle [open $table_file w]
  puts $handle ".. Written by scripts/worst_paths.tcl from [file tail $::env(CHECK_DB)], [expr {$spef_dir eq "" ? "with the router's extraction" : "with the parasitics in $spef_dir"}]."
  puts $handle ""
  puts $handle ".. list-table:: Worst slack of each mode (ps)"
  puts $handle "   :header-rows: 1"
  puts $handle ""
  puts $handle "   * - Mode"
  foreach {delay corner} $path_checks {
    puts $handle "     - [string totitle [dict get $check_names $delay]] at $corner"
  }
  foreach {mode sdc} $path_modes {
    puts $handle "   * - $mode"
    foreach {delay corner} $path_checks {
      set worst [dict get $results $mode $delay $corner worst]
      puts $handle "     - [expr {[llength $worst] ? [format %.1f [lindex $worst 0 0]] : "--"}]"
    }
  }
  puts $handle ""
  puts $handle "In the tables below, Cells counts the logic cells of a data path without the launching"
  puts $handle "register, and Buffers its buffers and delay cells. Wire is the share of wire delay in the"
  puts $handle "data path delay, from the launching clock pin or input port to the end pin."
  foreach {mode sdc} $path_modes {
    foreach {delay corner} $path_checks {
      puts $handle ""
      puts $handle ".. list-table:: $mode, [dict get $check_names $delay] at $corner"
      puts $handle "   :header-rows: 1"
      puts $handle ""
      puts $handle "   * - Paths"
      puts $handle "     - Startpoint"
      puts $handle "     - Endpoint"
      puts $handle "     - Slack (ps)"
      puts $handle "     - Cells"
      puts $handle "     - Buffers"
      puts $handle "     - Wire (%)"
      foreach name [concat worst [dict keys $path_classes]] {
        set label [expr {$name eq "worst" ? "worst of all" : [dict get $path_classes $name]}]
        set paths [dict get $results $mode $delay $corner $name]
        if {![llength $paths]} {
          puts $handle "   * - $label"
          puts $handle "     - none constrained"
          puts $handle "     -"
          puts $handle "     -"
          puts $handle "     -"
          puts $handle "     -"
          puts $handle "     -"
          continue
        }
        foreach path $paths {
          lassign $path slack startpoint endpoint cells buffers share
          puts $handle [string trimright "   * - $label"]
          puts $handle "     - [literal $startpoint]"
          puts $handle "     - [literal $endpoint]"
          puts $handle "     - [format %.1f $slack]"
          puts $handle "     - $cells"
          puts $handle "     - $buffers"
          puts $handle "     - [format %.1f $share]"
          set label ""
        }
      }
    }
  }
  close $handle
}

# REPORT
set handle [open $::env(CHECK_REPORT) w]
puts $handle "worst paths of $::env(CHECK_DB), [expr {$spef_dir eq "" ? "extracted" : "parasitics from $spef_dir"}], in ps"
puts $handle [format "%-9s %-5s %-3s %8s  %s" mode check cor slack "startpoint -> endpoint"]
if {[dict size $results]} {
  foreach {mode sdc} $path_modes {
    foreach {delay corner} $path_checks {
      if {![dict exists $results $mode $delay $corner worst]} {
        continue
      }
      set worst [dict get $results $mode $delay $corner worst]
      if {[llength $worst]} {
        lassign [lindex $worst 0] slack startpoint endpoint
        puts $handle [format "%-9s %-5s %-3s %8.1f  %s -> %s" $mode [dict get {max setup min hold} $delay] $corner $slack $startpoint $endpoint]
      }
    }
  }
}
foreach failure $failures {
  puts $handle "FAIL $failure"
}
puts $handle [expr {[llength $failures] ? "[llength $failures] failed, no table written" : "table $table_file"}]
close $handle
if {[llength $failures]} {
  exit 1
}
