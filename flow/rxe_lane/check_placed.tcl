# ============================================================================
# check_placed.tcl : constraint, macro and supply checks after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block    [ord::get_db_block]
set failures {}

# ============================================================================
# Constraints
# ============================================================================

# Unconstrained endpoints, unclocked registers, missing port delays, loops
if {![check_setup -verbose]} {
  lappend failures "check_setup is not clean"
}

# ============================================================================
# Macros
# ============================================================================

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 6} {
  lappend failures "[llength $macros] macros placed, expected 6"
}

# ============================================================================
# Supplies
# ============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are unconnected"
}

# Cells are not in rows yet, so only fixed instances (taps, macros) are traced
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -floorplanning} message]} {
    lappend failures "$supply grid: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
  puts "check_placed: FAIL $failure"
}
if {[llength $failures]} {
  error "check_placed: [llength $failures] failures"
}
puts "check_placed: constraints, [llength $macros] macros and supplies pass"
