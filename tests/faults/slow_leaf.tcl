# deliberate test bug: the clk_core leaf buffer with the most register clock pins becomes a
# delay cell, so its registers are clocked late and the skew limit is broken.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set chosen ""
set most 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > $most} {
    set most $registers
    set chosen $inst
  }
}
if {$chosen eq ""} {
  error "no clock buffer found"
}
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$delay_cell eq "NULL"} {
  error "no delay cell HB4xp67_ASAP7_75t_R"
}
$chosen swapMaster $delay_cell
puts "fault: [$chosen getName] with $most register clock pins is now [$delay_cell getName]"
write_db $::env(FAULT_DB)
