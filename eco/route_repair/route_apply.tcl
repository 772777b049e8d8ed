# ============================================================================
# route_apply.tcl : the route repair's changes on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db    [ord::get_db]

remove_fillers

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# Each net that a change touches loses its wires and is routed again
set ::touched {}

proc ::eco_mark {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set ::touched [$net getName] 1
    }
  }
}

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
  ::eco_mark $inst
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [::eco_master $master]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
}

# Every net of a cell with a changed pin is routed again too. The router
# otherwise stopped in its third pass on such a cell's untouched scan input
# (DRT-1231, no access point).
proc ::eco_pin {name pin net_name} {
  set inst  [$::block findInst $name]
  ::eco_mark $inst
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  if {$net_name ne ""} {
    $iterm connect [$::block findNet $net_name]
    dict set ::touched $net_name 1
  }
}

source $::env(RESULTS_DIR)/5_5_route_repair.changes.tcl
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
set freed 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
}
puts "eco: [dict size $::touched] nets touched, $freed wires removed"

# The global router takes only the nets without wires
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_route_repair_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Long new nets can break the antenna rule, so diodes go in and the router
# runs again, twice at most
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_route_repair_antennas.log

if {![design_is_routed]} {
  error "eco: design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
