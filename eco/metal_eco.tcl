# Revision 2 as a metal-only ECO on release 1.0's routed layout.
# IN_DB is release 1.0's final database. The change is mapped by hand onto spare gates of
# one cluster: the gates below take the nets of release 1.0's netlist by name, and each name
# is checked against its driver first, so the script stops on any other start. No cell is
# added, removed, moved or resized: only the spares' pins and the wires of the nets they
# touch change.
source [file join [file dirname [info script]] .. flow settings.tcl]

load_corners
set block [ord::get_db_block]
set eco_report $::env(ECO_REPORT)

# START
# Each net that the change reads or rewires, with the cell and pin that drive it in
# release 1.0 and what it carries.
set rev2_start_nets {
  u_reg_file._085_ u_reg_file._297_ Y   {address_q is not ID}
  u_reg_file._099_ u_reg_file._311_ Y   {next reg_rdata[8]}
  u_reg_file._100_ u_reg_file._312_ Y   {no read this cycle, or register reset}
  u_reg_file._107_ u_reg_file._319_ Y   {next reg_rdata[9]}
  u_reg_file._228_ u_reg_file._440_ Y   {next COMMIT_ERROR, inverted}
  u_reg_file._229_ u_reg_file._441_ Y   {next COMMIT_ERROR}
  _0915_           _1235_           Y   {commit_write}
  _0773_           _1093_           Y   {BUSY is 0}
}

# THE CHANGE
# name, spare kind, input pins and their nets (@name is another gate's output), and the
# pins that the gate's output takes over.
#   rdata8: next reg_rdata[8] with the ID read taken out (revision 1 had ID[8] = 1)
#   rdata9: next reg_rdata[9] with the ID read put in (revision 2 has ID[9] = 1)
#   error:  next COMMIT_ERROR cleared by an accepted commit (commit_write with BUSY at 0)
# The gates read only nets whose wires stay on M5 and below, and only short nets next to
# the flops lose a pin, so no wire above M5 has to go.
set rev2_gates {
  rdata8_n oai22 {A1 u_reg_file._085_ A2 u_reg_file._100_ B1 u_reg_file._099_ B2 u_reg_file._099_}
                 {}
  rdata8   inv   {A @rdata8_n}
                 {{u_reg_file.reg_rdata[8]$_DFFE_PP_} D}
  rdata9_n inv   {A u_reg_file._107_}
                 {}
  rdata9   oai22 {A1 @rdata9_n A2 @rdata9_n B1 u_reg_file._085_ B2 u_reg_file._100_}
                 {{u_reg_file.reg_rdata[9]$_DFFE_PP_} D}
  error    aoi22 {A1 _0915_ A2 _0773_ B1 u_reg_file._228_ B2 u_reg_file._228_}
                 {{u_reg_file.commit_error$_DFFE_PP_} D}
}
set spare_prefix spare_
set eco_routing_layers M2-M5
set spare_tie_pattern {spare_*_low_*}

proc fail {message} {
  error "metal ECO: $message"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the start database"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
  }
  return ""
}

foreach {name driver pin meaning} $rev2_start_nets {
  set found [net_driver [find_net $name]]
  if {$found ne "$driver $pin"} {
    fail "net $name ($meaning) is driven by '$found', not $driver $pin"
  }
}

# SPARE CLUSTER
# The cluster whose spares lie nearest, in sum of distances, to the pins that the change
# touches.
proc iterm_point {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set touch_points {}
foreach {gate kind inputs takes} $rev2_gates {
  foreach {pin net} $inputs {
    if {![string match @* $net]} {
      set driver [net_driver [find_net $net]]
      lappend touch_points [iterm_point {*}$driver]
    }
  }
  foreach {inst_name pin} $takes {
    lappend touch_points [iterm_point $inst_name $pin]
  }
}

set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\[a-z\]+)_(\[a-z0-9\]+)_(\[0-9\]+)\$" [$inst getName] -> cluster kind index]
      && $kind ni {tielo dff}} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] == 0} {
  fail "no spare gates named ${spare_prefix}*"
}
set best_cluster ""
set best_distance 0
foreach cluster [lsort [dict keys $clusters]] {
  set xs {}
  set ys {}
  foreach inst [dict get $clusters $cluster] {
    set box [$inst getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set distance 0
  foreach point $touch_points {
    set distance [expr {$distance + abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
  }
  set distance [ord::dbu_to_microns $distance]
  lappend cluster_distances [format "%s %.1f um" $cluster $distance]
  if {$best_cluster eq "" || $distance < $best_distance} {
    set best_cluster $cluster
    set best_distance $distance
  }
}

# A spare is free while every input sits on one of the cluster's tie nets and its output
# is open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match $::spare_tie_pattern [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Runs a script with a net's dont_touch mark lifted
proc with_net_open {net script} {
  set marked [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  if {$marked} {
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  if {$marked} {
    $net setDoNotTouch 1
  }
}

# Cells and the pins of every net before the change
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return [list $cells $pins]
}
lassign [snapshot] cells_before pins_before

# EDIT
global_route -start_incremental

set used {}
set outputs [dict create]
foreach {gate kind inputs takes} $rev2_gates {
  set spare ""
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $best_cluster]] {
    if {[string match "${spare_prefix}${best_cluster}_${kind}_*" [$inst getName]] && [spare_free $inst]
        && [lsearch -exact $used [$inst getName]] < 0} {
      set spare $inst
      break
    }
  }
  if {$spare eq ""} {
    fail "cluster $best_cluster has no free $kind for $gate"
  }
  lappend used [$spare getName]
  # Spare gates and their ties are dont_touch so that repair leaves them alone; the mark
  # is lifted while they are rewired and put back after.
  $spare setDoNotTouch 0
  set net [odb::dbNet_create $block eco_rev2_$gate]
  dict set outputs $gate $net
  set output_pin ""
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_pin $iterm
    }
  }
  $output_pin connect $net
  foreach {pin source} $inputs {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$spare getName] has no pin $pin"
    }
    if {[string match @* $source]} {
      set source_net [dict get $outputs [string range $source 1 end]]
    } else {
      set source_net [find_net $source]
    }
    with_net_open [$iterm getNet] {$iterm disconnect}
    with_net_open $source_net {$iterm connect $source_net}
  }
  foreach {inst_name pin} $takes {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$inst_name has no pin $pin"
    }
    with_net_open [$iterm getNet] {$iterm disconnect}
    $iterm connect $net
  }
  $spare setDoNotTouch 1
  lappend spare_lines [format "%-8s %-24s %s" $gate [$spare getName] [[$spare getMaster] getName]]
}

# Every spare input left on a tie must still be tied.
foreach inst [dict get $clusters $best_cluster] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# CHANGES
lassign [snapshot] cells_after pins_after
set changed_cells {}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
    lappend changed_cells $name
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] > 0} {
  fail "cells changed: $changed_cells"
}

set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
set touched_sorted [lsort $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTE THE TOUCHED NETS
# Every other routed net is held by dont_touch while the router works, and its mark is
# restored after. The touched nets keep to M2 to M5 where they can, so that M6 and up keep
# release 1.0's wires.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact -sorted $touched_sorted [$net getName]] < 0
      && [$net getWire] ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set_net_routing -layers $eco_routing_layers [lmap name $touched {get_nets $name}]
global_route -end_incremental
set drc_report $::env(ECO_DRC_REPORT)
file delete -force $drc_report
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

foreach net $held {
  $net setDoNotTouch 0
}

# The router's patches are lost in extraction, so nothing is extracted here.
save_design
write_verilog -remove_cells $filler_cells $::env(OUT_NETLIST)

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

# REPORT
set handle [open $eco_report w]
puts $handle "Revision 2 metal ECO on [file tail $::env(IN_DB)]"
puts $handle "  spare cluster   $best_cluster (sum of distances: [join $cluster_distances {, }])"
puts $handle "  spares used     [llength $used]"
foreach line $spare_lines {
  puts $handle "    $line"
}
puts $handle "  cells added     0"
puts $handle "  cells removed   0"
puts $handle "  cells moved     0"
puts $handle "  cells resized   0"
puts $handle "  nets rerouted   [llength $touched]"
foreach name [lsort $touched] {
  puts $handle "    $name"
}
puts $handle "  router DRC      $violations violations ([file tail $drc_report])"
close $handle

if {$violations > 0} {
  fail "$violations routing violations ($drc_report)"
}
