# deliberate test bug: the routed net of lag_valid gets a 5 um run on M8, above the signal
# layers and among the supply straps.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set net [$block findNet lag_valid]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "no routed net lag_valid"
}
set layer [[ord::get_db_tech] findLayer M8]
set box [[$net getWire] getBBox]
set x [$box xMin]
set y [[$block findTrackGrid $layer] getGridY]
set y [lindex $y [expr {[llength $y] / 2}]]

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [ord::microns_to_dbu 5.0]}] $y
$encoder end
puts "fault: lag_valid runs on M8 from x [ord::dbu_to_microns $x] at y [ord::dbu_to_microns $y]"
write_db $::env(FAULT_DB)
