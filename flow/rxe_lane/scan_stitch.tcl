# ============================================================================
# scan_stitch.tcl : stitch the scan flops into chains by location
# ============================================================================

set block        [ord::get_db_block]
set chain_count  12
set chain_limit  1000
set group_band   [ord::microns_to_dbu 20]
set flop_band    [ord::microns_to_dbu 4]

# Orders {item x y} triples in horizontal bands, alternating direction
proc ::serpentine {items band} {
  set keyed {}
  foreach {item x y} $items {
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Flops by clock branch
# ----------------------------------------------------------------------------

set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend branches [$clock_net getName] $inst $x $y
}

set centres {}
dict for {branch members} $branches {
  set sum_x 0
  set sum_y 0
  foreach {inst x y} $members {
    incr sum_x $x
    incr sum_y $y
  }
  set size [expr {[llength $members] / 3}]
  lappend centres $branch [expr {$sum_x / $size}] [expr {$sum_y / $size}]
}

# ----------------------------------------------------------------------------
# One ordered list, cut into equal chains
# ----------------------------------------------------------------------------

set ordered {}
foreach branch [::serpentine $centres $group_band] {
  lappend ordered {*}[::serpentine [dict get $branches $branch] $flop_band]
}

set flop_count [llength $ordered]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $chain_limit} {
  error "scan: $flop_count flops need chains of $chain_length, over $chain_limit"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $chain_length}] \
                               [expr {($chain + 1) * $chain_length - 1}]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low. Walk back from the port through its buffer to
  # the tie cell, then move the tie's one load onto the last flop's output.
  set net    [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net    [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is not tied low through buffers"
  }
  set loads [concat [$net getBTerms] [lsearch -all -inline -not -exact [$net getITerms] $driver]]
  if {[llength $loads] != 1} {
    error "scan: the tie on scan_out\[$chain\] drives [llength $loads] loads"
  }
  set port_load [llength [$net getBTerms]]

  set load [lindex $loads 0]
  $load disconnect
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net

  # The flow buffers a port only where the RTL drives it with logic, so a
  # scan output tied straight to its port gets its buffer here, under the pin
  if {$port_load} {
    set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $load connect $port_net
    set pin  [[lindex [$load getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] \
                        [expr {[$core yMax] - [ord::microns_to_dbu 2.16]}]
    $buffer setPlacementStatus PLACED
  } else {
    $load connect $previous
  }
}

puts "scan: $flop_count flops in $chain_count chains of at most $chain_length"
