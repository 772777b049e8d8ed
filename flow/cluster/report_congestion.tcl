# ============================================================================
# report_congestion.tcl : global route estimate on the placed top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RXE_REPORT_ODB)
source $::env(FASTROUTE_TCL)

# The save and restore buses are judged here, before the tree is built, so
# overflow is reported rather than stopped on. Ten rounds of rip-up are
# enough to show where it stays.
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $::env(RXE_REPORT_DIR)/cluster_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/cluster_congestion.odb
