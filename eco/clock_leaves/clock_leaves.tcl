# ============================================================================
# clock_leaves.tcl : slow clock leaves and branches mended
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PROJECT_DIR)/flow/common/add_slvt.tcl
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Sign-off's parasitics of the slow corner, from the run given
set spef $::env(CLOCK_LEAF_SPEF_DIR)/SS.spef
if {![file exists $spef]} {
  error "clock leaves: no $spef"
}
log_cmd read_spef $spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Leaves with slow clock pins
# ----------------------------------------------------------------------------
# Sign-off allows 60 ps of clock pin slew at the typical corner. Top run 18
# read 79 ps at the slow corner and 78 ps at the typical corner on the 13
# flops of one leaf, whose net the router had taken 60 um round on M2 and
# M3 from a buffer 14 um away. A leaf with a pin over CLOCK_LEAF_SLEW (ps,
# slow corner) gets its buffer at the centre of its flops.
set limit $::env(CLOCK_LEAF_SLEW)
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew <= $limit} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set leaves [$net getName] $net
  puts "clock leaves: [get_full_name $pin] [format %.1f $slew] ps"
}

# ----------------------------------------------------------------------------
# Slow branch nets
# ----------------------------------------------------------------------------
# Top run 19's level-3 buffer clkbuf_3_5_0 stood beside its dummy load,
# 40 to 60 um west of 11 of its 12 leaf buffers. The router took that net
# 166 um up and down on M5, and the leaves' inputs read 420 ps of slew at
# the slow corner, which put the merger's port registers 180 ps behind the
# port reference at the fast corner. The lane trunk's last net, 185 um
# across, read up to 347 ps. Loads of a buffer over CLOCK_BRANCH_SLEW (ps,
# slow corner) are grouped, each group within CLOCK_BRANCH_SPAN um. When
# one group holds every load but the dummy loads, the buffer moves to its
# centre and the dummy loads move with it. Otherwise each group gets a
# buffer of its own at its centre, fed from the net.
proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc row_location {master x y} {
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return [list $x [$box yMin] [$row getOrient]]
    }
  }
  return [list $x $y R0]
}

set branch_limit $::env(CLOCK_BRANCH_SLEW)
set span [expr {$::env(CLOCK_BRANCH_SPAN) * $micron}]
set branches {}
foreach pin [get_pins -hierarchical {clkbuf_*/A delaybuf_*/A}] {
  set slew [get_property $pin slew_max]
  if {$slew <= $branch_limit} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set branches [$net getName] $net
  puts "clock branches: [get_full_name $pin] [format %.1f $slew] ps"
}

set branch_changes {}
set split 0
dict for {name net} $branches {
  set driver ""
  set loads {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "clock branches: $name has no buffer driving it"
  }

  # Groups by single linkage
  set groups {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [$member getAvgXY] found member_x member_y
        if {abs($x - $member_x) + abs($y - $member_y) <= $span} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [linsert $rest end [linsert $joined end $iterm]]
  }

  set master [$driver getMaster]
  if {[llength $groups] == 1} {
    lassign [row_location $master {*}[centre_of $loads]] x y orient
    lappend branch_changes [list eco_place [$driver getName] [$master getName] $x $y $orient]
    foreach iterm $dummies {
      set dummy [$iterm getInst]
      lassign [row_location [$dummy getMaster] {*}[centre_of $loads]] x y orient
      lappend branch_changes [list eco_place [$dummy getName] [[$dummy getMaster] getName] $x $y $orient]
    }
    puts "clock branches: $name, [llength $loads] loads, [$driver getName] moved to their centre"
    continue
  }
  foreach group $groups {
    set buffer clkbuf_branch_split_$split
    set output clknet_branch_split_$split
    incr split
    lassign [row_location $master {*}[centre_of $group]] x y orient
    lappend branch_changes [list eco_net $output]
    lappend branch_changes [list eco_cell $buffer [$master getName] $x $y $orient]
    lappend branch_changes [list eco_pin $buffer A $name]
    lappend branch_changes [list eco_pin $buffer Y $output]
    foreach iterm $group {
      lappend branch_changes [list eco_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $output]
    }
    puts "clock branches: $name, [llength $group] loads on $buffer"
  }
}

# ----------------------------------------------------------------------------
# Change script
# ----------------------------------------------------------------------------
set changes [open $::env(RESULTS_DIR)/5_7_clock_leaves.changes.tcl w]
puts $changes "# Generated by eco/clock_leaves/clock_leaves.tcl; read by route_apply.tcl"
foreach line $branch_changes {
  puts $changes $line
}
dict for {name net} $leaves {
  set driver ""
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "clock leaves: $name has no buffer driving it"
  }
  set master [$driver getMaster]
  set x [expr {$sum_x / $sinks - [$master getWidth] / 2}]
  set y [expr {$sum_y / $sinks - [$master getHeight] / 2}]
  set orient [$driver getOrient]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set y [$box yMin]
      set orient [$row getOrient]
      break
    }
  }
  lassign [$driver getLocation] old_x old_y
  puts $changes [list eco_place [$driver getName] [$master getName] $x $y $orient]
  puts "clock leaves: $name, $sinks sinks, [$driver getName] from\
    ([expr {$old_x / double($micron)}], [expr {$old_y / double($micron)}]) to\
    ([expr {$x / double($micron)}], [expr {$y / double($micron)}])"
}
close $changes
puts "clock leaves: [dict size $leaves] leaves over $limit ps, [dict size $branches] branch nets over $branch_limit ps"
