# ============================================================================
# gate_enables.tcl : buffer slow clock gate enables at their drivers
# ============================================================================

# A clock gate is clocked about 200 ps ahead of its registers, and its setup
# time grows with the enable's slew: 92 ps at 226 ps, against about 30 ps at
# 40 ps. repair_timing left such an enable with an AOI21x1 driving 19 fF of
# wire (lane run 17, lane_route_9). Each enable whose slew at the gate
# exceeds the limit at the slow corner gets a buffer beside its driver, so
# that the driver sees one short net and the buffer the long one.
proc ::buffer_gate_enables {slew_limit buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach pin [get_pins -hierarchical *u_icg/ENA] {
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    # insert_buffer appends a number to each name
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
      -buffer_name gate_enable_buffer -net_name gate_enable_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "gate enable: [$net getName] at $name, [format %.1f $slew] ps, buffered at [[$driver getInst] getName]"
    incr count
  }
  puts "gate enable: $count enables buffered"
}
