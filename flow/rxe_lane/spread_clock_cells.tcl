# ============================================================================
# spread_clock_cells.tcl : clock gates and tree roots on a coarse grid
# ============================================================================

# Gates whose registers share the same slices land on one centroid, and the
# tree builder stacks its root buffers beside them. Their clock wires then
# come down from M4 into one spot that detailed routing cannot clear. Each
# gate and tree buffer takes a slot of its own on a grid of 2.16 by 1.08 um,
# the nearest free one, before the cells around it are legalized.
proc ::spread_clock_cells {pattern slot_x slot_y} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set step_x [ord::microns_to_dbu $slot_x]
  set step_y [ord::microns_to_dbu $slot_y]
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set columns [expr {([$core xMax] - $origin_x) / $step_x}]
  set rows    [expr {([$core yMax] - $origin_y) / $step_y}]

  # Slots under a macro and its halo
  set halo [ord::microns_to_dbu 2.16]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set first_column [expr {max(0, ([$box xMin] - $halo - $origin_x) / $step_x - 1)}]
    set last_column  [expr {min($columns - 1, ([$box xMax] + $halo - $origin_x) / $step_x)}]
    set first_row    [expr {max(0, ([$box yMin] - $halo - $origin_y) / $step_y - 1)}]
    set last_row     [expr {min($rows - 1, ([$box yMax] + $halo - $origin_y) / $step_y)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        dict set taken $column,$row 1
      }
    }
  }

  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      lappend cells [list [$inst getName] $inst]
    }
  }
  if {![llength $cells]} {
    error "spread: no cell matches $pattern"
  }

  set moved 0
  set largest 0
  foreach entry [lsort -index 0 $cells] {
    set inst [lindex $entry 1]
    set box  [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home_column [expr {min($columns - 1, max(0, ($center_x - $origin_x) / $step_x))}]
    set home_row    [expr {min($rows - 1, max(0, ($center_y - $origin_y) / $step_y))}]

    # Nearest free slot, searched in growing rings
    set found ""
    for {set ring 0} {$ring < 40 && $found eq ""} {incr ring} {
      set best_distance -1
      for {set column [expr {$home_column - $ring}]} {$column <= $home_column + $ring} {incr column} {
        for {set row [expr {$home_row - $ring}]} {$row <= $home_row + $ring} {incr row} {
          if {max(abs($column - $home_column), abs($row - $home_row)) != $ring} {
            continue
          }
          if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} {
            continue
          }
          if {[dict exists $taken $column,$row]} {
            continue
          }
          set x [expr {$origin_x + $column * $step_x}]
          set y [expr {$origin_y + $row * $step_y}]
          set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set found [list $column $row $x $y]
          }
        }
      }
    }
    if {$found eq ""} {
      error "spread: no free slot near [$inst getName]"
    }

    lassign $found column row x y
    dict set taken $column,$row 1
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    set largest [expr {max($largest, $distance)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "spread: %d clock cells on %.2f x %.2f um slots, largest move %.2f um" \
    $moved $slot_x $slot_y [ord::dbu_to_microns $largest]]
}
