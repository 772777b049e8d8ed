# ============================================================================
# post_cts.tcl : macro clocks, early taps, balance, then repair
# ============================================================================

set block        [ord::get_db_block]
set micron       [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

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
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] $name]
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

# ----------------------------------------------------------------------------
# Branch buffers among their loads
# ----------------------------------------------------------------------------
# The builder leaves some branch buffers at a tap of its own pattern, up to
# 58 um from the centre of their loads (top run 20). One of them,
# clkbuf_3_5_0, drove its 12 leaves from 50 um away; global route gave its
# wire 78 ps and the detailed route over 400 ps of slew, which put the
# merger's port registers behind the port reference. Every buffer of a
# tree fed from a clock port that drives two loads or more and stands more
# than CLOCK_CENTRE_OFFSET (um) from their centre moves to it, with the
# dummy loads on its net, the deepest first, so that a parent sees its
# children where they end up. The wire then lies on the parent's BUFx24.
# Trees behind a clock gate keep the builder's places: with their buffers
# moved as well, the dispatcher's gated registers landed 60 to 90 ps
# behind the mean (top run 21).
proc tree_depth {net} {
  expr {[llength [tree_path $net]] - 1}
}

set centre_limit [expr {$::env(CLOCK_CENTRE_OFFSET) * $micron}]
set branch_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} {
    continue
  }
  if {[net_driver [lindex [tree_path $net] end]] ne ""} {
    continue
  }
  lappend branch_nets [list [tree_depth $net] $net]
}
set centred 0
foreach entry [lsort -integer -decreasing -index 0 $branch_nets] {
  set net [lindex $entry 1]
  set driver [[net_driver $net] getInst]
  set loads {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set centre_x 0
  set centre_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set centre_x [expr {$centre_x + $x / double([llength $loads])}]
    set centre_y [expr {$centre_y + $y / double([llength $loads])}]
  }
  lassign [[$driver findITerm Y] getAvgXY] found x y
  set offset [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$offset <= $centre_limit} {
    continue
  }
  foreach inst [linsert $dummies 0 $driver] {
    set master [$inst getMaster]
    $inst setLocation [expr {round($centre_x - [$master getWidth] / 2)}] \
      [expr {round($centre_y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 177 "[$driver getName] moved [format %.1f [expr {$offset / double($micron)}]] um to the centre of its [llength $loads] loads."
  incr centred
}
utl::info FLW 178 "Moved $centred branch buffers to the centre of their loads."

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pins [core_clock_pins {^(DFF|SDF)}]
set mean_arrival [mean_arrival_of $register_pins]
utl::info FLW 170 "Tree on the top's own sinks: [llength $register_pins] flops, mean arrival [format %.1f $mean_arrival] ps."

# ----------------------------------------------------------------------------
# Late leaves
# ----------------------------------------------------------------------------
# The builder clusters stray flops along the top edge into leaves up to
# 150 um across, which put them 100 ps behind the mean. Each flop more than
# 40 ps behind the mean moves to the nearest leaf of its own gating domain
# whose flops sit within 10 ps of the mean, two flops a leaf at most. A leaf
# more than 20 um away is not taken, so that the routed leaf wires stay
# short. With 40 um, sign-off read up to 131 ps of clock slew on routed
# wires (top run 11).
set leaf_info [dict create]
foreach pin $register_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set name [$net getName]
  if {![dict exists $leaf_info $name]} {
    set driver [net_driver $net]
    dict set leaf_info $name [dict create net $net domain [[lindex [tree_path $net] end] getName] \
      location [$driver getAvgXY] total 0.0 count 0 added 0]
  }
  dict set leaf_info $name total [expr {[dict get $leaf_info $name total] + [get_property $pin arrival_max_rise]}]
  dict set leaf_info $name count [expr {[dict get $leaf_info $name count] + 1}]
}

set moved 0
foreach pin $register_pins {
  if {[get_property $pin arrival_max_rise] <= $mean_arrival + 40} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set own [[$iterm getNet] getName]
  set domain [dict get $leaf_info $own domain]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  dict for {name info} $leaf_info {
    if {$name eq $own || [dict get $info domain] ne $domain || [dict get $info added] >= 2} {
      continue
    }
    set leaf_mean [expr {[dict get $info total] / [dict get $info count]}]
    if {abs($leaf_mean - $mean_arrival) > 10} {
      continue
    }
    lassign [dict get $info location] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > 20 * $micron} {
      continue
    }
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  if {$nearest ne ""} {
    $iterm disconnect
    $iterm connect [dict get $leaf_info $nearest net]
    dict set leaf_info $nearest added [expr {[dict get $leaf_info $nearest added] + 1}]
    incr moved
  }
}
utl::info FLW 171 "Moved $moved late flops to leaves at the mean."

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------
# One level-3 buffer of the register tree drives 15 leaves (87 fF), and its
# leaves land 40 ps behind the mean. Every leaf more than 25 ps late gets its
# input from a copy of its parent buffer, placed among those leaves.
estimate_parasitics -placement
set leaf_times [dict create]
foreach pin $register_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend leaf_times [$net getName] [get_property $pin arrival_max_rise]
}
set late_leaves [dict create]
dict for {name times} $leaf_times {
  if {[llength $times] < 4 || [tcl::mathop::+ {*}$times] / [llength $times] < $mean_arrival + 25} {
    continue
  }
  set leaf_buffer [[net_driver [$block findNet $name]] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    continue
  }
  set parent [[net_driver [[$leaf_buffer findITerm A] getNet]] getInst]
  dict lappend late_leaves [$parent getName] $leaf_buffer
}
set index 0
dict for {parent_name leaf_buffers} $late_leaves {
  set x 0
  set y 0
  foreach leaf_buffer $leaf_buffers {
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    set x [expr {$x + $leaf_x / [llength $leaf_buffers]}]
    set y [expr {$y + $leaf_y / [llength $leaf_buffers]}]
  }
  set parent_input [[[$block findInst $parent_name] findITerm A] getNet]
  set net [add_clock_buffer clkbuf_branch_$index $parent_input $x $y]
  foreach leaf_buffer $leaf_buffers {
    set input [$leaf_buffer findITerm A]
    $input disconnect
    $input connect $net
  }
  utl::info FLW 175 "[llength $leaf_buffers] late leaves of $parent_name moved to clkbuf_branch_$index."
  incr index
}

# ----------------------------------------------------------------------------
# Core reset synchronizer
# ----------------------------------------------------------------------------
# The synchronizer's output, with the register that holds the cluster one
# edge longer, is the synchronous reset of every store register and reaches
# the clock gates' enables through 900 ps of logic. Both are clocked as
# early as the clock gates, so that those gating checks see no skew.
estimate_parasitics -placement
set gate_arrival [mean_arrival_of [core_clock_pins {^ICG}]]

set sync_pins [get_pins {u_core_reset_sync.*/CLK core_rst_n_late*/CLK}]
if {[llength $sync_pins] != 3} {
  utl::error FLW 176 "Expected the two synchronizer registers and the late reset register, found [llength $sync_pins] clock pins."
}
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
# Each SRAM gets a buffer of its own beside the nearest free leaf buffer
# whose flops sit at the mean, fed from that leaf's net. The long wire to
# the SRAM is then on the new buffer alone. Fed from the net above the leaf,
# three SRAMs shared one level-3 net and were clocked 100 ps after the mean.
set free_domain [dict get $leaf_info [$sync_leaf getName] domain]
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
    if {[dict get $info domain] ne $free_domain || [dict get $info added] > 0} {
      continue
    }
    if {abs([dict get $info total] / [dict get $info count] - $mean_arrival) > 15} {
      continue
    }
    lassign [dict get $info location] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
      set nearest_x $x
      set nearest_y $y
    }
  }
  dict set leaf_info $nearest added 1
  set net [add_clock_buffer clkbuf_store_$index [dict get $leaf_info $nearest net] $nearest_x $nearest_y]
  $clock_pin connect $net
  utl::info FLW 163 "$inst_name clocked from $nearest by clkbuf_store_$index,\
    [format %.1f [expr {$nearest_distance / double($micron)}]] um away."
  incr index
}

# ----------------------------------------------------------------------------
# Lane trunk
# ----------------------------------------------------------------------------
# The lanes are clocked from a trunk of their own that runs from the clock
# pin down the store channel to a hub above the lanes, and from there along
# the lanes' top edge to each clock pin. A BUFx24 every 120 um of M5 gives
# about 50 ps a stage, against 40 ps for every 60 um. Each lane's first
# buffer stands at the hub, so that the hub's own net stays short, and its
# last beside the lane's clock pin. With the first buffers out at the
# lanes, the hub drove 185 um to four loads, and global route read up to
# 194 ps of slew on it (top run 20). With the last buffer one stage short
# of the pin, 55 to 96 um of wire reached the pin, and lane 3's first
# clock buffer took 158 ps in flat timing (top run 21).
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
set stage_length [expr {120 * $micron}]

set net $port_net
set y [expr {[$port_box yMin] - 5 * $micron}]
set stages [expr {int(ceil(double($y - $hub_y) / $stage_length))}]
set step [expr {($y - $hub_y) / $stages}]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set net [add_clock_buffer clkbuf_lane_trunk_$stage $net $channel_x [expr {$y - $stage * $step}]]
}
set hub_net $net

set lane_pins {}
foreach lane $lanes {
  set clock_pin [[$block findInst $lane] findITerm core_clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set net $hub_net
  set x $channel_x
  set y [expr {$lane_top + 4 * $micron}]
  set stages [expr {max(1, int(ceil(abs($pin_x - $x) / double($stage_length))))}]
  set step [expr {($pin_x - $x) / $stages}]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set net [add_clock_buffer clkbuf_${lane}_$stage $net [expr {$x + $stage * $step}] $y]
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

proc lane_arrivals {pins} {
  lmap pin $pins {arrival $pin}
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
set lane_latest [tcl::mathfunc::max {*}[lane_arrivals $lane_pins]]
utl::info FLW 172 "Lane pins at [join [lmap value [lane_arrivals $lane_pins] {format %.1f $value}] {, }] ps, lane insertion [format %.1f $insertion] ps, top flops at [format %.1f $mean_arrival] ps."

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
    set lane_latest [tcl::mathfunc::max {*}[lane_arrivals $lane_pins]]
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
    set target [expr {max([tcl::mathfunc::max {*}[lane_arrivals $lane_pins]], $mean_arrival - $insertion)}]
    if {[arrival $pin] >= $target - 12} {
      break
    }
    insert_before clkbuf_${lane}_delay_$stage [[$block findInst clkbuf_${lane}_0] findITerm A]
    incr stage
  }
}

# Legalize and summarize
global_connect
detailed_placement
estimate_parasitics -placement
set mean_arrival [mean_arrival_of $register_pins]
foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
  set times [lmap pin $register_pins {get_property $pin $property}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set stores [lmap index {0 1 2 3} {get_property [get_pins clkbuf_store_$index/Y] $property}]
  utl::info FLW 174 "$corner: top flops [format {%.1f to %.1f, mean %.1f} [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean] ps,\
    [llength [lmap time $times {expr {abs($time - $mean) > 30 ? 1 : [continue]}}]] beyond 30 ps of the mean,\
    store buffers at [join [lmap time $stores {format %.1f $time}] {, }] ps,\
    lane pins at [join [lmap pin $lane_pins {format %.1f [get_property [get_pins $pin] $property]}] {, }] ps."
}
utl::info FLW 173 "Balanced: lane pins at [join [lmap value [lane_arrivals $lane_pins] {format %.1f $value}] {, }] ps, lane flops at [format %.1f [expr {[tcl::mathfunc::max {*}[lane_arrivals $lane_pins]] + $insertion}]] ps, top flops at [format %.1f $mean_arrival] ps."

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
source $::env(PROJECT_DIR)/flow/common/gate_enables.tcl
::buffer_gate_enables 60 BUFx4f_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
