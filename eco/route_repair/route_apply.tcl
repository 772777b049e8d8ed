# ============================================================================
# route_apply.tcl : the route repair's changes on the routed top
# ============================================================================

# ROUTE_APPLY_ODB names another database of RESULTS_DIR to make the changes
# on, and ROUTE_APPLY_CHANGES another change script
source $::env(SCRIPTS_DIR)/load.tcl
set apply_odb 6_final.odb
if {[env_var_exists_and_non_empty ROUTE_APPLY_ODB]} {
  set apply_odb $::env(ROUTE_APPLY_ODB)
}
load_design $apply_odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/common/add_slvt.tcl
set block [ord::get_db_block]
set db    [ord::get_db]
set ::eco_start [clock seconds]

proc ::eco_step {label} {
  puts "eco: $label at [expr {[clock seconds] - $::eco_start}] s"
}

log_cmd remove_fillers

# ----------------------------------------------------------------------------
# Placement before the changes
# ----------------------------------------------------------------------------
proc ::eco_place_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set placement_before {}
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] [::eco_place_of $inst]
}

# Nets that the routed database already leaves without wires (pins joined
# by abutment) are not counted as work for the router
set unwired_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    dict set unwired_before [$net getName] 1
  }
}

# ----------------------------------------------------------------------------
# Swaps that keep every pin shape
# ----------------------------------------------------------------------------
# The global router takes a master swap made during its incremental mode as
# a change of the cell's nets, which then lose their wires. A swap in place
# with the same pin shapes, such as a threshold voltage swap, is therefore
# made first, before the router's incremental mode, and the change script
# is read for it alone.
set changes_script $::env(RESULTS_DIR)/5_5_route_repair.changes.tcl
if {[env_var_exists_and_non_empty ROUTE_APPLY_CHANGES]} {
  set changes_script $::env(ROUTE_APPLY_CHANGES)
}

proc ::eco_same_pins {old_master new_master} {
  if {[$old_master getWidth] != [$new_master getWidth]} {
    return 0
  }
  foreach mterm [$old_master getMTerms] {
    set other [$new_master findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    foreach term [list $mterm $other] {
      set shapes($term) {}
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes($term) [list [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[lsort $shapes($mterm)] ne [lsort $shapes($other)]} {
      return 0
    }
  }
  return 1
}

proc ::eco_net {args} {}
proc ::eco_cell {args} {}
proc ::eco_pin {args} {}
proc ::eco_remove {args} {}
proc ::eco_place {name master x y orient} {
  set inst [$::block findInst $name]
  set old_master [$inst getMaster]
  set new_master [$::db findMaster $master]
  if {$new_master eq "NULL" || [$old_master getName] eq $master
      || [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    return
  }
  if {[::eco_same_pins $old_master $new_master]} {
    $inst swapMaster $new_master
  }
}
source $changes_script

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
log_cmd global_route -start_incremental

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# Nets on a connected or disconnected pin lose their wires
set ::changed_nets {}

proc ::eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc ::eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc ::eco_cell {name master x y orient} {
  set inst [odb::dbInst_create $::block [::eco_master $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc ::eco_place {name master x y orient} {
  set inst [$::block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [::eco_master $master]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
}

# A removed cell's nets lose their wires with it
proc ::eco_remove {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::changed_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

proc ::eco_pin {name pin net_name} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set old   [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  if {$net_name ne ""} {
    $iterm connect [$::block findNet $net_name]
    dict set ::changed_nets $net_name 1
  }
}

source $changes_script
global_connect
::eco_step "changes made"

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# A cell that keeps its site and width, such as a threshold voltage swap,
# is locked as well
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set before [dict get $placement_before $name]
  if {[lrange [::eco_place_of $inst] 1 end] eq [lrange $before 1 end]
      && [[$inst getMaster] getWidth] == [[::eco_master [lindex $before 0]] getWidth]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets whose pins changed or moved
# ----------------------------------------------------------------------------
# A new size with the same pin shapes, such as a threshold voltage swap,
# leaves the net's wires valid, so only pins whose shapes differ count.
proc ::eco_pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set counts {new 0 moved 0 resized 0 same_pins 0}
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [::eco_place_of $inst]
  if {![dict exists $placement_before $name]} {
    dict incr counts new
    set moved 1
  } else {
    set before [dict get $placement_before $name]
    if {$now eq $before} {
      continue
    }
    set moved [expr {[lrange $now 1 end] ne [lrange $before 1 end]}]
    dict incr counts [expr {$moved ? "moved" : "resized"}]
  }
  set old_master [expr {$moved ? "NULL" : [::eco_master [lindex $before 0]]}]
  set pins_changed $moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {!$moved} {
      set old_mterm [$old_master findMTerm [$mterm getName]]
      if {$old_mterm ne "NULL"
          && [::eco_pin_shapes $old_mterm] eq [::eco_pin_shapes $mterm]} {
        dict incr counts same_pins
        continue
      }
    }
    set pins_changed 1
    dict set ::changed_nets [$net getName] 1
  }
  if {$pins_changed} {
    set box [$inst getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ----------------------------------------------------------------------------
# Pins beside changed cells
# ----------------------------------------------------------------------------
# The router computes pin access again for cells beside a changed one, and
# stopped on DRT-1231 at untouched scan pins there, whose own wires took the
# only access points. Nets with a pin within 1.2 um and one row of a
# changed cell lose their wires as well. Top run 21's repair stopped on the
# scan input of a flip-flop 1.06 um from a new hold cell in its row, which
# a reach of one site missed. Boxes are binned on a 5 um grid.
set site    [[lindex [$block getRows] 0] getSite]
set reach_x [expr {round(1.2 * [$block getDbUnitsPerMicron])}]
set reach_y [$site getHeight]
set bin     [expr {5 * [$block getDbUnitsPerMicron]}]
set bins    {}
foreach box $changed_boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $reach_x}]
  set y0 [expr {$y0 - $reach_y}]
  set x1 [expr {$x1 + $reach_x}]
  set y1 [expr {$y1 + $reach_y}]
  # A cell is binned by its centre, so wide cells reach 3 um past a bin
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  for {set bx [expr {($x0 - $margin) / $bin}]} {$bx <= ($x1 + $margin) / $bin} {incr bx} {
    for {set by [expr {($y0 - $margin) / $bin}]} {$by <= ($y1 + $margin) / $bin} {incr by} {
      dict lappend bins "$bx,$by" [list $x0 $y0 $x1 $y1]
    }
  }
}
set neighbour_nets 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key "[expr {(([$box xMin] + [$box xMax]) / 2) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]"
  if {![dict exists $bins $key] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $::changed_nets [$net getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    foreach area [dict get $bins $key] {
      lassign $area x0 y0 x1 y1
      if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
        dict set ::changed_nets [$net getName] 1
        incr neighbour_nets
        break
      }
    }
  }
}
puts "eco: [llength $changed_boxes] cells with new pin shapes, $neighbour_nets nets of pins beside them"

# Nets whose pins had no access point in an earlier attempt
set access_file $::env(RESULTS_DIR)/5_6_route_apply.access_nets
set access_nets {}
if {[file exists $access_file]} {
  set stream [open $access_file]
  set access_nets [split [string trim [read $stream]] \n]
  close $stream
}
foreach name $access_nets {
  dict set ::changed_nets $name 1
}

set freed 0
foreach name [dict keys $::changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
}
puts "eco: cells $counts"
puts "eco: [dict size $::changed_nets] nets changed ([llength $access_nets] for pin access), $freed wires removed"

log_cmd global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
::eco_step "global route"

# With ROUTE_APPLY_ALL_WIRES=1 every signal wire goes and the router starts
# from the guides. On the lane, two rounds that kept the untouched wires
# each stopped on DRT-1231 in their third pass at a scan pin of an untouched
# flop (net11554, then net11477), after about two hours, because the router
# computes pin access only for cells beside a change. A full route costs
# the same two hours and computes every pin's access.
if {[env_var_exists_and_non_empty ROUTE_APPLY_ALL_WIRES] && $::env(ROUTE_APPLY_ALL_WIRES)} {
  set freed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "eco: every signal wire removed ($freed), guides kept"
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# The detailed router builds every net with shapes in a tile into that
# tile's worker, so on this die a pass over wires that stay cost as much as
# a full route (70 min, over 16 GB). Every net that keeps its wires is made
# special for the detailed route, with its segments, vias and patches as
# special wires, so that the router takes them as fixed shapes. The net's
# own wire stays, and its guides are set aside until it is regular again.
proc ::eco_hold {net} {
  set swire   [odb::dbSWire_create $net ROUTED]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  set layer   ""
  set last    {}
  set patches {}
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set last  {}
      }
      4 - 5 {
        set half [expr {[$layer getWidth] / 2}]
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext $half
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $last] > 0} {
          lassign $last x0 y0 ext0
          if {$x0 != $x || $y0 != $y} {
            if {$y0 == $y} {
              if {$x0 > $x} {
                lassign [list $x $y $ext $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
              } else {
                lassign [list $x $y $ext] x1 y1 ext1
              }
              odb::dbSBox_create $swire $layer [expr {$x0 - $ext0}] [expr {$y - $half}] \
                [expr {$x1 + $ext1}] [expr {$y + $half}] STRIPE
            } else {
              if {$y0 > $y} {
                lassign [list $x $y $ext $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
              } else {
                lassign [list $x $y $ext] x1 y1 ext1
              }
              odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$y0 - $ext0}] \
                [expr {$x + $half}] [expr {$y1 + $ext1}] STRIPE
            }
          }
        }
        set last [list $x $y $ext]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        odb::dbSBox_create $swire $via $x $y STRIPE
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set last  [list $x $y [expr {[$layer getWidth] / 2}]]
      }
      8 {
        lappend patches [list $layer {*}[lrange $last 0 1]]
      }
    }
  }
  odb::delete_dbWireDecoder $decoder

  # The decoder returns a patch's offsets by reference only, so they are
  # read from the wire's own operands, in the same order
  set wire [$net getWire]
  for {set index 0} {[llength $patches] > 0 && $index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1F) == 14} {
      set patches [lassign $patches patch]
      lassign $patch patch_layer x y
      odb::dbSBox_create $swire $patch_layer \
        [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
        [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}] STRIPE
    }
  }
  $net setSpecial
}

# Holding the unchanged nets made the first pass about three times faster on
# the top, but cost over 16 GB and left markers that only new routes can
# clear, so it is chosen with ROUTE_APPLY_HOLD=1
set hold_nets [expr {[env_var_exists_and_non_empty ROUTE_APPLY_HOLD] && $::env(ROUTE_APPLY_HOLD)}]
set held_guides {}
foreach net [$block getNets] {
  if {!$hold_nets || [$net isSpecial] || [$net getWire] eq "NULL"
      || [dict exists $::changed_nets [$net getName]]} {
    continue
  }
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  dict set held_guides [$net getName] $saved
  $net clearGuides
  ::eco_hold $net
}
puts "eco: [dict size $held_guides] nets held as special wires"
::eco_step "nets held"

# ROUTE_APPLY_STOP_BEFORE_DRT=1 ends the session here, with the changes
# made and routed globally, and writes no database
if {[env_var_exists_and_non_empty ROUTE_APPLY_STOP_BEFORE_DRT] && $::env(ROUTE_APPLY_STOP_BEFORE_DRT)} {
  error "eco: stopped before detailed route (ROUTE_APPLY_STOP_BEFORE_DRT), no database written"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# A round of threshold voltage swaps alone keeps every wire, and the router
# is then not run at all, since its first pass visits every tile
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && ![dict exists $unwired_before [$net getName]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"
set_propagated_clock [all_clocks]
set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_6_route_apply_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5

# The router can stop on a pin without access point (DRT-1231), also on a
# net that kept its wires. The nets of such pins are written out, so that
# the next attempt, from the same change script, removes their wires too.
set route_log $::env(REPORTS_DIR)/5_6_route_apply_drt.log
if {$unrouted > 0 && [catch {tee -file $route_log [list log_cmd detailed_route {*}$route_args]} message]} {
  set stream [open $route_log]
  set text [read $stream]
  close $stream
  set found {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [lsearch -exact [concat $access_nets $found] [$net getName]] < 0} {
      lappend found [$net getName]
    }
  }
  if {[llength $found] > 0} {
    set stream [open $access_file a]
    puts $stream [join $found \n]
    close $stream
    puts "eco: pin access failed on nets $found, written to $access_file"
  }
  error $message
}
::eco_step "detailed route"

# Antenna repair as in the flow's own detailed route step
if {$unrouted > 0 && !$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
    && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_round 1
  if {[repair_antennas]} {
    log_cmd detailed_route {*}$route_args
  }
  while {[check_antennas] && $antenna_round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr antenna_round
  }
}

# Held nets regular again
dict for {name saved} $held_guides {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach guide $saved {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/5_6_route_apply_antennas.log

if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}
::eco_step "antennas"

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
::eco_step "written"

# ----------------------------------------------------------------------------
# Timing on global route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: slew violators [sta::max_slew_violation_count] capacitance violators [sta::max_capacitance_violation_count]"
