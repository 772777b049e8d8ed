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
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["save_data[192]", "save_data[193]", "save_data[194]", "save_data[195]", "save_data[196]",
          "save_data[197]", "save_data[198]", "save_data[199]", "save_data[200]", "save_data[201]",
          "save_data[202]", "save_data[203]", "save_data[204]", "save_data[205]", "save_data[206]",
          "save_data[207]", "save_data[208]", "save_data[209]", "save_data[210]", "save_data[211]",
          "save_data[212]", "save_data[213]", "save_data[214]", "save_data[215]", "save_data[216]",
          "save_data[217]", "save_data[218]", "save_data[219]", "save_data[220]", "save_data[221]",
          "save_data[222]", "save_data[223]", "save_data[224]", "save_data[225]", "save_data[226]",
          "save_data[227]", "save_data[228]", "save_data[229]", "save_data[230]", "save_data[231]",
          "save_data[232]", "save_data[233]", "save_data[234]", "save_data[235]", "save_data[236]",
          "save_data[237]", "save_data[238]", "save_data[239]", "save_data[240]", "save_data[241]",
          "save_data[242]", "save_data[243]", "save_data[244]", "save_data[245]", "save_data[246]",
          "save_data[247]", "save_data[248]", "save_data[249]", "save_data[250]", "save_data[251]",
          "save_data[252]", "save_data[253]", "save_data[254]", "save_data[255]"]
reason = "the lane is built with NFA_POSITIONS = 192, and save words hold the active set from bit 0, zero-extended to 256 bits"

[[allow]]
what   = "unread_input"
names  = ["beat_keep[0]"]
reason = "byte enables are contiguous from bit 0 and never zero, so bit 0 of every beat is set and the last byte is found from bits 15 to 1"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane has no asynchronous reset, clock mux or bypass for test_mode to select, since its clock gates take their test enable from scan_en"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
