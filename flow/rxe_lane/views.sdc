# ============================================================================
# views.sdc : match lane constraints for its timing views
# ============================================================================

# Flow mode keeps scan_en free, so the views carry the scan arcs
set lane_mode  flow
set lane_views 1
source [file join [file dirname [info script]] rxe_lane.sdc]
