# ============================================================================
# repair_trial.tcl : repair on the routed top's own parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
puts "trial: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators -format end

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The fill cells go first, so that new buffers find room. Nets that repair
# touches lose their extracted values and are estimated from placement.
remove_fillers
repair_design -max_wire_length 150
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
estimate_parasitics -placement

puts "trial: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators -format end
orfs_write_db $::env(RESULTS_DIR)/6_repair_trial.odb
