# ============================================================================
# pins.tcl : lane pins on the north edge in data-flow order
# ============================================================================

# West to east: dispatcher beats, store restores, clock and test, store
# saves, merger records. Buses run from bit 0 eastward.
set pin_order {
  beat_valid beat_context beat_flow beat_sop beat_eop beat_keep beat_data
  beat_credit packet_done
  restore_request_valid restore_request_context restore_request_flow
  restore_request_grant
  restore_valid restore_kind restore_context restore_target restore_index
  restore_data
  core_rst_n core_clk scan_en test_mode scan_in scan_out
  save_valid save_kind save_context save_flow save_data save_grant
  record_valid record_data record_take record_sent record_sent_context
}

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Ports in order
# ----------------------------------------------------------------------------

set ports {}
foreach group $pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $group} {
      lappend bits [list -1 $name]
    } elseif {[regexp "^${group}\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port matches $group"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
}

set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {$signal_count != [llength $ports]} {
  error "pins: [llength $ports] of $signal_count signal ports are in the order"
}

# ----------------------------------------------------------------------------
# Spread along the north edge, alternating M3 and M5
# ----------------------------------------------------------------------------

set edge_margin 2.0
set west  [expr {[ord::dbu_to_microns [$die xMin]] + $edge_margin}]
set east  [expr {[ord::dbu_to_microns [$die xMax]] - $edge_margin}]
set north [ord::dbu_to_microns [$die yMax]]
set step  [expr {($east - $west) / ([llength $ports] - 1)}]

# Track offset and pitch (um) of each pin layer, from the platform's tracks
set tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}

set index 0
foreach port $ports {
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  lassign [dict get $tracks $layer] offset pitch width
  set x [expr {$west + $index * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $port -layer $layer -location [list $x $north] \
    -pin_size [list $width 0.4] -force_to_die_boundary
  incr index
}

puts "pins: [llength $ports] pins on the north edge, one every [format %.3f $step] um"
