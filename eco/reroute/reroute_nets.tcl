# ============================================================================
# reroute_nets.tcl : route the nets at sign-off markers again
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_STAGE).odb $::env(ECO_STAGE).sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wires of the named nets
# ----------------------------------------------------------------------------
global_route -start_incremental
set count 0
foreach name $::env(ECO_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr count
  }
}
if {$count == 0} {
  error "reroute: none of the named nets has a wire"
}
global_route -end_incremental
puts "reroute: $count nets without wires"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The same settings as the flow's detailed route, so that only the freed
# nets and the neighbours the router rips up are routed again
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_reroute_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

if {![design_is_routed]} {
  error "reroute: design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STAGE).odb
