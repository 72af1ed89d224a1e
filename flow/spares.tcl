# SPARE CELLS
# Sourced by place_detail.tcl after global placement, before repair and legalization.
# Gates and ties are dont_touch so that repair leaves them alone. The flops are not,
# because the clock tree builder must move their clock pins onto the tree (ODB-0370).
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_flop_cell DFFHQNx1_ASAP7_75t_R
set spare_gates {
  nand2 NAND2x1_ASAP7_75t_R 4
  nor2 NOR2x1_ASAP7_75t_R 4
  inv INVx2_ASAP7_75t_R 4
  buf BUFx2_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 2
  oai22 OAI22x1_ASAP7_75t_R 2
  xor2 XOR2x1_ASAP7_75t_R 2
}
set spare_flops 2

# Cluster centers as fractions of the core, one in each quadrant and one in the
# center south of the histories
set spare_clusters {
  xw 0.15 0.75
  xe 0.85 0.75
  yw 0.15 0.25
  ye 0.85 0.25
  center 0.50 0.20
}

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_core [$spare_block getCoreArea]
set spare_clock_pin [get_property [get_clocks $clock_root_net] sources]
set spare_clock [$spare_block findNet [get_full_name [get_nets -of_objects $spare_clock_pin]]]

proc spare_master {name} {
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  return $master
}

proc spare_instance {master_name name x y} {
  set inst [odb::dbInst_create $::spare_block [spare_master $master_name] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Two low ties a cluster, so that each drives about 20 pins
proc spare_tie {cluster x y} {
  set ties {}
  foreach half {0 1} {
    set tie [spare_instance $::spare_tie_cell spare_${cluster}_tielo_$half $x $y]
    set net [odb::dbNet_create $::spare_block spare_${cluster}_low_$half]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    lappend ties $net
  }
  return $ties
}

set spare_count 0
foreach {cluster fx fy} $spare_clusters {
  set x0 [expr {[ord::dbu_to_microns [$spare_core xMin]] + $fx * [ord::dbu_to_microns [$spare_core dx]]}]
  set y0 [expr {[ord::dbu_to_microns [$spare_core yMin]] + $fy * [ord::dbu_to_microns [$spare_core dy]]}]
  set ties [spare_tie $cluster $x0 $y0]
  set slot 0
  set cells {}
  foreach {kind master count} $spare_gates {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells $kind $master 1
    }
  }
  for {set i 0} {$i < $spare_flops} {incr i} {
    lappend cells dff $spare_flop_cell 0
  }

  # Cells start two rows apart around the center, and legalization packs them
  set counters [dict create]
  foreach {kind master dont_touch} $cells {
    set index [expr {[dict exists $counters $kind] ? [dict get $counters $kind] : 0}]
    dict set counters $kind [expr {$index + 1}]
    set x [expr {$x0 + (($slot % 10) - 5) * 1.5}]
    set y [expr {$y0 + (($slot / 10) - 1) * 2 * $row_height}]
    set inst [spare_instance $master spare_${cluster}_${kind}_$index $x $y]
    set tie [lindex $ties [expr {$slot % 2}]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $spare_clock
      } else {
        $iterm connect $tie
      }
    }
    $inst setDoNotTouch $dont_touch
    incr slot
    incr spare_count
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
}
puts "spare cells: $spare_count in [expr {[llength $spare_clusters] / 3}] clusters"
