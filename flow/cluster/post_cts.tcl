# ============================================================================
# post_cts.tcl : macro clocks, early taps, balance, then repair
# ============================================================================

set block        [ord::get_db_block]
set micron       [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set stage_length [expr {60 * $micron}]

# ----------------------------------------------------------------------------
# Tree helpers
# ----------------------------------------------------------------------------
proc arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  arrival [$driver getName]
}

# Nets from a leaf up to the first cell that is not a buffer
proc tree_path {net} {
  set path [list $net]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    lappend path $net
  }
  return $path
}

# The deepest net on the path whose driver switches no later than the target
proc tap_for {net target} {
  foreach candidate [tree_path $net] {
    if {[driver_arrival $candidate] <= $target} {
      return $candidate
    }
  }
  return [lindex [tree_path $net] end]
}

proc add_clock_buffer {name input_net x y} {
  global block clock_buffer
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc core_clock_pins {cell_pattern} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp $cell_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean_arrival_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pins [core_clock_pins {^(DFF|SDF)}]
set mean_arrival [mean_arrival_of $register_pins]
utl::info FLW 170 "Tree on the top's own sinks: [llength $register_pins] flops, mean arrival [format %.1f $mean_arrival] ps."

# ----------------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------------
# The builder clusters stray flops along the top edge into leaves up to
# 150 um across, which put them 100 ps behind the mean. Each flop later than
# 25 ps behind the mean moves to the nearest leaf of its own gating domain
# whose flops sit at the mean.
set leaf_info [dict create]
foreach pin $register_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set name [$net getName]
  if {![dict exists $leaf_info $name]} {
    set driver [net_driver $net]
    dict set leaf_info $name [dict create net $net domain [[lindex [tree_path $net] end] getName] \
      location [$driver getAvgXY] total 0.0 count 0]
  }
  dict set leaf_info $name total [expr {[dict get $leaf_info $name total] + [get_property $pin arrival_max_rise]}]
  dict set leaf_info $name count [expr {[dict get $leaf_info $name count] + 1}]
}

set moved 0
foreach pin $register_pins {
  if {[get_property $pin arrival_max_rise] <= $mean_arrival + 25} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set own [[$iterm getNet] getName]
  set domain [dict get $leaf_info $own domain]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  dict for {name info} $leaf_info {
    if {$name eq $own || [dict get $info domain] ne $domain} {
      continue
    }
    set leaf_mean [expr {[dict get $info total] / [dict get $info count]}]
    if {abs($leaf_mean - $mean_arrival) > 15} {
      continue
    }
    lassign [dict get $info location] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} {
    $iterm disconnect
    $iterm connect [dict get $leaf_info $nearest net]
    incr moved
  }
}
utl::info FLW 171 "Moved $moved late flops to leaves at the mean."

# ----------------------------------------------------------------------------
# Core reset synchronizer
# ----------------------------------------------------------------------------
# The synchronizer's output is the synchronous reset of every store register
# and reaches the clock gates' enables through 900 ps of logic. It is clocked
# as early as the clock gates, so that those gating checks see no skew.
estimate_parasitics -placement
set gate_arrival [mean_arrival_of [core_clock_pins {^ICG}]]

set sync_pins [get_pins u_core_reset_sync.*/CLK]
set sync_x 0
set sync_y 0
foreach pin $sync_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set sync_x [expr {$sync_x + $x / [llength $sync_pins]}]
  set sync_y [expr {$sync_y + $y / [llength $sync_pins]}]
}
set sync_leaf [[sta::sta_to_db_pin [lindex $sync_pins 0]] getNet]
set sync_net [add_clock_buffer clkbuf_reset_sync [tap_for $sync_leaf [expr {$gate_arrival - 35}]] $sync_x $sync_y]
foreach pin $sync_pins {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $sync_net
}

# ----------------------------------------------------------------------------
# Store clock pins
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, fed from the free
# register tree above the nearest leaf, so that no leaf also carries an SRAM
# pin up to 71 um away.
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  if {$pin_name ne "clk"} {
    continue
  }
  set clock_pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest ""
  dict for {name info} $leaf_info {
    if {[dict get $info domain] ne [dict get $leaf_info [$sync_leaf getName] domain]} {
      continue
    }
    lassign [dict get $info location] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  set tap [tap_for [dict get $leaf_info $nearest net] [expr {$mean_arrival - 45}]]
  set net [add_clock_buffer clkbuf_store_$index $tap $pin_x $pin_y]
  $clock_pin connect $net
  utl::info FLW 163 "$inst_name clocked from [$tap getName] by clkbuf_store_$index."
  incr index
}

# ----------------------------------------------------------------------------
# Lane trunk
# ----------------------------------------------------------------------------
# The lanes are clocked from a trunk of their own that runs from the clock
# pin down the store channel to a hub above the lanes, and from there along
# the lanes' top edge to each clock pin, a buffer every 60 um.
set core       [$block getCoreArea]
set channel_x  [expr {([$core xMin] + [$core xMax]) / 2}]
set port_box   [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_net   [[$block findBTerm core_clk] getNet]
set lanes {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  if {$pin_name eq "core_clk"} {
    lappend lanes $inst_name
  }
}
set lane_top [[[$block findInst [lindex $lanes 0]] getBBox] yMax]
set hub_y    [expr {$lane_top + 6 * $micron}]

set net $port_net
set y [expr {[$port_box yMin] - 5 * $micron}]
set stage 0
while {1} {
  set net [add_clock_buffer clkbuf_lane_trunk_$stage $net $channel_x $y]
  incr stage
  if {$y <= $hub_y} {
    break
  }
  set y [expr {max($hub_y, $y - $stage_length)}]
}
set hub_net $net

set lane_pins {}
foreach lane $lanes {
  set clock_pin [[$block findInst $lane] findITerm core_clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set net $hub_net
  set x $channel_x
  set y [expr {$lane_top + 4 * $micron}]
  set stage 0
  while {1} {
    set step [expr {min($stage_length, abs($pin_x - $x))}]
    set x [expr {$x + ($pin_x > $x ? $step : -$step)}]
    set net [add_clock_buffer clkbuf_${lane}_$stage $net $x $y]
    incr stage
    if {$x == $pin_x} {
      break
    }
  }
  $clock_pin connect $net
  lappend lane_pins "$lane/core_clk"
}

# ----------------------------------------------------------------------------
# Lanes against the top's flops
# ----------------------------------------------------------------------------
# The tree builder ignores a macro's insertion unless the macro is on its
# own macro tree, so the balance is done here at the slow corner. A lane's
# flops switch at its pin's arrival plus the midpoint of the insertion in
# its view. Whichever side is early gets stages of clock buffers.
proc view_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set pattern {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  regexp -start $start [format $pattern min_clock_tree_path] $text match earliest
  regexp -start $start [format $pattern max_clock_tree_path] $text match latest
  expr {($earliest + $latest) / 2}
}
set insertion [view_insertion $::env(RXE_LANE_SLOW_LIB)]

proc lane_arrivals {} {
  global lane_pins
  lmap pin $lane_pins {arrival $pin}
}

proc insert_stage {name net} {
  set driver [net_driver $net]
  lassign [$driver getAvgXY] found x y
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set new_net [add_clock_buffer $name $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
}

proc insert_before {name iterm} {
  lassign [$iterm getAvgXY] found x y
  set new_net [add_clock_buffer $name [$iterm getNet] $x $y]
  $iterm disconnect
  $iterm connect $new_net
}

estimate_parasitics -placement
set mean_arrival [mean_arrival_of $register_pins]
set lane_latest [tcl::mathfunc::max {*}[lane_arrivals]]
utl::info FLW 172 "Lane pins at [join [lmap value [lane_arrivals] {format %.1f $value}] {, }] ps, lane insertion [format %.1f $insertion] ps, top flops at [format %.1f $mean_arrival] ps."

# Top tree behind delay stages when the lanes are late
if {$mean_arrival < $lane_latest + $insertion - 12} {
  set top_net [odb::dbNet_create $block clknet_top_core_clk]
  $top_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_lane_trunk_0"} {
      $iterm disconnect
      $iterm connect $top_net
    }
  }
  set top_driver [odb::dbInst_create $block $clock_buffer clkbuf_top_core_clk]
  [$top_driver findITerm A] connect $port_net
  [$top_driver findITerm Y] connect $top_net
  $top_driver setLocation [expr {$channel_x + 4 * $micron}] [expr {[$port_box yMin] - 5 * $micron}]
  $top_driver setPlacementStatus PLACED

  set stage 0
  while {$stage < 16} {
    estimate_parasitics -placement
    set mean_arrival [mean_arrival_of $register_pins]
    set lane_latest [tcl::mathfunc::max {*}[lane_arrivals]]
    if {$mean_arrival >= $lane_latest + $insertion - 12} {
      break
    }
    insert_stage clkbuf_top_delay_$stage $top_net
    incr stage
  }
}

# Each lane up to the latest, so that all four match
foreach lane $lanes pin $lane_pins {
  set stage 0
  while {$stage < 8} {
    estimate_parasitics -placement
    set target [expr {max([tcl::mathfunc::max {*}[lane_arrivals]], $mean_arrival - $insertion)}]
    if {[arrival $pin] >= $target - 12} {
      break
    }
    insert_before clkbuf_${lane}_delay_$stage [[$block findInst clkbuf_${lane}_0] findITerm A]
    incr stage
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
set mean_arrival [mean_arrival_of $register_pins]
utl::info FLW 173 "Balanced: lane pins at [join [lmap value [lane_arrivals] {format %.1f $value}] {, }] ps, lane flops at [format %.1f [expr {[tcl::mathfunc::max {*}[lane_arrivals]] + $insertion}]] ps, top flops at [format %.1f $mean_arrival] ps."

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The port delays count from the mean clock arrival, which exists only once
# the tree is built. The flow unsets SDC_FILE by this stage, so the
# constraints come from a variable of their own.
set ::clock_tree_built 1
read_sdc $::env(RXE_CLUSTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
