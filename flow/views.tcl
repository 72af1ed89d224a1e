source [file join [file dirname [info script]] settings.tcl]

# Each text view starts with a line that names the script and target that wrote it, in
# place of the writer's own stamp.
proc restamp {path stamp} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  if {[string match "*generated-by:*" [lindex $lines 0]]} {
    set lines [lreplace $lines 0 0 $stamp]
  } else {
    set lines [linsert $lines 0 $stamp]
  }
  set handle [open $path w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}

proc read_layout {} {
  global tech_lef cell_lefs macro_lefs
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $::env(IN_DB)
}

# ABSTRACT
# Every routing layer up to the top signal layer is blocked over the whole die. M8 and M9
# carry only the supply straps, which the abstract gives as the VDD and VSS pins.
if {[info exists ::env(VIEW_LEF)]} {
  read_layout
  set lef_file $::env(VIEW_LEF)
  write_abstract_lef -bloat_occupied_layers $lef_file.full

  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set blocked {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      lappend blocked [$layer getName]
    }
  }
  set die [[ord::get_db_block] getDieArea]
  set die_rect [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    ord::dbu_to_microns $value
  }]]

  # The written obstructions are replaced as a whole.
  set handle [open $lef_file.full]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set in_obstruction 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
      continue
    }
    if {$in_obstruction} {
      if {[string trim $line] eq "END"} {
        set in_obstruction 0
      }
      continue
    }
    if {[string trim $line] eq "END $design"} {
      lappend kept "  OBS"
      foreach layer $blocked {
        lappend kept "    LAYER $layer ;" "     RECT  $die_rect ;"
      }
      lappend kept "  END"
    }
    lappend kept $line
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file delete $lef_file.full
  restamp $lef_file "# $design abstract, written by flow/views.tcl (make views)"
  exit 0
}

# PARASITICS
# ASAP7's extraction rules hold one model, so every corner gets the same parasitics.
if {[info exists ::env(VIEW_SPEF)]} {
  read_layout
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(VIEW_SPEF)
  exit 0
}

# LIBRARIES OF THE CORNER
# One corner per session, since with several loaded every timing model takes the slow
# clock-to-output. The register files have a typical view only, which serves every corner.
set corner $::env(VIEW_CORNER)
set corner_libs [dict create SS $::env(SLOW_LIBS) FF $::env(FAST_LIBS) \
  TT [string map {_SS_ _TT_} $::env(SLOW_LIBS)]]
if {![dict exists $corner_libs $corner]} {
  error "no corner $corner, only [dict keys $corner_libs]"
}
foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)] {
  if {![file exists $lib]} {
    error "no $corner library $lib"
  }
  read_liberty $lib
}
read_layout

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, which the constraints find
# only once the wires have values, so they are read again after the parasitics.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(VIEW_PARASITICS)
read_sdc $::env(SDC_FILE)

# TIMING MODEL AND CONSTRAINTS
# The model's checks hold the derates of the constraints, and its clock-to-output arcs
# do not, so a chip times it with the same global derates.
set name [string tolower ${mode}_$corner]
if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name ${design}_$name -cell_name $design $::env(VIEW_LIB)
  restamp $::env(VIEW_LIB) "/* $design timing model, $mode at $corner, written by flow/views.tcl (make views) */"
}
if {[info exists ::env(VIEW_SDC)]} {
  write_sdc $::env(VIEW_SDC)
  restamp $::env(VIEW_SDC) "# $design constraints of $mode, resolved at $corner on the final layout by flow/views.tcl (make views)"
}
