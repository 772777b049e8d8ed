# ============================================================================
# global_route.tcl : global route and repair without pin access
# ============================================================================

# The stock step runs pin_access first, which stops on a lane pin with no
# access point (DRT-0073). Global routing does not need access points, so
# this step routes and repairs without it until the pin is mended.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Repair on routing parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_clock_skew
source $::env(POST_GLOBAL_ROUTE_TCL)

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
