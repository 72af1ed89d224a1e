source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(IN_DB)
set block [ord::get_db_block]

# MUX OUTPUT
set mux [$block findInst u_clock_mux.u_combine.u_cell]
if {$mux eq "NULL"} {
  error "no clock mux output cell u_clock_mux.u_combine.u_cell"
}
set mux_x [ord::dbu_to_microns [[$mux getBBox] xCenter]]
set mux_y [ord::dbu_to_microns [[$mux getBBox] yCenter]]

# FARTHEST REGISTER OF EACH QUADRANT
# The register furthest from the mux has the longest branch of the tree, so its clock
# pin shows the most change of the pulse widths on the way.
set leaves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {quadrant spec} $quadrants {
    if {![string match [lindex $spec 0] $name]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![is_register_clock $clock] || [$clock getNet] eq "NULL"} {
      continue
    }
    set x [ord::dbu_to_microns [[$inst getBBox] xCenter]]
    set y [ord::dbu_to_microns [[$inst getBBox] yCenter]]
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {![dict exists $leaves $quadrant] || $distance > [lindex [dict get $leaves $quadrant] 0]} {
      dict set leaves $quadrant [list $distance $name $x $y [[$clock getNet] getName]]
    }
  }
}

# BENCH INCLUDE
set handle [open $::env(OUT_LEAVES) w]
puts $handle "// Written by scripts/clock_leaves.tcl (make switch_sdf) from [file tail $::env(IN_DB)]."
puts $handle [format "`define CLOCK_MUX_CELL \\%s " [$mux getName]]
foreach {quadrant spec} $quadrants {
  if {![dict exists $leaves $quadrant]} {
    close $handle
    file delete $::env(OUT_LEAVES)
    error "no register clock pin in quadrant $quadrant"
  }
  lassign [dict get $leaves $quadrant] distance name x y net
  # The database escapes the brackets of a flat name, which Verilog takes as they are.
  set name [string map {\\ ""} $name]
  puts $handle [format "// %s: %.1f um from the mux at (%.1f, %.1f), net %s" $quadrant $distance $x $y $net]
  puts $handle [format "`define LEAF_%s \\%s " [string toupper $quadrant] $name]
  puts [format "leaf %s %s at (%.1f, %.1f) um, %.1f um from the mux" $quadrant $name $x $y $distance]
}
close $handle
