# ============================================================================
# route_repair.tcl : timing and slew repair on the routed top's parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/common/add_slvt.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# On a routed design repair_timing rebuilds every changed net from the global
# routes that the router derives from the drawn wires, and it stops on nets
# whose wires it can't follow (RSZ-0074). The repair therefore works on a
# copy in memory without signal wires. The extracted values, read by net
# name, serve the nets that it leaves alone, and a net that it changes is
# estimated from placement. route_apply.tcl then makes the same changes on
# the routed database.
# REPAIR_SPEF_DIR names a sign-off run's parasitics (SS.spef and FF.spef),
# which the repair then reads in place of the flow's own extraction
if {[info exists ::env(REPAIR_SPEF_DIR)] && $::env(REPAIR_SPEF_DIR) ne ""} {
  read_spef -corner slow $::env(REPAIR_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(REPAIR_SPEF_DIR)/FF.spef
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
est::set_parasitics_src placement
set_propagated_clock [all_clocks]

proc ::eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set slew_violators [sta::max_slew_violation_count]
  set cap_violators  [sta::max_capacitance_violation_count]
  puts "eco: $label slew violators $slew_violators capacitance violators $cap_violators"
}
::eco_report "before repair"

# ----------------------------------------------------------------------------
# Netlist and placement before the repair
# ----------------------------------------------------------------------------
proc ::eco_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
set placement_before {}
set nets_before {}
set net_names_before {}
foreach net [$block getNets] {
  dict set net_names_before [$net getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set placement_before $name [::eco_place $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets_before $name/[[$iterm getMTerm] getName] [$net getName]
    }
  }
}

# REPAIR_FIRST_CHANGES names a change script of cell moves (the clock leaf
# step's), which is made here ahead of the repair. Its moves then reach the
# routed database in the same apply step as the repair's own changes, and
# the moved cells' nets are estimated from placement during the repair.
if {[env_var_exists_and_non_empty REPAIR_FIRST_CHANGES]} {
  set first_moves 0
  set first [open $::env(REPAIR_FIRST_CHANGES)]
  foreach line [split [read $first] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {[lindex $line 0] ne "eco_place" || [llength $line] != 6} {
      error "eco: REPAIR_FIRST_CHANGES holds a line other than a cell move: $line"
    }
    lassign $line - name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: REPAIR_FIRST_CHANGES moves $name, which the database doesn't hold"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "eco: REPAIR_FIRST_CHANGES gives $name the master $master; only moves are made here"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr first_moves
  }
  close $first
  puts "eco: $first_moves cells moved from $::env(REPAIR_FIRST_CHANGES)"
  ::eco_report "after the moves of $::env(REPAIR_FIRST_CHANGES)"
}

# Moves the cell that now drives a load pin onto the load's location
# A lane's pin is placed by its pin shape, since the lane's own location is
# its corner (top run 18 put 29 delay cells there, up to 1.07 ns of slew).
proc ::eco_place_at_load {load} {
  set net [$load getNet]
  lassign [$load getAvgXY] found x y
  if {!$found} {
    lassign [[$load getInst] getLocation] x y
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      return
    }
  }
  error "eco: no driver found for [[$load getInst] getName]/[[$load getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A later round names its moves in REPAIR_SETUP_SEQUENCE (vt_swap on the
# lane), and then repairs setup alone. A threshold voltage swap keeps every
# pin shape, so the routed wires stay valid and no net is routed again.
set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
if {[env_var_exists_and_non_empty REPAIR_SETUP_SEQUENCE]} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence $::env(REPAIR_SETUP_SEQUENCE)
} else {
  source $::env(PROJECT_DIR)/flow/common/gate_enables.tcl
  ::buffer_gate_enables 60 BUFx4f_ASAP7_75t_L

  # Threshold voltage swaps keep every pin shape and route no net, so they
  # go first with a wider margin (REPAIR_SWAP_MARGIN, ps), which covers the
  # error of the placement estimate on the nets that later moves change
  if {[env_var_exists_and_non_empty REPAIR_SWAP_MARGIN]} {
    repair_timing -setup -setup_margin $::env(REPAIR_SWAP_MARGIN) -repair_tns 100 -sequence vt_swap
    ::eco_report "after threshold voltage swaps"
  }

  # Pin swaps, gate clones and buffer removal are left out, so that every
  # change is a new buffer or a new size, and every changed net touches a
  # new or resized cell.
  # A setup margin of 30 ps changed 1,100 cells of lane run 15 and made the
  # detailed route nearly as long as the first. 10 ps covers the placement
  # estimate of the changed nets.
  repair_design -slew_margin 15 -cap_margin 10

  # repair_design judges a net by its placement estimate, so a routed net
  # that went far round keeps its extracted slew. Top run 18's second
  # repair left 65 load pins over the limit, most on a BUFx10 net of 99
  # loads (407 ps). The loads still over the limit on each net get one
  # buffer, halfway between the driver and their centre.
  set slew_loads {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_text [sta::redirect_string_end]
  foreach line [split $slew_text \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL" || [sta::pin_direction $pin] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend slew_loads [[$iterm getNet] getName] $pin
  }
  dict for {net_name pins} $slew_loads {
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set load_x 0
    set load_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set load_x [expr {$load_x + double($x) / [llength $pins]}]
      set load_y [expr {$load_y + double($y) / [llength $pins]}]
    }
    set micron [$block getDbUnitsPerMicron]
    set location [list [expr {($driver_x + $load_x) / 2.0 / $micron}] [expr {($driver_y + $load_y) / 2.0 / $micron}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location $location -buffer_name slew_split
  }
  puts "eco: [dict size $slew_loads] routed nets split for slew"
  ::eco_report "after slew splits"

  repair_timing -setup -setup_margin 10 -repair_tns 100 {*}$moves
  # The slow hold buffers are kept out, because the repair refuses a buffer
  # whose slow-corner delay exceeds the endpoint's setup slack (lane_route_9)
  set_dont_use {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$moves

  # repair_timing leaves some hold misses (RSZ-0064) where a buffer on the
  # driver would cost setup at the net's other loads, such as the
  # dispatcher's beat registers, which feed all four lanes, and the lanes'
  # scan inputs, whose views ask up to 162 ps of hold (top run 17). Each
  # such endpoint gets a delay cell at its own pin in a round, sized by the
  # miss, while its setup slack stays above a floor for that cell.
  # HOLD_LEFTOVER_MARGIN (ps) turns this on.
  if {[env_var_exists_and_non_empty HOLD_LEFTOVER_MARGIN]} {
    set leftover_margin $::env(HOLD_LEFTOVER_MARGIN)
    for {set round 1} {$round <= 6} {incr round} {
      set short {}
      foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $leftover_margin \
                          -group_path_count 10000 -endpoint_path_count 1] {
        dict set short [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
      }
      set inserted 0
      # The cell is sized by the miss, and smaller where the setup slack
      # is short of its floor. Top run 19 missed hold by 52.8 ps on the
      # merger's match_valid, clocked 194 ps after the port reference from
      # a long branch, with 190 ps of setup slack: too little for HB4, so
      # smaller cells stack up over the rounds.
      dict for {name slack} $short {
        set pin [get_pins $name]
        set miss [expr {$leftover_margin - $slack}]
        set setup_slack [get_property $pin slack_max]
        set cell ""
        foreach {size floor least} {HB4xp67_ASAP7_75t_L 300 40 HB2xp67_ASAP7_75t_L 200 20 HB1xp67_ASAP7_75t_L 100 0} {
          if {$miss > $least && $setup_slack >= $floor} {
            set cell $size
            break
          }
        }
        if {$cell eq ""} {
          continue
        }
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_leftover
        # The new cell goes onto its load's site, so that it drives a short
        # wire and the original driver's wire ends at it as it ended at the
        # load. Left where insert_buffer puts it, the cell gave 1.06 ns of
        # slew at its input in top run 17. Detailed placement then
        # legalizes it beside the load.
        ::eco_place_at_load [sta::sta_to_db_pin $pin]
        incr inserted
      }
      puts "eco: hold leftovers, round $round, $inserted delay cells on [dict size $short] endpoints"
      if {!$inserted} {
        break
      }
    }
  }
}

# Every cell that keeps its site and width is locked, so that only new and
# wider cells move, and is unlocked again afterwards
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set before [dict get $placement_before $name]
  set width_before [[[ord::get_db] findMaster [lindex $before 0]] getWidth]
  if {[lrange [::eco_place $inst] 1 end] eq [lrange $before 1 end]
      && [[$inst getMaster] getWidth] == $width_before} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
::eco_report "after repair, changed nets estimated from placement"

# ----------------------------------------------------------------------------
# Changes as a script for the routed database
# ----------------------------------------------------------------------------
set changes [open $::env(RESULTS_DIR)/5_5_route_repair.changes.tcl w]
puts $changes "# Generated by eco/route_repair/route_repair.tcl; read by route_apply.tcl"
set new_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial]} {
    dict set new_nets $name 1
  }
}
foreach name [dict keys $net_names_before] {
  dict unset new_nets $name
}
foreach name [dict keys $new_nets] {
  puts $changes "eco_net [list $name]"
}

set counts {cells 0 sizes 0 moves 0 pins 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [::eco_place $inst]
  if {![dict exists $placement_before $name]} {
    puts $changes "eco_cell [list $name] $now"
    dict incr counts cells
  } elseif {$now ne [dict get $placement_before $name]} {
    lassign [dict get $placement_before $name] master_before
    if {[lindex $now 0] ne $master_before} {
      dict incr counts sizes
    } else {
      dict incr counts moves
    }
    puts $changes "eco_place [list $name] $now"
  }
  foreach iterm [$inst getITerms] {
    set key $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set old_name [expr {[dict exists $nets_before $key] ? [dict get $nets_before $key] : ""}]
    if {$net_name ne $old_name} {
      puts $changes "eco_pin [list $name] [list [[$iterm getMTerm] getName]] [list $net_name]"
      dict incr counts pins
    }
  }
}
foreach name [dict keys $placement_before] {
  if {[$block findInst $name] eq "NULL"} {
    error "eco: the repair removed $name, which the apply script can't replay"
  }
}
close $changes
puts "eco: [dict size $new_nets] new nets, $counts"
