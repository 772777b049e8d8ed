# ============================================================================
# func.sdc : cluster top, functional mode at 850 MHz
# ============================================================================

set cluster_mode func
source flow/cluster/rxe_cluster.sdc
