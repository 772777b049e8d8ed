# ============================================================================
# after_cts.tcl : SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================

# A register leaf is a clock net below a tree buffer that leads back to
# core_clk through buffers alone, with no clock gate between
proc ::ungated_leaf {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set driver [$net getFirstOutput]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set clocked 1
      break
    }
  }
  if {$clocked && [::ungated_leaf $net]} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
if {![llength $leaves]} {
  error "cts: no ungated register leaf found for the SRAM clocks"
}

foreach inst $::lane_sram_clocks {
  set pin   [$inst findITerm clk]
  set box   [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best  ""
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "cts: %s clock on %s, %.1f um from its driver" \
    [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# ============================================================================
# Port budgets against the built tree
# ============================================================================

# The SDC measures the mean register arrival only once the tree exists
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Setup and hold repair
# ============================================================================

repair_timing_helper

# repair_timing leaves hold misses on paths from input ports (RSZ-0064),
# where the port registers are clocked after the mean arrival that the
# input delays count from. Each such pin gets the smallest delay cell in a
# round, while its setup slack keeps 30 ps, until the margin is met.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delay_cell  HB1xp67_ASAP7_75t_L
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend data_inputs $port
  }
}
for {set round 1} {$round <= 5} {incr round} {
  set short {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -from $data_inputs -path_delay min -corner $corner \
                        -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      lappend short [get_full_name [$path_end pin]]
    }
  }
  set inserted 0
  foreach name [lsort -unique $short] {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < 30} {
      continue
    }
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name port_hold
    incr inserted
  }
  estimate_parasitics -placement
  puts "cts: hold round $round, $inserted delay cells on [llength [lsort -unique $short]] input endpoints"
  if {!$inserted} {
    break
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
