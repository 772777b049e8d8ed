# ============================================================================
# route_repair.tcl : timing and slew repair on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Placement estimates go in first and the extracted values over them. A net
# that the repair changes is then estimated again rather than keeping the
# values of its wire before the change.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

proc ::eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set slew_violators [sta::max_slew_violation_count]
  set cap_violators  [sta::max_capacitance_violation_count]
  puts "eco: $label slew violators $slew_violators capacitance violators $cap_violators"
}
::eco_report "before repair"

# ----------------------------------------------------------------------------
# Netlist and placement before the repair
# ----------------------------------------------------------------------------
set placement_before {}
set nets_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set placement_before $name \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets_before $name/[[$iterm getMTerm] getName] [$net getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The fill cells go first, so that new buffers find room. Pin swaps and gate
# clones are left out, so that every change is a new buffer or a new size.
remove_fillers
global_route -start_incremental
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

set moves {-skip_pin_swap -skip_gate_cloning}
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100 {*}$moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$moves

::eco_report "after repair, changed nets estimated"

# ----------------------------------------------------------------------------
# Legal placement of new and resized cells
# ----------------------------------------------------------------------------
# Every cell that the repair left alone is locked, so that only new and
# resized cells move, and is unlocked again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name]} {
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now eq [dict get $placement_before $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# A net is routed again when one of its pins joined or left it, or when a
# cell on it was added, resized or moved.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set moved 1
  if {[dict exists $placement_before $name]} {
    set moved [expr {$now ne [dict get $placement_before $name]}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set key $name/[[$iterm getMTerm] getName]
    set net_name ""
    if {$net ne "NULL"} {
      set net_name [$net getName]
    }
    set old_name ""
    if {[dict exists $nets_before $key]} {
      set old_name [dict get $nets_before $key]
    }
    if {$moved || $net_name ne $old_name} {
      dict set changed $net_name 1
      dict set changed $old_name 1
    }
  }
}

set freed 0
foreach net_name [dict keys $changed] {
  if {$net_name eq ""} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr freed
  }
}
puts "eco: [dict size $changed] nets changed, $freed wires removed"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Long new nets can break the antenna rule, so diodes go in and the router
# runs again, twice at most
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
