# ============================================================================
# kit_update.tcl : kit update bans and repair on a frozen database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KIT_UPDATE_ODB) 6_final.sdc
set block [ord::get_db_block]
set here  [file dirname [file normalize [info script]]]
set stem  $::env(RESULTS_DIR)/5_5_kit_update

# ============================================================================
# Scaled extraction
# ============================================================================

# A start without signal wires is refused, except in a trial before routing
# (KIT_UPDATE_UNROUTED=1), where every net is estimated from placement at the
# scaled wire RC and no SPEF is written
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set unrouted_trial [expr {[env_var_exists_and_non_empty KIT_UPDATE_UNROUTED] && $::env(KIT_UPDATE_UNROUTED)}]
if {!$routed && !$unrouted_trial} {
  error "kit update: $::env(KIT_UPDATE_ODB) has no signal wires, and the ECO starts from a routed database"
}
if {$routed && $unrouted_trial} {
  error "kit update: KIT_UPDATE_UNROUTED is set, but $::env(KIT_UPDATE_ODB) is routed"
}

# The frozen copy is extracted with the update's rules while its wires are
# still drawn. The report sessions read the same SPEF.
set spef $::env(RESULTS_DIR)/[file rootname $::env(KIT_UPDATE_ODB)].spef
file delete -force $spef
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(KIT_UPDATE_RCX)
  write_spef $spef
}

# As in route_repair.tcl, the repair works on a copy without signal wires,
# because repair_timing stops on nets whose drawn wires it can't follow
# (RSZ-0074). Nets that no step changes keep their extracted values, and
# every changed net is estimated from placement at the scaled wire RC.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_propagated_clock [all_clocks]

# Edits to the netlist leave nets marked stale, and repair_design stops on
# them (EST-0104) until a full estimate clears the marks. So after each
# edit every net is estimated from placement, the SPEF is read over the
# estimate, and the changed nets are estimated again. The full estimate
# also has to come before est::estimate_parasitic_net, which stops the
# session with signal 11 otherwise.
proc ::kit_update_parasitics {changed} {
  estimate_parasitics -placement
  if {$::routed} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::spef
    }
  }
  est::set_parasitics_src placement
  foreach name $changed {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      error "kit update: net $name is not in the timing network"
    }
    est::estimate_parasitic_net $net
  }
}
::kit_update_parasitics {}

proc ::kit_update_report {label} {
  puts "kit update: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "kit update: $label, slew violators [sta::max_slew_violation_count],\
    capacitance violators [sta::max_capacitance_violation_count]"
}
::kit_update_report [expr {$routed ? "frozen database, scaled extraction" : "frozen database, placement estimates"}]

# ============================================================================
# Netlist and placement before the ECO
# ============================================================================

proc ::kit_update_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc ::kit_update_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

remove_fillers
set placement_before {}
set pins_before      {}
set net_names_before {}
foreach net [$block getNets] {
  dict set net_names_before [$net getName] 1
}
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [::kit_update_place $inst]
  dict set pins_before [$inst getName] [::kit_update_pins $inst]
}

# Signal nets of every new, removed, moved or resized cell, and both nets
# of a pin that changed net
proc ::kit_update_changed_nets {} {
  set changed {}
  set present {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set pins [::kit_update_pins $inst]
    if {![dict exists $::placement_before $name]
        || [::kit_update_place $inst] ne [dict get $::placement_before $name]} {
      foreach net [dict values $pins] {
        dict set changed $net 1
      }
    }
    if {[dict exists $::pins_before $name]} {
      dict for {pin net} [dict get $::pins_before $name] {
        if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
          dict set changed $net 1
        }
      }
    }
  }
  dict for {name pins} $::pins_before {
    if {![dict exists $present $name]} {
      foreach net [dict values $pins] {
        dict set changed $net 1
      }
    }
  }
  return [dict keys $changed]
}


# ============================================================================
# Cell bans
# ============================================================================

source $here/ban_cells.tcl
set ban_totals $total

::kit_update_parasitics [::kit_update_changed_nets]
::kit_update_report "cell bans, changed nets estimated from placement"

set masters_after_bans {}
foreach inst [$block getInsts] {
  dict set masters_after_bans [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Repair
# ============================================================================

# The flow's own list stays, and the banned masters join it
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_use [get_lib_cells $banned]

# Sizing and buffering only, with the margins of route_repair.tcl, so that
# every change is a new buffer or a new size
set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_design -slew_margin 15 -cap_margin 10

# repair_design buffers a net by its placement estimate, so a routed net
# that went far round keeps its extracted slew. In the first round's route,
# wire13811 drove 300 um of wire to a load 140 um away (623 ps at the load).
# Each load pin still over the limit gets a buffer halfway between it and
# its driver, and both halves are estimated and routed again.
proc ::kit_update_slew_loads {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend names [lindex $line 0]
    }
  }
  return $names
}

set split 0
foreach name [::kit_update_slew_loads] {
  set pin [sta::find_pin $name]
  if {[sta::pin_direction $pin] ne "input"} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin -buffer_name slew_split
  set buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
  $buffer setPlacementStatus PLACED
  incr split
}
puts "kit update: $split routed nets split for slew"
if {$split} {
  ::kit_update_parasitics [::kit_update_changed_nets]
  ::kit_update_report "after slew splits, changed nets estimated from placement"
}

repair_timing -setup -setup_margin 10 -repair_tns 100 {*}$moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$moves

# ============================================================================
# Legalization
# ============================================================================

# Cells that the ECO left alone are locked, so that only new and resized
# cells move, and are unlocked again afterwards
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placement_before $name]
      && [$inst getPlacementStatus] eq "PLACED"
      && [::kit_update_place $inst] eq [dict get $placement_before $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_nets [::kit_update_changed_nets]
::kit_update_parasitics $changed_nets
::kit_update_report "after repair, changed nets estimated from placement"

# ============================================================================
# Banned instances after the repair
# ============================================================================

set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
if {$left} {
  error "kit update: $left banned instances after the repair"
}

# ============================================================================
# Changes for the routed database
# ============================================================================

# The format of route_repair.tcl, with eco_remove for the cells that a
# decomposition replaced. route_apply.tcl replays it on the frozen copy.
set new_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $net_names_before [$net getName]]} {
    dict set new_nets [$net getName] 1
  }
}
dict for {name flag} $net_names_before {
  if {[$block findNet $name] eq "NULL"} {
    error "kit update: net $name was removed, which the apply script can't replay"
  }
}

set changes [open $stem.changes.tcl w]
puts $changes "# Generated by eco/kit_update/kit_update.tcl; read by eco/route_repair/route_apply.tcl"
foreach name [dict keys $new_nets] {
  puts $changes "eco_net [list $name]"
}

set change_counts [dict create new 0 resized 0 moved 0 pins 0 removed 0 \
                     repair_inserted 0 repair_resized 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [::kit_update_place $inst]
  if {![dict exists $placement_before $name]} {
    puts $changes "eco_cell [list $name] $now"
    dict incr change_counts new
  } elseif {$now ne [dict get $placement_before $name]} {
    if {[lindex $now 0] ne [lindex [dict get $placement_before $name] 0]} {
      dict incr change_counts resized
    } else {
      dict incr change_counts moved
    }
    puts $changes "eco_place [list $name] $now"
  }
  set pins_now [::kit_update_pins $inst]
  set pins_old [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} {
      continue
    }
    set net_name [expr {[dict exists $pins_now $pin] ? [dict get $pins_now $pin] : ""}]
    set old_name [expr {[dict exists $pins_old $pin] ? [dict get $pins_old $pin] : ""}]
    if {$net_name ne $old_name} {
      puts $changes "eco_pin [list $name] [list $pin] [list $net_name]"
      dict incr change_counts pins
    }
  }

  if {![dict exists $masters_after_bans $name]} {
    dict incr change_counts repair_inserted
  } elseif {[dict get $masters_after_bans $name] ne [lindex $now 0]} {
    dict incr change_counts repair_resized
  }
}
foreach name [dict keys $placement_before] {
  if {[$block findInst $name] eq "NULL"} {
    puts $changes "eco_remove [list $name]"
    dict incr change_counts removed
  }
}
close $changes

set stream [open $stem.nets w]
puts $stream [join $changed_nets \n]
close $stream

# The database has no signal wires and no fill. It serves the report
# sessions and the banned-cell check, never the route.
write_db $stem.odb

# ============================================================================
# Summary
# ============================================================================

set summary [open $::env(REPORTS_DIR)/5_5_kit_update.txt w]
set parasitics [expr {$routed ? [file tail $::env(KIT_UPDATE_RCX)] : "placement estimates at [file tail $::env(LAYER_PARASITICS_FILE)]"}]
puts $summary "[file tail $::env(KIT_UPDATE_ODB)]: kit update bans and repair, $parasitics"
dict with ban_totals {
  puts $summary [format "%-34s %7d" "banned masters in the session" [llength $banned]]
  puts $summary [format "%-34s %7d" "banned instances before" $found]
  puts $summary [format "%-34s %7d" "resized to an allowed twin" $resized]
  puts $summary [format "%-34s %7d" "flip-flops swapped to LVT" $swapped]
  puts $summary [format "%-34s %7d" "decomposed" $decomposed]
}
dict with change_counts {
  puts $summary [format "%-34s %7d" "cells inserted by the repair" $repair_inserted]
  puts $summary [format "%-34s %7d" "routed nets split for slew" $::split]
  puts $summary [format "%-34s %7d" "cells resized by the repair" $repair_resized]
  puts $summary [format "%-34s %7d" "new cells in the change script" $new]
  puts $summary [format "%-34s %7d" "resized cells in the change script" $resized]
  puts $summary [format "%-34s %7d" "moved cells in the change script" $moved]
  puts $summary [format "%-34s %7d" "removed cells in the change script" $removed]
  puts $summary [format "%-34s %7d" "pin connections changed" $pins]
}
puts $summary [format "%-34s %7d" "new nets" [dict size $new_nets]]
puts $summary [format "%-34s %7d" "changed nets" [llength $changed_nets]]
puts $summary [format "%-34s %7d" "banned instances after" $left]
close $summary

puts [exec cat $::env(REPORTS_DIR)/5_5_kit_update.txt]
