# ============================================================================
# pre_cts.tcl : macro clock pins off the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7 (12 to 20 ohm/um). With the M5 figure the tree came out 75 ps
# shorter.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Store and lane clock pins
# ----------------------------------------------------------------------------
# The tree builder puts every block and every clock gate on one macro tree,
# and balances it against the registers by delay buffers. With the lanes'
# insertion among them, the gates landed 490 ps deep and the gated flops up
# to 550 ps after the free ones. The lanes and SRAMs are therefore taken off
# here, the tree is built on the top's own flops and gates, and post_cts.tcl
# hangs the SRAMs on the register tree and the lanes on a trunk of their own.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match fakeram7_* $master_name]} {
    set pin_name clk
  } elseif {$master_name eq "rxe_lane"} {
    set pin_name core_clk
  } else {
    continue
  }
  set clock_pin [$inst findITerm $pin_name]
  lappend ::macro_clock_pins [list [$inst getName] $pin_name [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 161 "Took [llength $::macro_clock_pins] macro clock pins off the tree."
