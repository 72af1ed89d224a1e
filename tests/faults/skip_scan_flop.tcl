# deliberate test bug: one scan flip-flop in the middle of chain 0 is left out of the chain,
# since the next flip-flop's scan input is moved to the chain net ahead of it.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set chains [open $::env(FAULT_CHAINS)]
set names {}
while {[gets $chains line] >= 0} {
  if {[string match "chain 1 *" $line]} {
    break
  }
  if {[string match "  *" $line]} {
    lappend names [string map {\\ {}} [string trim $line]]
  }
}
close $chains
if {[llength $names] < 300} {
  error "chain 0 has [llength $names] flip-flops in $::env(FAULT_CHAINS)"
}
set skipped [$block findInst [lindex $names 200]]
set next [$block findInst [lindex $names 201]]
if {$skipped eq "NULL" || $next eq "NULL"} {
  error "chain 0 flip-flops 200 and 201 are not in the database"
}
set ahead [[$skipped findITerm SI] getNet]
set input [$next findITerm SI]
$input disconnect
$input connect $ahead
puts "fault: [$skipped getName] left out of chain 0"
write_db $::env(FAULT_DB)
