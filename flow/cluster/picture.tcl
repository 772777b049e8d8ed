# ============================================================================
# picture.tcl : layout pictures of the placed top
# ============================================================================

read_db $::env(RXE_REPORT_ODB)

# The offscreen viewer saves nothing until it has drawn once, which the
# first message to the console brings about.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
puts "Die area $area um"
gui::fit

# Cells are drawn only where they span a few pixels, hence the width.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 3200 $::env(RXE_REPORT_DIR)/cluster_placed.png

# Band above the lanes
set lane_top 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rxe_lane"} {
    set lane_top [ord::dbu_to_microns [[$inst getBBox] yMax]]
  }
}
save_image -area [lreplace $area 1 1 [expr {$lane_top - 10}]] -width 2400 $::env(RXE_REPORT_DIR)/cluster_band.png

gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -area $area -width 1600 $::env(RXE_REPORT_DIR)/cluster_grid.png

exit
