# ============================================================================
# before_cts.tcl : clock wire estimate, scan inputs and SRAM clocks
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The trunks run on M5,
# which has 19, so the tree is built against M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Scan input buffers
# ----------------------------------------------------------------------------

# The chains are stitched after the port buffers are placed, so each scan_in
# port drives its first SI pin directly, and hold repair left those paths
# short. Each port gets a buffer below its pin. It goes in here because
# insert_buffer fails with EST-0104 once parasitics have been estimated.
set block    [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]
for {set chain 0} {$chain < 12} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set pin_x [lindex [$bterm getFirstPinLocation] 1]
  insert_buffer -net [get_nets [$bterm getName]] \
    -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_input_$chain \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr {$core_top - 2000}]]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off core_clk here and
# joined to the nearest register leaf once the tree is built.
set ::lane_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend ::lane_sram_clocks $inst
  }
}
puts "cts: [llength $::lane_sram_clocks] SRAM clock pins held off the tree"
