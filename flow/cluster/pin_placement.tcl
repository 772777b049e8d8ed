# ============================================================================
# pin_placement.tcl : signal pins on the north edge
# ============================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]
set micron [$block getDbUnitsPerMicron]

# Pin groups, west to east, in the order of the integration notes. Each scan
# input is followed by its output, and each byte of in_data by its enable.
proc scan_pairs {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set stream {in_valid in_ready in_sop in_eop}
lappend stream {*}[bus in_flow 0 8]
for {set byte 0} {$byte < 16} {incr byte} {
  lappend stream "in_keep\[$byte\]" {*}[bus in_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}

set apb {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite}
lappend apb {*}[bus apb_paddr 0 11] {*}[bus apb_pwdata 0 31] {*}[bus apb_prdata 0 31] apb_pready apb_pslverr

set ordered [list \
  [scan_pairs 0 23] \
  $stream \
  {core_clk core_rst_n scan_en test_mode} \
  [scan_pairs 48 52] \
  $apb \
  [list match_valid match_ready {*}[bus match_data 0 63]] \
  [scan_pairs 24 47]]

set pin_count [llength [concat {*}$ordered]]
set port_count [llength [$block getBTerms]]
if {$pin_count != $port_count || [llength [lsort -unique [concat {*}$ordered]]] != $pin_count} {
  utl::error FLW 111 "Pin groups hold $pin_count names for $port_count ports."
}

# Even pitch along the edge, with four empty slots between groups
set group_gap 4
set edge_margin [expr {20.0 * $micron}]
set slots [expr {$pin_count + $group_gap * ([llength $ordered] - 1)}]
set pitch [expr {([$die dx] - 2 * $edge_margin) / ($slots - 1)}]

set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_origin}]
set top [expr {[$die yMax] / double($micron)}]

set slot 0
foreach names $ordered {
  foreach name $names {
    set x [expr {[$die xMin] + $edge_margin + $slot * $pitch}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($micron)}] $top] \
      -pin_size {0.024 0.24} -force_to_die_boundary
    incr slot
  }
  incr slot $group_gap
}
utl::info FLW 112 "Placed $pin_count pins on the north edge at [format %.2f [expr {$pitch / $micron}]] um pitch."
