# deliberate test bug: every standard cell that has an SLVT twin is swapped to it, far
# over the SLVT share that the specification allows. Cells under dont_touch, the spares,
# keep their master.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "fault: $swapped cells swapped to SLVT"
write_db $::env(FAULT_DB)
