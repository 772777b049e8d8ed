# ============================================================================
# scan_replace.tcl : swap every flip-flop for its scan twin
# ============================================================================

# Runs before the core is sized, so the utilization counts the scan flops.
# The swap is done in odb because the stock scan_replace fails on this kit.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flops to swap
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    lappend flops $inst SDFHx${drive}_ASAP7_75t_$vt
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDF)} $master]} {
    # SDFH has only QN and no reset, so any other storage cell needs RTL work
    error "scan: [$inst getName] is a $master, which has no scan twin"
  }
}

# ----------------------------------------------------------------------------
# Swap, keeping names and nets
# ----------------------------------------------------------------------------

foreach {inst scan_name} $flops {
  set name  [$inst getName]
  set pins  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

puts "scan: [expr {[llength $flops] / 2}] flops replaced by SDFH"
