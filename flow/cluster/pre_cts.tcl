# ============================================================================
# pre_cts.tcl : store clock pins off the macro tree
# ============================================================================

# The tree builder puts SRAMs on the macro tree with the lanes, which is
# balanced for the lanes' insertion delay, so the SRAMs would be clocked far
# from the flops that feed them. Their clock pins are taken off here and put
# on the register tree in post_cts.tcl.
set ::store_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::store_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 161 "Took [llength $::store_clock_pins] store clock pins off the tree."
