# ============================================================================
# clock_branches.tcl : slow clock branch nets found and mended
# ============================================================================

# Top run 19's level-3 buffer clkbuf_3_5_0 stood beside its dummy load,
# 40 to 60 um west of 11 of its 12 leaf buffers. The router took that net
# 166 um up and down on M5, and the leaves' inputs read 420 ps of slew at
# the slow corner, which put the merger's port registers 180 ps behind the
# port reference at the fast corner. Global route had already shown 160 ps
# on that wire. The lane trunk's last net, 185 um across, read up to
# 347 ps. Loads of a buffer over the slew limit (ps, slow corner) are
# grouped, each group within the span (um). When one group holds every
# load but the dummy loads, the buffer moves to its centre and the dummy
# loads move with it. Otherwise each group gets a buffer of its own at its
# centre, fed from the net.

proc clock_branch_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc clock_branch_row_location {master x y} {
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

# Groups of loads by single linkage
proc clock_branch_groups {loads span} {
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
  return $groups
}

# Change lines in the form that route_apply.tcl reads
proc clock_branch_changes {branch_limit span_um} {
  set block [ord::get_db_block]
  set span [expr {$span_um * [$block getDbUnitsPerMicron]}]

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

  set changes {}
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
    # A net from a clock gate or a port stays as it is, because moving its
    # driver would move the logic before it
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "clock branches: $name is not driven by a buffer, left as it is"
      continue
    }

    set master [$driver getMaster]
    set groups [clock_branch_groups $loads $span]
    if {[llength $groups] == 1} {
      set centre [clock_branch_centre $loads]
      lassign [clock_branch_row_location $master {*}$centre] x y orient
      lappend changes [list eco_place [$driver getName] [$master getName] $x $y $orient]
      foreach iterm $dummies {
        set dummy [$iterm getInst]
        lassign [clock_branch_row_location [$dummy getMaster] {*}$centre] x y orient
        lappend changes [list eco_place [$dummy getName] [[$dummy getMaster] getName] $x $y $orient]
      }
      puts "clock branches: $name, [llength $loads] loads, [$driver getName] moved to their centre"
      continue
    }

    foreach group $groups {
      while {[$block findInst clkbuf_branch_split_$split] ne "NULL"} {
        incr split
      }
      set buffer clkbuf_branch_split_$split
      set output clknet_branch_split_$split
      incr split
      lassign [clock_branch_row_location $master {*}[clock_branch_centre $group]] x y orient
      lappend changes [list eco_net $output]
      lappend changes [list eco_cell $buffer [$master getName] $x $y $orient]
      lappend changes [list eco_pin $buffer A $name]
      lappend changes [list eco_pin $buffer Y $output]
      foreach iterm $group {
        lappend changes [list eco_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $output]
      }
      puts "clock branches: $name, [llength $group] loads on $buffer"
    }
  }
  puts "clock branches: [dict size $branches] branch nets over $branch_limit ps"
  return $changes
}

# Changes made at once on a placed database without detailed routes. The
# caller legalizes and routes the nets again.
proc clock_branch_apply {changes} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  foreach line $changes {
    lassign $line command name
    switch $command {
      eco_net {
        odb::dbNet_create $block $name
      }
      eco_cell {
        lassign $line command name master x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      eco_place {
        lassign $line command name master x y orient
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      eco_pin {
        lassign $line command name pin net_name
        set iterm [[$block findInst $name] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect [$block findNet $net_name]
      }
      default {
        error "clock branches: unknown change $command"
      }
    }
  }
}
