# ============================================================================
# scan_swap.tcl : replace plain flops with scan flops
# ============================================================================

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN to SDFH
# Both masters drive QN only, so the chains invert at each stage. The reset
# synchronizer flops (DFFASRHQN) have no scan twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 101 "No scan twin for $master_name."
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  set out_net   [[$inst findITerm QN] getNet]
  set name      [$inst getName]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} [list CLK $clock_net D $data_net QN $out_net SE $scan_enable] {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
utl::info FLW 102 "Swapped $swapped flops for scan flops."

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFFHQ}]]
if {$plain > 0} {
  utl::error FLW 103 "$plain plain flops are left without scan."
}
