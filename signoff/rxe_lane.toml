# ============================================================================
# rxe_lane.toml : sign-off configuration of the match lane
# ============================================================================

include  = ["signoff/rxe_lane.limits.toml", "signoff/rxe_lane.budgets.toml"]
design   = "designs/rxe_lane.json"
patience = 3

[files]
synth = "build/rxe_lane/results/asap7/rxe_lane/base/1_2_yosys.v"
odb   = "build/rxe_lane/results/asap7/rxe_lane/base/6_final.odb"
gds   = "build/rxe_lane/results/asap7/rxe_lane/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/rxe_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rxe_lane/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# The cluster's store macros, which the lane's bench runs around it
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
