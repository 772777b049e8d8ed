# ============================================================================
# port_buffers.tcl : port buffers moved under their pins
# ============================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

# The global placer pulls each port buffer towards its loads, which left the
# port net of in_flow[7] 130 ps long. Every buffer on a stream, match,
# APB or reset port is moved to the top row under its pin, and the long wire
# is then driven from inside, where repair can size and buffer it.
set row_height [expr {round(0.270 * $micron)}]
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(in|match|apb)_|_rst_n$} $name] || $name eq "apb_clk"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }

  # Timing-driven placement may have resized the port buffer, so any lone
  # buffer on the port net counts. Constant outputs are driven by tie cells.
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set port_buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} {
    continue
  }

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$port_buffer getMaster] getWidth] / 2}]
  set y [expr {[$core yMax] - $row_height}]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  incr moved
}
utl::info FLW 142 "Moved $moved port buffers under their pins."
