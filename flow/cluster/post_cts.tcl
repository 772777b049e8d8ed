# ============================================================================
# post_cts.tcl : port delays after the tree, then repair
# ============================================================================

# The port delays count from the mean clock arrival, which exists only once
# the tree is built. The flow unsets SDC_FILE by this stage, so the
# constraints come from a variable of their own.
set ::clock_tree_built 1
read_sdc $::env(RXE_CLUSTER_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
