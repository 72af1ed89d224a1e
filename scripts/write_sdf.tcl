source [file join [file dirname [info script]] .. flow settings.tcl]

# A session loads one corner, since the timer mixes corners in a generated clock's latency
# when several are loaded.
set corner [string toupper $::env(SDF_CORNER)]
switch $corner {
  SS { set corner_libs $::env(SLOW_LIBS) }
  FF { set corner_libs $::env(FAST_LIBS) }
  default { error "no libraries for corner $corner" }
}

# LAYOUT
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(IN_DB)

# TIMING
# Clocks are propagated, so that the tree's cells see their real input slews. The
# simulation wants the library's delays, without the derates of on-chip variation.
set ::clock_tree_built 1
read_timing
unset_timing_derate
extract_wires

# DELAYS
# The timer leaves out the set and reset arcs and those from constant pins, which would
# then hold no delay in the simulation.
write_sdf -divider . -digits 3 -compute_unused_arcs $::env(OUT_SDF)
set handle [open $::env(OUT_SDF)]
set text [read $handle]
close $handle
set cells [regexp -all {\(CELL\s} $text]
set interconnects [regexp -all {\(INTERCONNECT\s} $text]
puts "sdf: $corner, $cells cells, $interconnects interconnects, [file tail $::env(OUT_SDF)]"
if {$cells == 0 || $interconnects == 0} {
  error "the delay file holds no cell or no wire delays"
}
