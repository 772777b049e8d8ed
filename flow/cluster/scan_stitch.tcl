# ============================================================================
# scan_stitch.tcl : stitch the top's scan chains by location
# ============================================================================

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
# The clock net is followed back through clock gates and buffers to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains {core_clk {} apb_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 131 "[$inst getName] is clocked from '$port'."
  }
  lassign [$inst getLocation] x y
  set branch [[[$inst findITerm CLK] getNet] getName]
  dict lappend domains $port [list $inst $branch [expr {$x / $micron}] [expr {$y / $micron}]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Flops of one clock branch stay together. Branches are taken west to east
# by their centre, and each branch is walked in 10.8 um bands, alternately
# west and east, so that every link is short.
proc order_by_location {flops} {
  set branches {}
  foreach flop $flops {
    dict lappend branches [lindex $flop 1] $flop
  }
  set centred {}
  dict for {branch members} $branches {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 2]}]
    }
    lappend centred [list [expr {$sum / [llength $members]}] $members]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $centred] {
    set bands {}
    foreach member [lindex $entry 1] {
      dict lappend bands [expr {int([lindex $member 3] / 10.8)}] $member
    }
    set direction -increasing
    foreach band [lsort -integer [dict keys $bands]] {
      lappend ordered {*}[lsort -real $direction -index 2 [dict get $bands $band]]
      set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
  }
  return [lmap flop $ordered {lindex $flop 0}]
}

# A chain must not end on the first stage of a synchronizer, so the last
# other flop is moved to the end.
proc end_off_synchronizer {chain} {
  if {![string match *stage1* [[lindex $chain end] getName]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $chain $index] getName]]} {
      set flop [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $flop]]
    }
  }
  utl::error FLW 132 "Chain holds only synchronizer stages."
}

set core_flops [order_by_location [dict get $domains core_clk]]
set apb_flops  [order_by_location [dict get $domains apb_clk]]

set chains {}
set chain_length [expr {int(ceil([llength $core_flops] / 4.0))}]
for {set index 0} {$index < 4} {incr index} {
  set first [expr {$index * $chain_length}]
  dict set chains [expr {48 + $index}] [lrange $core_flops $first [expr {$first + $chain_length - 1}]]
}
dict set chains 52 $apb_flops

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Remove a net's driver chain of buffers and tie cells once nothing reads it.
proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

# A new port buffer starts 2 um inside the pin and is legalized later.
proc port_buffer {name port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - 2 * [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

dict for {chain flops} $chains {
  if {[llength $flops] == 0} {
    utl::error FLW 133 "Chain $chain is empty."
  }
  if {[llength $flops] > 1000} {
    utl::error FLW 134 "Chain $chain holds [llength $flops] flops, over 1,000."
  }
  set flops [end_off_synchronizer $flops]

  # Chain input
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  set head [odb::dbNet_create $block "scan_chain_${chain}_head"]
  set buffer [port_buffer "scan_in_buffer_$chain" $in_port]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $head

  # Links
  set previous $head
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
  }

  # Chain output
  # The RTL drives the top's scan outputs low. That driver is removed, or the
  # port is moved to a net of its own where the constant has other readers,
  # and the last flop then drives the port through a new buffer.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set readers [lsearch -all -not [lmap iterm [$out_net getITerms] {$iterm isOutputSignal}] 1]
  if {[llength $readers] > 0} {
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_chain_${chain}_tail"]
    $out_port connect $out_net
  } else {
    foreach iterm [$out_net getITerms] {
      set old_driver [$iterm getInst]
      set old_input [$old_driver findITerm A]
      set old_input [expr {$old_input eq "NULL" ? "NULL" : [$old_input getNet]}]
      $iterm disconnect
      odb::dbInst_destroy $old_driver
      remove_unread $old_input
    }
  }
  set buffer [port_buffer "scan_out_buffer_$chain" $out_port]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  utl::info FLW 135 "Chain $chain: [llength $flops] flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]."
}

# Supplies of the new port buffers
global_connect
