# ============================================================================
# shift.sdc : match lane, scan shift at 100 MHz
# ============================================================================

set lane_mode shift
source flow/rxe_lane/rxe_lane.sdc
