# ============================================================================
# post_cts.tcl : store clocks, port delays after the tree, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Store clock pins
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer below its own clock net, so that no leaf
# also carries an SRAM pin up to 71 um away. Only buffers are followed, so no
# clock gate is crossed.
proc leaf_drivers {root_name} {
  set block [ord::get_db_block]
  set drivers {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|CLKBUF|HB)} $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} $master_name]} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver ne "" && $driver ni $drivers} {
          lappend drivers $driver
        }
      }
    }
  }
  return $drivers
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach entry $::store_clock_pins {
  lassign $entry inst_name root_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set nearest ""
  foreach driver [leaf_drivers $root_name] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 162 "No register leaf below $root_name for $inst_name."
  }

  set index [lsearch -exact $::store_clock_pins $entry]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_store_$index]
  set net [odb::dbNet_create $block clknet_store_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 163 "$inst_name clocked by [$buffer getName] beside [$nearest getName], [format %.1f [expr {$nearest_distance / double($micron)}]] um away."
}
global_connect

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
