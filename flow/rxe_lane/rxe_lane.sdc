# ============================================================================
# rxe_lane.sdc : match lane constraints, flow and sign-off modes
# ============================================================================

# The flow reads this file alone and leaves scan_en and test_mode free, so
# that shift paths get hold repair. func.sdc and shift.sdc set lane_mode.
if {![info exists lane_mode]} {
  set lane_mode flow
}

# ============================================================================
# core_clk
# ============================================================================

if {$lane_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1176
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they take twice the cell derate.
foreach sram {fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ============================================================================
# Test pins
# ============================================================================

# test_mode reaches no logic inside the lane, so only scan_en is held
if {$lane_mode eq "func"} {
  # Functional mode: no shift, and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} elseif {$lane_mode eq "shift"} {
  # Shift mode: every scan flop takes SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Flow only: scan_en is static in use and switches only between shift and
  # capture on the 10 ns test clock, so its paths get eight core periods.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold  7 -from [get_ports scan_en]
}

# ============================================================================
# Port environment
# ============================================================================

# The lane views are written without the port driver, because
# write_timing_model would add its delay to every arc of the view.
if {![info exists lane_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Every lane input and output meets a register inside the lane, which keeps
# 20% of the period, so the cluster side is given the other 80%.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival core_clk]
set port_budget [expr {0.8 * $core_period}]

# The cluster holds each lane input for 30 ps after the mean arrival. The
# lane's port registers sit on wire-heavy leaves, which do not scale with
# the corner, so they are clocked early at SS and late at FF against the
# mean, and a window from 0 left no room for the hold delay. Shift mode
# keeps the same figure, because the same cluster registers and wires drive
# the lane inputs in both modes; with 0 there, the inputs repaired for 30 ps
# missed shift hold by up to 12 ps (lane run 17).
set input_hold 30
set inputs      [all_inputs -no_clocks]
set outputs     [all_outputs]

set_input_delay  {*}$outside -max $port_budget $inputs
set_input_delay  {*}$outside -min $input_hold   $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0            $outputs

# ============================================================================
# Scan ports
# ============================================================================

if {$lane_mode ne "shift"} {
  # scan_in and scan_out carry shift data only, which moves on the 10 ns test
  # clock, so their paths get eight core periods. The hold check stays at the
  # same edge. With scan_en low every scan flop takes D, and the testbench
  # drives noise on every scan input in its functional runs, on RTL and on
  # the netlists, with every output checked.
  set_multicycle_path -setup 8 -from [get_ports scan_in*]
  set_multicycle_path -hold  7 -from [get_ports scan_in*]
  set_multicycle_path -setup 8 -to   [get_ports scan_out*]
  set_multicycle_path -hold  7 -to   [get_ports scan_out*]
}
