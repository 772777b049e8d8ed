# ============================================================================
# macros.tcl : SRAM placement of the match lane
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]

set tables {}
set masks  {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64  { lappend tables [$inst getName] }
    fakeram7_64x256 { lappend masks  [$inst getName] }
  }
}
if {[llength $tables] != 4 || [llength $masks] != 2} {
  error "macros: found [llength $tables] header and list SRAMs and [llength $masks] mask SRAMs, expected 4 and 2"
}

# ----------------------------------------------------------------------------
# Header and list SRAMs
# ----------------------------------------------------------------------------

# One column flush with the west and south core edges. Their pins are on the
# LEF's left edge, so MY turns them east toward the walker. The SRAMs are
# 42 um tall, and the pitch of 42.12 um leaves room for place_macro to snap
# each one to the pin tracks without an overlap.
set y $core_south
foreach name [lsort $tables] {
  place_macro -macro_name $name -location [list $core_west $y] -orientation MY
  set y [expr {$y + 42.12}]
}

# ----------------------------------------------------------------------------
# Reach and seed SRAMs
# ----------------------------------------------------------------------------

# Stacked flush with the east edge in the northern part, pins facing west.
# Each is 33.25 by 46.8 um. The band left above them is over 14 um, so its
# rows still get taps. The upper SRAM's lowest pin sat at the lower one's
# corner when the two abutted, and its wire broke M4 spacing against the
# lower one's obstruction in every detailed route, so the two are kept one
# halo apart.
set north_band 19.44
set stack_gap  2.16
set y [expr {$core_north - $north_band - 2 * 46.8 - $stack_gap}]
foreach name [lsort $masks] {
  place_macro -macro_name $name -location [list [expr {$core_east - 33.25}] $y] -orientation R0
  set y [expr {$y + 46.8 + $stack_gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
