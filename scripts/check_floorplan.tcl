source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow outline.tcl]

# LOAD
set check_file $::env(CHECK_DB)
if {[file extension $check_file] eq ".odb"} {
  read_db $check_file
} else {
  read_libraries
  read_def $check_file
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

set results {}
proc result {item pass detail} {
  lappend ::results [list $item [expr {$pass ? "PASS" : "FAIL"}] $detail]
}

proc skip {item reason} {
  lappend ::results [list $item SKIP $reason]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc grow {box dx dy} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# A layout is taken as routed once any signal net has a wire.
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
set routed [expr {$wired_nets > 0}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# UTILIZATION
# The outline is set for 54% at the start, from the synthesized cells, taps and macros.
# Scan flops and repair then add area, so the placed figure is held only below 65%.
# The clock tree and hold buffers come later, and no bound was set for the routed figure,
# so a routed layout only reports it.
set used 0.0
set taps 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[string match "TAPCELL*" [$master getName]]} {
    set taps [expr {$taps + $area}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$routed} {
  skip utilization_placed [format "%.1f %% of %.0f um2 core after routing, the 65 %% bound is for placement only" \
    $utilization $core_area]
} else {
  result utilization_placed [expr {$utilization <= 65.0}] \
    [format "%.1f %% of %.0f um2 core (at most 65 %%)" $utilization $core_area]
}

# The starting figure counts synthesized cells and taps in the core, which routing keeps,
# so it is judged on a routed layout too.
set synth_area ""
if {[info exists ::env(SYNTH_RESULTS)] && [file readable $::env(SYNTH_RESULTS)]} {
  set handle [open $::env(SYNTH_RESULTS)]
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "area"} {
      set synth_area [lindex $line 1]
    }
  }
  close $handle
}
if {$synth_area eq ""} {
  result utilization_start 0 "no synthesized area (SYNTH_RESULTS unset, unreadable or without an area line)"
} else {
  set start [expr {100.0 * ($synth_area + $taps) / $core_area}]
  result utilization_start [expr {abs($start - 54.0) <= 1.0}] \
    [format "%.1f %% from %.0f um2 synthesized and %.0f um2 of taps (54 +- 1 %%)" $start $synth_area $taps]
}

# MACROS
set names {}
foreach name [concat $history_names $bank_names] {
  set master [expr {[string match u_hist_* $name] ? $history_master : $bank_master}]
  if {[catch {find_macro $master $name} inst]} {
    result "macro $name" 0 $inst
    continue
  }
  dict set names $name $inst
}
result "macro count" [expr {[llength $macros] == 7}] "[llength $macros] macros, 7 expected"

foreach inst $macros {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set orient [$inst getOrient]
  result "orientation $name" [expr {$orient in {R0 MY}}] $orient
  result "inside core $name" [expr {$x0 >= $core_x0 - 1e-6 && $y0 >= $core_y0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y1 <= $core_y1 + 1e-6}] \
    [format "%.3f %.3f %.3f %.3f" {*}$box]
  set overlaps {}
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap $box [box_um [$other getBBox]]]} {
      lappend overlaps [$other getName]
    }
  }
  result "no overlap $name" [expr {[llength $overlaps] == 0}] [expr {[llength $overlaps] ? "overlaps $overlaps" : "clear"}]

  # Keep-out: no standard cell inside the macro's halo, and a placement blockage over it.
  set halo [grow $box $macro_halo_x $macro_halo_y]
  set intruders 0
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[boxes_overlap $halo [box_um [$cell getBBox]]]} {
      incr intruders
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set blockage_box [box_um [$blockage getBBox]]
    lassign $blockage_box bx0 by0 bx1 by1
    lassign $halo hx0 hy0 hx1 hy1
    if {$bx0 <= $hx0 + 1e-6 && $by0 <= $hy0 + 1e-6 && $bx1 >= $hx1 - 1e-6 && $by1 >= $hy1 - 1e-6} {
      set blocked 1
    }
  }
  result "keep-out $name" [expr {$intruders == 0 && $blocked}] \
    [format "%d cells within %.2f x %.2f um, blockage %s" $intruders $macro_halo_x $macro_halo_y [expr {$blocked ? "present" : "missing"}]]
}

# PIN PLAN
# Every signal pin stands on its planned edge and layer, within the tolerance of its place.
proc pin_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      if {abs($y1 - $die_y1) < 1e-3} { lappend edges north } \
      elseif {abs($y0 - $die_y0) < 1e-3} { lappend edges south } \
      elseif {abs($x0 - $die_x0) < 1e-3} { lappend edges west } \
      elseif {abs($x1 - $die_x1) < 1e-3} { lappend edges east } \
      else { lappend edges inside }
    }
  }
  return [lsort -unique $edges]
}

set edge_of [dict create]
set off_plan {}
set unplanned {}
if {[catch {pin_plan_places} places]} {
  result "pin plan" 0 "no plan: $places"
  set places {}
}
foreach place $places {
  lassign $place name group edge layer x y
  dict set edge_of $name $edge
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend off_plan "$name missing"
    continue
  }
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend off_plan "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  lassign [box_um $box] x0 y0 x1 y1
  set actual_layer [[$box getTechLayer] getName]
  set actual_edge [pin_edge $bterm]
  set actual_x [expr {($x0 + $x1) / 2.0}]
  set actual_y [expr {($y0 + $y1) / 2.0}]
  set offset [expr {$edge eq "west" ? $actual_y - $y : $actual_x - $x}]
  if {$actual_layer ne $layer || $actual_edge ne $edge || abs($offset) > $pin_tolerance} {
    lappend off_plan [format "%s %s %s (%.3f %.3f) for %s %s (%.3f %.3f)" $name $actual_layer \
      [join $actual_edge ,] $actual_x $actual_y $layer $edge $x $y]
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $edge_of [$bterm getName]]} {
    lappend unplanned [$bterm getName]
  }
}
if {[llength $places]} {
  set detail [format "%d planned pins, %d not in the plan %s, %d off their place by more than %.3f um: %s" \
    [llength $places] [llength $unplanned] [lrange $unplanned 0 9] [llength $off_plan] $pin_tolerance [join [lrange $off_plan 0 4] {; }]]
  regsub -all { ,} [string trimright $detail " :"] , detail
  result "pin plan" [expr {[llength $off_plan] == 0 && [llength $unplanned] == 0}] $detail
}

set off_center {}
set die_center [expr {($die_x0 + $die_x1) / 2.0}]
foreach place $places {
  lassign $place name group edge layer x y
  if {$edge in {north south} && abs($x - $die_center) > 40.0} {
    lappend off_center $name
  }
}
result "pins at center" [expr {[llength $off_center] == 0}] \
  [string trimright "north and south pins more than 40 um off center: [llength $off_center] [lrange $off_center 0 9]"]

# ROUTING LAYERS
# Signal wires, vias and pins stay on M1 to M7. Each wire is decoded shape by shape, and a
# via counts on its upper layer.
proc layer_level {layer} {
  return [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
}

set max_level [$block getMaxRoutingLayer]
set max_name [expr {$max_level > 0 ? [[$tech findRoutingLayer $max_level] getName] : "unset"}]
set high [dict create]
set unrouted {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  } else {
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set level [layer_level [$decoder getLayer]]
      if {$step == $odb::dbWireDecoder_TECH_VIA} {
        set level [expr {max($level, [layer_level [[$decoder getTechVia] getTopLayer]])}]
      } elseif {$step == $odb::dbWireDecoder_VIA} {
        set level [expr {max($level, [layer_level [[$decoder getVia] getTopLayer]])}]
      }
      if {$level > 7} {
        dict set high [$net getName] wire
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set level [layer_level [$via getTopLayer]]
      } else {
        set level [layer_level [$shape getTechLayer]]
      }
      if {$level > 7} {
        dict set high [$net getName] "special wire"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[layer_level [$box getTechLayer]] > 7} {
        dict set high [$bterm getName] pin
      }
    }
  }
}
set examples {}
dict for {name kind} $high {
  if {[llength $examples] < 5} {
    lappend examples "$name ($kind)"
  }
}
set detail [format "max routing layer %s (M7 expected), signal wires or pins above M7: %d" $max_name [dict size $high]]
if {[dict size $high]} {
  append detail ", [join $examples {, }]"
}
result "routing layers" [expr {$max_name eq "M7" && [dict size $high] == 0}] $detail

# A run that expects a routed layout fails on one without wires, which would otherwise
# pass as a placed one.
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1" && !$routed} {
  result "routed nets" 0 "no signal net has a wire, and a routed layout was expected"
} elseif {$routed} {
  result "routed nets" [expr {[llength $unrouted] == 0}] \
    [string trimright "[llength $unrouted] nets of two or more pins without a wire [lrange $unrouted 0 4]"]
} else {
  skip "routed nets" "no signal net has a wire before routing"
}

# SUPPLY STRAPS
# The M8 and M9 straps of each supply net have the width and pitch of the grid script and
# cross the whole core. The plan is read from that script, so a changed grid moves both.
set grid_script [file join [file dirname [info script]] .. flow grid.tcl]
set strap_plan [dict create]
if {[file readable $grid_script]} {
  set handle [open $grid_script]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*add_pdn_stripe\s+-grid\s+top\s+-layer\s+(M8|M9)\s} $line -> layer]} {
      set options [dict create]
      foreach {option value} [lrange $line 1 end] {
        dict set options $option $value
      }
      if {[dict exists $options -width] && [dict exists $options -pitch] && [dict exists $options -spacing]} {
        dict set strap_plan $layer [list [dict get $options -width] [dict get $options -spacing] [dict get $options -pitch]]
      }
    }
  }
  close $handle
}

foreach layer_name {M8 M9} {
  if {![dict exists $strap_plan $layer_name]} {
    result "supply straps $layer_name" 0 "no -width, -spacing and -pitch for $layer_name in the grid script"
    continue
  }
  lassign [dict get $strap_plan $layer_name] width spacing pitch
  set horizontal [expr {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
  lassign [expr {$horizontal ? [list $core_y0 $core_y1 $core_x0 $core_x1] : [list $core_x0 $core_x1 $core_y0 $core_y1]}] \
    across_start across_end along_start along_end
  set problems {}
  set counts {}
  set centers [dict create]
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set positions {}
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
            continue
          }
          lassign [box_um $shape] x0 y0 x1 y1
          lassign [expr {$horizontal ? [list $y0 $y1 $x0 $x1] : [list $x0 $x1 $y0 $y1]}] low high start end
          if {abs(($high - $low) - $width) > 0.001} {
            lappend problems [format "%s strap %.3f um wide" $supply [expr {$high - $low}]]
          }
          if {$start > $along_start + 0.01 || $end < $along_end - 0.01} {
            lappend problems [format "%s strap at %.3f spans %.3f to %.3f" $supply [expr {($low + $high) / 2.0}] $start $end]
          }
          lappend positions [expr {($low + $high) / 2.0}]
        }
      }
    }
    set positions [lsort -real $positions]
    lappend counts "$supply [llength $positions]"
    dict set centers $supply $positions
    if {[llength $positions] == 0} {
      lappend problems "$supply has none"
      continue
    }
    for {set i 1} {$i < [llength $positions]} {incr i} {
      set step [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
      if {abs($step - $pitch) > 0.001} {
        lappend problems [format "%s straps %.3f um apart at %.3f" $supply $step [lindex $positions $i]]
      }
    }
    if {[lindex $positions 0] - $across_start > $pitch || $across_end - [lindex $positions end] > $pitch} {
      lappend problems [format "%s straps %.3f to %.3f leave more than a pitch of the core" $supply \
        [lindex $positions 0] [lindex $positions end]]
    }
  }
  set vdd [dict get $centers VDD]
  set vss [dict get $centers VSS]
  if {[llength $vdd] && [llength $vss] && abs(abs([lindex $vss 0] - [lindex $vdd 0]) - ($width + $spacing)) > 0.001} {
    lappend problems [format "VSS %.3f um from VDD, %.3f planned" [expr {abs([lindex $vss 0] - [lindex $vdd 0])}] [expr {$width + $spacing}]]
  }
  set detail [format "%s, %.3f um wide at %.3f um pitch" [join $counts ", "] $width $pitch]
  if {[llength $problems]} {
    append detail ": [join [lrange $problems 0 4] {; }]"
  }
  result "supply straps $layer_name" [expr {[llength $problems] == 0}] $detail
}

# TAPS
# Every row segment needs a tap within 30 um of each of its sites.
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict lappend taps [format %.3f $y0] [expr {($x0 + $x1) / 2.0}]
  }
}
set bad_rows 0
set worst_gap 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set key [format %.3f $y0]
  set points {}
  if {[dict exists $taps $key]} {
    foreach x [dict get $taps $key] {
      if {$x >= $x0 - 1e-6 && $x <= $x1 + 1e-6} {
        lappend points $x
      }
    }
  }
  if {[llength $points] == 0} {
    incr bad_rows
    continue
  }
  set points [lsort -real $points]
  set gap [expr {max([lindex $points 0] - $x0, $x1 - [lindex $points end])}]
  for {set i 1} {$i < [llength $points]} {incr i} {
    set gap [expr {max($gap, ([lindex $points $i] - [lindex $points [expr {$i - 1}]]) / 2.0)}]
  }
  set worst_gap [expr {max($worst_gap, $gap)}]
  if {$gap > $tap_rule_distance} {
    incr bad_rows
  }
}
result "taps" [expr {$bad_rows == 0}] \
  [format "%d rows, %d beyond %d um of a tap, largest distance %.1f um" [llength [$block getRows]] $bad_rows $tap_rule_distance $worst_gap]

# SCAN CHAINS
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Repair may put buffers between a register and the next scan input, and a lockup latch
# may sit where a chain changes clock tree, so each hop looks through buffers and latches.
proc next_hop {start_net} {
  set nets [list $start_net]
  set seen [dict create]
  set scan_inputs {}
  set latches {}
  set port ""
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend scan_inputs $inst
      } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
        lappend latches $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets {*}[output_nets $inst]
      } else {
        # A gate that holds the scan output quiet outside shift ends the chain,
        # also behind the port's own buffer.
        foreach output [output_nets $inst] {
          set reached [scan_port_behind $output 3]
          if {$reached ne ""} {
            set port $reached
          }
        }
      }
    }
  }
  if {[llength $scan_inputs] == 1} {
    return [list flop [lindex $scan_inputs 0]]
  }
  if {[llength $scan_inputs] == 0 && [llength $latches] == 1} {
    return [list latch [lindex $latches 0]]
  }
  if {[llength $scan_inputs] == 0 && $port ne ""} {
    return [list port $port]
  }
  return [list broken "[llength $scan_inputs] scan inputs"]
}

proc scan_port_behind {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [output_nets $inst] {
        set reached [scan_port_behind $output [expr {$depth - 1}]]
        if {$reached ne ""} {
          return $reached
        }
      }
    }
  }
  return ""
}

proc trace_chain {start_net} {
  set net $start_net
  set flops 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_hop $net] kind target
    switch $kind {
      port {
        return [list $flops $target]
      }
      broken {
        return [list $flops ""]
      }
      default {
        if {$kind eq "flop"} {
          incr flops
        }
        set outputs [output_nets $target]
        if {[llength $outputs] != 1} {
          return [list $flops ""]
        }
        set net [lindex $outputs 0]
      }
    }
  }
  return [list $flops ""]
}

set lengths {}
set stitched 0
set broken {}
for {set i 0} {$i < 16} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$i\] missing"
    continue
  }
  lassign [trace_chain [$bterm getNet]] flops end
  if {$flops > 0} {
    incr stitched
  }
  if {$end eq ""} {
    lappend broken "scan_in\[$i\] ends after $flops flops"
  }
  lappend lengths $flops
}
if {$stitched == 0} {
  result "scan" 0 "scan: not stitched"
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set balanced [expr {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest}]
  result "scan" [expr {$stitched == 16 && [llength $broken] == 0 && $balanced}] \
    [string trimright "$stitched of 16 chains stitched, lengths $shortest to $longest, [join $broken {; }]" " ,"]
}

# MACRO SITES FOR EVERY LAGS
set history [[ord::get_db] findMaster $history_master]
set bank [[ord::get_db] findMaster $bank_master]
set history_size [list [um [$history getWidth]] [um [$history getHeight]]]
set bank_size [list [um [$bank getWidth]] [um [$bank getHeight]]]
foreach variant $allowed_lags {
  lassign [core_outline $variant] width height
  set box [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
  lassign $box bx0 by0 bx1 by1
  set sites {}
  set problems {}
  foreach {name x y orientation} [macro_sites $box $history_size $bank_size] {
    set size [expr {[string match u_hist_* $name] ? $history_size : $bank_size}]
    set site [list $x $y [expr {$x + [lindex $size 0]}] [expr {$y + [lindex $size 1]}]]
    lassign $site x0 y0 x1 y1
    if {$x0 < $bx0 - 1e-6 || $y0 < $by0 - 1e-6 || $x1 > $bx1 + 1e-6 || $y1 > $by1 + 1e-6} {
      lappend problems "$name outside core"
    }
    if {$orientation ni {R0 MY}} {
      lappend problems "$name $orientation"
    }
    foreach {other other_site} $sites {
      if {[boxes_overlap [grow $site $macro_halo_x 0] [grow $other_site $macro_halo_x 0]]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend sites $name $site
  }
  result "bank sites LAGS=$variant" [expr {[llength $problems] == 0}] \
    [format "core %.1f x %.1f um: %s" $width $height [expr {[llength $problems] ? [join $problems {, }] : "seven macros fit"}]]
}

# REPORT
# FLOORPLAN_OPEN names items that stand open in signoff/pending, separated by commas,
# since item names can hold spaces. Such an item reads OPEN while it fails, and fails
# once it passes or is not checked, so that its row is removed.
set open_items {}
if {[info exists ::env(FLOORPLAN_OPEN)]} {
  foreach item [split $::env(FLOORPLAN_OPEN) ,] {
    set item [string trim $item]
    if {$item ne ""} {
      lappend open_items $item
    }
  }
}
set open_seen {}
set counts [dict create PASS 0 FAIL 0 OPEN 0 SKIP 0]
set handle [open $::env(CHECK_REPORT) w]
puts $handle "floorplan check of $check_file"
puts $handle [format "%s layout, %d of %d signal nets wired" [expr {$routed ? "routed" : "placed"}] $wired_nets $signal_nets]
foreach entry $results {
  lassign $entry item verdict detail
  if {[lsearch -exact $open_items $item] >= 0} {
    lappend open_seen $item
    if {$verdict eq "FAIL"} {
      set verdict OPEN
    } else {
      set verdict FAIL
      set detail "$detail; listed as open but not failing"
    }
  }
  puts $handle [format "%-4s %-28s %s" $verdict $item $detail]
  dict incr counts $verdict
}
foreach item $open_items {
  if {[lsearch -exact $open_seen $item] < 0} {
    puts $handle [format "%-4s %-28s %s" FAIL $item "listed as open but not checked"]
    dict incr counts FAIL
  }
}
puts $handle [format "%d failed, %d open, %d passed, %d skipped" [dict get $counts FAIL] [dict get $counts OPEN] [dict get $counts PASS] [dict get $counts SKIP]]
close $handle
if {[dict get $counts FAIL] > 0} {
  exit 1
}
