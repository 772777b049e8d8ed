# ============================================================================
# before_detail_route.tcl : gate enables and input hold on global routes
# ============================================================================

# Setup repair at global route takes out some of the delay cells that the
# tree step put on input paths. The misses are mended again here, against
# global routing parasitics, before the wires are drawn. The cells go in
# before global_route -start_incremental, as repair_timing does at global
# route, because insert_buffer crashes inside an incremental session.
source $::env(LANE_DIR)/port_hold.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# insert_buffer legalizes each new cell, which crashes (signal 8) until the
# detailed placer has been set up in this session
detailed_placement

source $::env(PROJECT_DIR)/flow/common/gate_enables.tcl
::buffer_gate_enables 60 BUFx4f_ASAP7_75t_L
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

::lane_port_hold 40 {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

report_worst_slack -max
report_worst_slack -min
