# ============================================================================
# shift.sdc : cluster top, scan shift at 100 MHz
# ============================================================================

set cluster_mode shift
source flow/cluster/rxe_cluster.sdc
