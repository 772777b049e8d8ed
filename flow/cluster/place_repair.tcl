# ============================================================================
# place_repair.tcl : setup repair on the legal placement
# ============================================================================

# Setup only. Hold waits for the clock tree, because the misses before it lie
# on the SRAM data inputs, whose clock pins move to the register tree then.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
utl::info FLW 151 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns
