# ============================================================================
# clock_branches.tcl : slow clock branches mended before global route
# ============================================================================

# A session of its own between the tree and the global route stage: the tree
# is routed once here, judged on those wires, mended, and written back as
# the tree stage's database. Made as a hook inside the stage, the changes
# left its repair_design with EST-0104 (inconsistent parasitics state).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_branches.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

source $::env(PROJECT_DIR)/eco/clock_leaves/clock_branches.tcl
set branch_changes [clock_branch_changes $::env(CLOCK_BRANCH_SLEW) $::env(CLOCK_BRANCH_SPAN)]
if {[llength $branch_changes] == 0} {
  exit
}

clock_branch_apply $branch_changes
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
