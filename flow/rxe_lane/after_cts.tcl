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
# Clock cell spread and padding
# ============================================================================

source $::env(LANE_DIR)/spread_clock_cells.tcl
::spread_clock_cells {^(ICGx|BUFx12)} 2.16 1.08

# One site right of every cell keeps abutting pins out of each other's M2
# line-end keep-out, and clock cells get two more a side.
set_placement_padding -global -left 0 -right 1
set clock_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(ICGx|BUFx12)} [$master getName]]} {
      lappend clock_masters [$master getName]
    }
  }
}
set_placement_padding -masters $clock_masters -left 2 -right 2
detailed_placement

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

source $::env(PROJECT_DIR)/flow/common/gate_enables.tcl
::buffer_gate_enables 60 BUFx4f_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

repair_timing_helper

# Delay cells on the input paths that repair_timing leaves short of hold
source $::env(LANE_DIR)/port_hold.tcl
::lane_port_hold 30 {estimate_parasitics -placement}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
