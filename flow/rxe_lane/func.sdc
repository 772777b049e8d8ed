# ============================================================================
# func.sdc : match lane, functional mode at 850 MHz
# ============================================================================

set lane_mode func
source flow/rxe_lane/rxe_lane.sdc
