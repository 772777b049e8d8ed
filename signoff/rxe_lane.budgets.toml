# ============================================================================
# rxe_lane.budgets.toml : lane port budgets at the cluster boundary
# ============================================================================

# Every lane port meets a register inside the lane within 20% of the period,
# so the cluster side of each path gets the other 80% (0.94 of 1.176 ns).
# The cluster holds each input for at least 30 ps after the mean arrival.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.03, 0.94]
output_ns = [0.0, 0.94]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Shift runs at 10 ns, and the cluster's scan paths get the same 40%
# as its own scan ports. The cluster drives the lane inputs from the same
# registers and wires as in functional mode, so the 30 ps hold holds too.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.03, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0
