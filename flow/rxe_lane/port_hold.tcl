# ============================================================================
# port_hold.tcl : delay cells on hold misses from input ports
# ============================================================================

# repair_timing leaves hold misses on paths from input ports (RSZ-0064),
# where the port registers are clocked after the mean arrival that the input
# delays count from. Each failing pin gets the smallest delay cell in a
# round, while its setup slack stays above setup_floor (ps), until the hold
# margin is met. After each round the update script places the new cells and
# refreshes the parasitics.
proc ::lane_port_hold {setup_floor update} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set delay_cell  HB1xp67_ASAP7_75t_L
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend data_inputs $port
    }
  }

  for {set round 1} {$round <= 5} {incr round} {
    set short {}
    foreach corner {slow fast} {
      foreach path_end [find_timing_paths -from $data_inputs -path_delay min -corner $corner \
                          -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
        lappend short [get_full_name [$path_end pin]]
      }
    }
    set inserted 0
    foreach name [lsort -unique $short] {
      set pin [get_pins $name]
      if {[get_property $pin slack_max] < $setup_floor} {
        continue
      }
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name port_hold
      incr inserted
    }
    uplevel #0 $update
    puts "port hold: round $round, $inserted delay cells on [llength [lsort -unique $short]] input endpoints"
    if {!$inserted} {
      break
    }
  }
}
