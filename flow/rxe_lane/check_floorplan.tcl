# ============================================================================
# check_floorplan.tcl : placed lane against its floorplan and scan targets
# ============================================================================

# openroad -exit check_floorplan.tcl, with LANE_ODB and LANE_CONFIG set

foreach name {LANE_ODB LANE_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "check_floorplan: $name does not name a readable file"
  }
}

set failures {}

# ============================================================================
# Flow settings
# ============================================================================

set settings [dict create]
set config [open $::env(LANE_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

foreach key {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $key]} {
    error "check_floorplan: $key is not set in $::env(LANE_CONFIG)"
  }
}

set lane_layers {M1 M2 M3 M4 M5 M6}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M6"} {
  lappend failures "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M6"
}
if {[dict get $settings MIN_ROUTING_LAYER] ni $lane_layers} {
  lappend failures "MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER] is outside M1 to M6"
}
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
if {$halo_x <= 0 || $halo_y <= 0} {
  lappend failures "macro keep-outs of $halo_x by $halo_y um"
}

# ============================================================================
# Database
# ============================================================================

read_db $::env(LANE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_floorplan: $::env(LANE_ODB) holds no design"
}
set die  [$block getDieArea]
set core [$block getCoreArea]

# ============================================================================
# Utilization
# ============================================================================

# Standard cells and macros over the core, as initialize_floorplan counts it
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set instance_area [expr {$instance_area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $instance_area / ([$core dx] * double([$core dy]))}]
if {$utilization < 50.0 || $utilization > 58.0} {
  lappend failures [format "utilization %.1f%% is outside 50 to 58%%" $utilization]
}

# ============================================================================
# Pins
# ============================================================================

set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          lappend failures "supply pin $name is on $layer, not M6"
        }
      } elseif {$layer ni {M3 M5} || [$box yMax] != [$die yMax]} {
        lappend failures "pin $name is on $layer at y [ord::dbu_to_microns [$box yMax]], not on the north edge on M3 or M5"
      }
    }
  }
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}

# ============================================================================
# Macros
# ============================================================================

# place_macro puts macros on the pin tracks, up to a track short of an edge
set flush [ord::microns_to_dbu 0.1]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set column_x {}
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  switch $master {
    fakeram_256x64 {
      if {$orient ne "MY" || abs([$box xMin] - [$core xMin]) > $flush} {
        lappend failures "$name is $orient at x [ord::dbu_to_microns [$box xMin]], not MY on the west core edge"
      }
      lappend column_x [$box xMin]
    }
    fakeram7_64x256 {
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$orient ne "R0" || abs([$box xMax] - [$core xMax]) > $flush || $centre_y < $core_centre_y} {
        lappend failures "$name is $orient at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]], not R0 on the east core edge in the northern half"
      }
    }
    default {
      lappend failures "$name is an unplanned macro $master"
    }
  }

  # Keep-out: no row may come within the halo of a macro
  set keep_x [ord::microns_to_dbu $halo_x]
  set keep_y [ord::microns_to_dbu $halo_y]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $keep_x && [$box xMin] - $keep_x < [$row_box xMax]
        && [$row_box yMin] < [$box yMax] + $keep_y && [$box yMin] - $keep_y < [$row_box yMax]} {
      lappend failures "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}
if {$macro_count != 6 || [llength [lsort -unique $column_x]] != 1} {
  lappend failures "$macro_count macros, header and list SRAMs in [llength [lsort -unique $column_x]] columns"
}

# ============================================================================
# Scan chains
# ============================================================================

# The scan inputs reached from a net, through buffers, and whether it
# reaches a scan_out port
proc ::scan_loads {net} {
  set inputs {}
  set port ""
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend inputs $iterm
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      lassign [::scan_loads [[[$iterm getInst] findITerm Y] getNet]] more more_port
      lappend inputs {*}$more
      if {$more_port ne ""} {
        set port $more_port
      }
    }
  }
  return [list $inputs $port]
}

# The clock port that a register clock pin is reached from, through gates and buffers
proc ::clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set chained 0
set longest 0
for {set chain 0} {$chain < 12} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  lassign [::scan_loads [$bterm getNet]] inputs port
  set length 0
  set roots {}
  while {[llength $inputs] == 1 && $length <= 12000} {
    set flop [[lindex $inputs 0] getInst]
    incr length
    lappend roots [::clock_root [$flop findITerm CLK]]
    lassign [::scan_loads [[$flop findITerm QN] getNet]] inputs port
  }
  if {[llength $inputs] > 1} {
    lappend failures "chain $chain forks after $length flops"
  }
  if {$port ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain ends at '$port' after $length flops, not at scan_out\[$chain\]"
  }
  if {$length > 1000} {
    lappend failures "chain $chain holds $length flops, over 1000"
  }
  if {[llength [lsort -unique $roots]] != 1 || [lindex $roots 0] ne "core_clk"} {
    lappend failures "chain $chain is clocked from [lsort -unique $roots], not core_clk alone"
  }
  incr chained $length
  set longest [expr {max($longest, $length)}]
}

set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flop_count
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    lappend failures "[$inst getName] is a $master, outside the chains"
  }
}
if {$chained != $flop_count} {
  lappend failures "$chained of $flop_count scan flops are on the chains"
}

# ============================================================================
# Verdict
# ============================================================================

puts [format "check_floorplan: utilization %.1f%%, %d signal pins, %d macros, %d flops in 12 chains of at most %d" \
  $utilization $signal_pins $macro_count $chained $longest]
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: PASS"
