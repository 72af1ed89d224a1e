# deliberate test bug: smp_data[20] is moved by two tracks along the north edge, off its
# place in the pin plan.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set pin [$block findBTerm {smp_data[20]}]
if {$pin eq "NULL"} {
  error "no pin smp_data[20]"
}
set box [$pin getBBox]
set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] + 0.096}]
set y [ord::dbu_to_microns [[$block getDieArea] yMax]]
place_pin -pin_name {smp_data[20]} -layer M5 -location [list $x $y] -pin_size {0.024 0.240} -force_to_die_boundary
puts "fault: smp_data\[20\] moved to x $x"
write_db $::env(FAULT_DB)
