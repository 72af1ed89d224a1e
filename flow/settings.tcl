# PATHS
set design $::env(DESIGN)
set platform_dir $::env(PLATFORM_DIR)
set run_dir $::env(RUN_DIR)
set lags $::env(LAGS)

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 0.540

# MACROS
set history_master fakeregfile_128x64
set bank_master fakeregfile_64x64
set history_names {u_hist_wx u_hist_nx u_hist_wy}
set bank_names {u_bank_xw u_bank_xe u_bank_yw u_bank_ye}

# Pins sit on the west edge of both macros. A 3 um keep-out on each side leaves the
# M4 pins their access and room for a few hold buffers next to them.
set macro_halo_x 3.0
set macro_halo_y 1.08

# Each quadrant's lag cells stay in their quarter of the row, outside the center.
set region_density 0.70
set scan_area_growth 1.12
set quadrants {
  xw {*u_quad_xw.* west north}
  xe {*u_quad_xe.* east north}
  yw {*u_quad_yw.* west south}
  ye {*u_quad_ye.* east south}
}

# The clock mux sits at the north end of the channel east of the narrow history, under
# the clock pins.
set clock_mux_cells *u_clock_mux.*
set clock_mux_height 4.32

# Channels beside the histories and between the X and Y banks carry each macro's pins.
set history_channel 12.0
set center_gap 10.0
set bank_channel 8.0

# TAPS
# ASAP7 wants every cell within 30 um of a tap; 25 um between taps in a row leaves margin.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_rule_distance 30

# PINS
# Data pins stand on every fourth track, so each keeps three free tracks beside it for
# the router's access. West pins are on M4, north and south pins on M5.
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_pitch 0.192
set pin_length 0.240
set pin_corner_keepout 2.0
set pin_group_gap 0.960
set pin_tolerance 0.024
# Clock pins stand 20 tracks apart, and no data pin comes within 2 um of one.
set clock_pins {clk_a clk_b clk_scan clk_cfg}
set clock_pin_pitch 0.960
set clock_keepout 2.0
set allowed_lags {40 48 56 64}

# PIN PLAN
# A group runs in the order given, west to east on the north and south edges and north to
# south on the west edge. It is centered on its anchor, or follows the group before it on
# its edge. A name with a range expands in the range's order, and "a|b[15:0]" pairs a and b
# bit by bit.
set pin_plan {
  wide_x    north  {macro u_hist_wx}              {smp_data[16:47]}
  narrow    north  {macro u_hist_nx}              {smp_data[0:15] smp_valid}
  clocks    north  {clock_channel}                {clk_a clk_b clk_scan}
  wide_y    north  {macro u_hist_wy}              {smp_data[48:79]}
  lag       south  {between u_bank_yw u_bank_ye}  {lag_data[0:63] lag_valid lag_ready}
  config    west   {north_end}                    {clk_cfg}
  control   west   {after config}                 {mode_test mode_sel rst_core_n scan_en}
  scan      west   {core_middle}                  {scan_in|scan_out[15:0]}
  register  west   {south_half}                   {rst_cfg_n reg_req reg_we reg_addr[0:15] reg_wdata[0:31] reg_rdata[0:31] reg_ack}
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# PLACEMENT
set place_density 0.62
set dont_use_cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
set slvt_limit 0.25

# CLOCK TREE
set clock_root_net clk_core
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL

# PORTS
set port_buffer_cell BUFx4_ASAP7_75t_R
# Pins that the constraints bound by set_max_delay alone
set asynchronous_ports {rst_core_n rst_cfg_n mode_sel}
set trunk_layer M6
set branch_layer M7
set insertion_budget_ps 350
set skew_budget_ps 80

# DESIGN LOADING
proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_timing {} {
  global platform_dir
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  # M8 and M9 carry no resistance in the platform, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
}

proc load_design {} {
  global min_routing_layer max_routing_layer min_clock_layer dont_use_cells
  read_libraries
  read_db $::env(IN_DB)
  read_timing
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_dont_use $dont_use_cells
  # Cells that an earlier step swapped or added have no supply yet.
  global_connect
}

proc save_design {} {
  global_connect
  write_db $::env(OUT_DB)
  if {[info exists ::env(OUT_DEF)] && $::env(OUT_DEF) ne ""} {
    write_def $::env(OUT_DEF)
  }
}

proc find_macro {master_name instance_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*${instance_name}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name named *${instance_name}*, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Histories and X banks sit against the north edge, Y banks against the south edge.
# Each Y bank stands one bank pitch further out than its X bank, so that the two may
# overlap in height at any LAGS. Returns name, x, y and orientation of each macro.
proc macro_sites {core_box history_size bank_size} {
  global history_channel center_gap bank_channel site_width row_height
  lassign $core_box llx lly urx ury
  lassign $history_size history_width history_height
  lassign $bank_size bank_width bank_height
  set center [expr {($llx + $urx) / 2.0}]

  set x_nx [expr {$llx + [snap [expr {$center - $history_width / 2.0 - $llx}] $site_width]}]
  set x_wx [expr {$x_nx - [snap [expr {$history_channel + $history_width}] $site_width]}]
  set x_wy [expr {$x_nx + [snap [expr {$history_width + $history_channel}] $site_width]}]
  set y_history [expr {$lly + [snap_down [expr {$ury - $history_height - $lly}] $row_height]}]

  set x_xw [expr {$x_wx - [snap [expr {$center_gap + $bank_width}] $site_width]}]
  set x_xe [expr {$x_wy + [snap [expr {$history_width + $center_gap}] $site_width]}]
  set pitch [snap [expr {$bank_width + $bank_channel}] $site_width]
  set y_x [expr {$lly + [snap_down [expr {$ury - $bank_height - $lly}] $row_height]}]

  # Pins face the logic each macro serves: the histories face the center channels,
  # west banks face west and east banks face east.
  return [list \
    u_hist_wx $x_wx $y_history MY \
    u_hist_nx $x_nx $y_history MY \
    u_hist_wy $x_wy $y_history R0 \
    u_bank_xw $x_xw $y_x R0 \
    u_bank_xe $x_xe $y_x MY \
    u_bank_yw [expr {$x_xw - $pitch}] $lly R0 \
    u_bank_ye [expr {$x_xe + $pitch}] $lly MY]
}

# Puts the cells of each region into its group. Scan swap replaces cells, and the
# replacements start outside any group.
proc group_cells {} {
  global quadrants clock_mux_cells
  set block [ord::get_db_block]
  set patterns [list clock_mux $clock_mux_cells]
  foreach {quadrant spec} $quadrants {
    lappend patterns quadrant_$quadrant [lindex $spec 0]
  }
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach {name pattern} $patterns {
      set group [$block findGroup $name]
      if {$group ne "NULL" && [string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr added
      }
    }
  }
  return $added
}

# The channel east of the narrow history, between the keep-outs, in microns.
proc clock_channel {} {
  global history_master macro_halo_x
  set west [[find_macro $history_master u_hist_nx] getBBox]
  set east [[find_macro $history_master u_hist_wy] getBBox]
  return [list [expr {[ord::dbu_to_microns [$west xMax]] + $macro_halo_x}] \
    [expr {[ord::dbu_to_microns [$east xMin]] - $macro_halo_x}]]
}

# PIN PLACES
proc expand_pins {items} {
  set names {}
  foreach item $items {
    if {![regexp {^([^\[]+)\[(\d+):(\d+)\]$} $item -> stems first last]} {
      lappend names $item
      continue
    }
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      foreach stem [split $stems |] {
        lappend names "$stem\[$bit\]"
      }
    }
  }
  return $names
}

proc macro_box {name} {
  global history_master bank_master
  set master [expr {[string match u_hist_* $name] ? $history_master : $bank_master}]
  set box [[find_macro $master $name] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Center of an anchor in microns, along its edge.
proc pin_anchor {anchor} {
  global row_height
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]
  set middle [expr {$core_y0 + [snap_down [expr {($core_y1 - $core_y0) / 2.0}] $row_height]}]
  lassign $anchor kind first second
  switch $kind {
    macro {
      lassign [macro_box $first] x0 y0 x1 y1
      return [expr {($x0 + $x1) / 2.0}]
    }
    between {
      return [expr {([lindex [macro_box $first] 2] + [lindex [macro_box $second] 0]) / 2.0}]
    }
    clock_channel {
      lassign [clock_channel] x0 x1
      return [expr {($x0 + $x1) / 2.0}]
    }
    core_middle {
      return $middle
    }
    south_half {
      return [expr {($core_y0 + $middle) / 2.0}]
    }
    default {
      error "pin plan: unknown anchor $anchor"
    }
  }
}

proc pin_track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set coordinates [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [ord::dbu_to_microns [lindex $coordinates 0]] \
    [ord::dbu_to_microns [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]]]
}

# Returns name, group, edge, layer and the pin center x and y in microns of every planned
# pin. Each place lies on a track of its layer.
proc pin_plan_places {} {
  global pin_plan pin_pitch pin_length pin_corner_keepout pin_group_gap \
    clock_pins clock_pin_pitch clock_keepout horizontal_pin_layer vertical_pin_layer
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set places {}
  set ends [dict create]
  set seen [dict create]
  foreach {group edge anchor items} $pin_plan {
    set names [expand_pins $items]
    set layer [expr {$edge eq "west" ? $horizontal_pin_layer : $vertical_pin_layer}]
    lassign [pin_track_grid $layer] origin track
    set clocks 1
    foreach name $names {
      if {$name ni $clock_pins} {
        set clocks 0
      }
    }
    set pitch [expr {$clocks ? $clock_pin_pitch : $pin_pitch}]
    set direction [expr {$edge eq "west" ? -1 : 1}]
    set span [expr {($pitch * ([llength $names] - 1))}]
    set limit [expr {$edge eq "west" ? $die_height : $die_width}]
    switch [lindex $anchor 0] {
      north_end {
        set start [expr {$limit - $pin_corner_keepout}]
      }
      after {
        lassign [dict get $ends [lindex $anchor 1]] last last_clocks
        set gap [expr {$clocks || $last_clocks ? $clock_keepout : $pin_group_gap}]
        set start [expr {$last + $direction * $gap}]
      }
      default {
        set start [expr {[pin_anchor $anchor] - $direction * $span / 2.0}]
      }
    }
    set start [expr {$origin + round(($start - $origin) / $track) * $track}]
    set position $start
    foreach name $names {
      if {[dict exists $seen $name]} {
        error "pin plan: $name planned twice"
      }
      dict set seen $name 1
      if {$position < $pin_corner_keepout - 1e-6 || $position > $limit - $pin_corner_keepout + 1e-6} {
        error [format "pin plan: %s at %.3f um is within %.1f um of a corner" $name $position $pin_corner_keepout]
      }
      switch $edge {
        north { set place [list $position [expr {$die_height - $pin_length / 2.0}]] }
        south { set place [list $position [expr {$pin_length / 2.0}]] }
        west { set place [list [expr {$pin_length / 2.0}] $position] }
        default { error "pin plan: unknown edge $edge" }
      }
      lappend places [list $name $group $edge $layer {*}$place]
      set position [expr {$position + $direction * $pitch}]
    }
    dict set ends $group [list [expr {$position - $direction * $pitch}] $clocks]
  }

  # Clock keep-out and spacing on each edge
  foreach this $places {
    lassign $this name group edge layer x y
    foreach other $places {
      lassign $other other_name other_group other_edge other_layer other_x other_y
      if {$other_name eq $name || $other_edge ne $edge} {
        continue
      }
      set distance [expr {$edge eq "west" ? abs($y - $other_y) : abs($x - $other_x)}]
      if {$distance < $pin_pitch - 1e-6} {
        error [format "pin plan: %s and %s stand %.3f um apart" $name $other_name $distance]
      }
      if {$name in $clock_pins && $other_name ni $clock_pins && $distance < $clock_keepout - 1e-6} {
        error [format "pin plan: %s stands %.3f um from clock pin %s" $other_name $distance $name]
      }
    }
  }
  return $places
}

# CORNERS
# From the clock tree on, repair and reports see the slow and the fast corner in one
# session. The register files have a typical view only, which serves both.
set corners {ss ff}
set setup_corner ss
set hold_corner ff

proc read_corner_libraries {} {
  global tech_lef cell_lefs macro_lefs corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
  }
}

# MODES
# Behind the clock tree, repair and reports time the other two modes too, each at both
# corners, so that hold is repaired in every mode. The flow's SDC is the main mode.
set main_mode PLAYBACK
set other_modes {REALTIME constraints/realtime.sdc SHIFT constraints/shift.sdc}

proc add_other_modes {} {
  global main_mode other_modes
  foreach {mode sdc} $other_modes {
    read_sdc -mode $mode $sdc
    define_scene ${mode}_ss -mode $mode -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
    define_scene ${mode}_ff -mode $mode -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
  }
  set_mode $main_mode
}

# Port budgets count from the registers' mean clock arrival, which a mode's constraints
# find only once its scenes exist and its wires have values. Read before that, the shift
# ports counted from the clock port and missed hold by 150 ps more than sign-off's view.
proc read_modes_again {} {
  global main_mode other_modes
  read_sdc -mode $main_mode $::env(SDC_FILE)
  foreach {mode sdc} $other_modes {
    read_sdc -mode $mode $sdc
  }
  set_mode $main_mode
}

# Routed stages extract, read the modes again on the extracted wires for their port
# budgets, and extract once more for the modes just read.
proc extract_all_modes {} {
  extract_wires
  read_modes_again
  extract_wires
}

# Stages behind the clock tree time propagated clocks in every mode.
proc load_corners {{tree_built 1}} {
  global min_routing_layer max_routing_layer min_clock_layer dont_use_cells main_mode
  set ::clock_tree_built $tree_built
  read_corner_libraries
  read_db $::env(IN_DB)
  set_mode $main_mode
  read_timing
  if {$tree_built} {
    add_other_modes
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_dont_use $dont_use_cells
  global_connect
}

# EXTRACTION
# EXTRACT_HOOK may name a script that extracts with the router's own settings.
proc extract_wires {} {
  global platform_dir
  if {[info exists ::env(EXTRACT_HOOK)] && $::env(EXTRACT_HOOK) ne ""} {
    source $::env(EXTRACT_HOOK)
  } else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  }
}

proc find_scene {name} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return $scene
    }
  }
  error "no timing corner $name"
}

# REPAIR
# Setup is repaired at the slow corner and hold at both. The hold margin covers the
# change from estimated to extracted wires, which took 13 ps from a register port input.
set setup_margin 0
set hold_margin 20
# After routing the wires are extracted, so the ECO's hold margin covers only the
# difference from sign-off's extraction and the few ps that flat timing at the chip
# loses against the block alone.
set eco_hold_margin 10

# Appends a stage's timing and area to its report file, in ps and um2.
proc stage_report {stage label {access a}} {
  global run_dir setup_corner hold_corner
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used 0.0
  set instances 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE"} {
      incr instances
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set setup [find_scene $setup_corner]
  set hold [find_scene $hold_corner]
  set handle [open $run_dir/${stage}_report.txt $access]
  puts $handle "$label"
  puts $handle [format "  setup at %s     WNS %8.1f ps  TNS %10.1f ps" $setup_corner \
    [expr {1e12 * [sta::worst_slack_scene $setup max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $setup max]}]]
  foreach corner [list $hold_corner $setup_corner] {
    set scene [find_scene $corner]
    puts $handle [format "  hold at %s      worst %6.1f ps  TNS %10.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  foreach scene [sta::scenes] {
    if {[$scene name] ni [list $setup_corner $hold_corner]} {
      puts $handle [format "  %-15s setup %6.1f ps, hold %6.1f ps" [$scene name] \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
  }
  puts $handle [format "  utilization     %.1f %%, %d instances, SLVT %.1f %%" \
    [expr {100.0 * $used / $core_area}] $instances [expr {100.0 * $slvt / max(1, $instances)}]]
  close $handle
}

# CLOCK TRUNK
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [regexp {^(DFF|SDF|DLL|DHL)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Moves a point sideways out of any macro and its keep-out, to the nearer side.
proc clear_of_macros {x y} {
  global macro_halo_x macro_halo_y
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo_x - 0.5}]
      set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo_x + 0.5}]
      set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo_y}]
      set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo_y}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

proc add_trunk_buffer {net pins x y name} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set inst [get_full_name [insert_buffer -buffer_cell $clock_root_buffer -net $net -load_pins $pins \
    -location [clear_of_macros $x $y] -buffer_name ${name}_ -net_name ${name}_]]
  return [list $inst [[[$block findInst $inst] findITerm Y] getNet]]
}

# Builds the clk_core trunk and returns its nets and taps as a dict. Sinks go to the
# nearest of eight taps along the row, on a binary trunk along its middle: each level
# sits halfway between the two below it, so every tap is the same distance from the
# root. A buffer that would land in a macro or its keep-out stands beside it instead.
# The buffer command adds a number to each name, so names are read back from the cells
# it returns. With hold_macros set, the register files come off the root and are
# returned, so that the tree builder does not give them a macro tree of their own.
# Clock gates hang on the trunk one level above their tap, since their own trees add
# about a tap's delay, and gated nets get trees only if they are listed.
proc build_clock_trunk {hold_macros} {
  global clock_root_net
  set block [ord::get_db_block]
  set source_pin [get_property [get_clocks $clock_root_net] sources]
  set root_name [get_full_name [get_nets -of_objects $source_pin]]
  set root [$block findNet $root_name]
  set core [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set width [ord::dbu_to_microns [$core dx]]
  set middle [ord::dbu_to_microns [$core yCenter]]

  # SINKS
  set slices 8
  set loads [dict create]
  set gates [dict create]
  set macro_pins {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$hold_macros && [[$inst getMaster] isBlock]} {
      lappend macro_pins [list $inst [[$iterm getMTerm] getName]]
      $iterm disconnect
      continue
    }
    set x [ord::dbu_to_microns [[$inst getBBox] xCenter]]
    set slice [expr {min($slices - 1, max(0, int(($x - $x0) / ($width / $slices))))}]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend gates $slice $iterm
    }
    dict lappend loads $slice [pin_name $iterm]
  }
  puts "$clock_root_net sinks: [llength [concat {*}[dict values $loads]]] on the taps, [llength $macro_pins] macro clock pins held back"

  # TAPS AND LEVELS
  set level_count [expr {int(log($slices) / log(2))}]
  set below {}
  set tap_nets {}
  set tap_buffers [dict create]
  for {set k 0} {$k < $slices} {incr k} {
    if {![dict exists $loads $k]} {
      continue
    }
    set x [expr {$x0 + (2 * $k + 1) * $width / (2 * $slices)}]
    lassign [add_trunk_buffer $root_name [lmap pin [dict get $loads $k] {sta::find_pin $pin}] $x $middle clk_trunk_${level_count}_$k] inst net
    lappend tap_nets [$net getName]
    dict set tap_buffers $k $inst
    lappend below [list $x $inst]
  }
  set trunk_nets [list $root_name]
  for {set level [expr {$level_count - 1}]} {$level >= 0} {incr level -1} {
    set above {}
    for {set i 0} {$i < [llength $below]} {incr i 2} {
      set pair [lrange $below $i [expr {$i + 1}]]
      set x [expr {([lindex $pair 0 0] + [lindex $pair end 0]) / 2.0}]
      lassign [add_trunk_buffer $root_name [lmap entry $pair {sta::find_pin [lindex $entry 1]/A}] \
        $x $middle clk_trunk_${level}_[expr {$i / 2}]] inst net
      lappend trunk_nets [$net getName]
      lappend above [list $x $inst]
    }
    set below $above
  }

  # CLOCK GATES
  set gated_nets {}
  dict for {slice iterms} $gates {
    set trunk_net [[[$block findInst [dict get $tap_buffers $slice]] findITerm A] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $trunk_net
      set output [[[$iterm getInst] findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend gated_nets [$output getName]
      }
    }
  }
  return [dict create root_name $root_name middle $middle trunk_nets $trunk_nets tap_nets $tap_nets \
    gated_nets $gated_nets macro_pins $macro_pins]
}

# ROUTING CAPACITY
set route_adjustments {M2 0.40 M3 0.30 M4-M5 0.20 M6 0.0 M7 0.20}

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to wires.
# Each threshold voltage takes its own fillers, which continue its implant.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
