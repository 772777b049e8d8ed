# ============================================================================
# picture.tcl : layout and congestion pictures of the top
# ============================================================================

read_db $::env(RXE_REPORT_ODB)

# The offscreen viewer saves nothing until it has drawn once, which the
# first message to the console brings about.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
puts "Die area $area um"
gui::fit

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Standard cells are under a pixel at this width, so their density is drawn
# as a heat map over the macros.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -area $area -width 1000 $::env(RXE_REPORT_DIR)/cluster_placed.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Band above the lanes
set lane_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rxe_lane"} {
    set lane_top [ord::dbu_to_microns [[$inst getBBox] yMax]]
  }
}
save_image -area [lreplace $area 1 1 [expr {$lane_top - 10}]] -width 1400 $::env(RXE_REPORT_DIR)/cluster_band.png

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The wire estimate from placement is drawn as a heat map, and the global
# router's overflowed cells, where the database holds them, as markers.
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
set overflow [[ord::get_db_block] findMarkerCategory "Global route"]
if {$overflow ne "NULL" && [$overflow getMarkerCount] > 0} {
  gui::select_marker_category $overflow
}
save_image -area [lreplace $area 1 1 [expr {$lane_top - 10}]] -width 700 $::env(RXE_REPORT_DIR)/cluster_congestion.png
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -area $area -width 1000 $::env(RXE_REPORT_DIR)/cluster_grid.png

exit
