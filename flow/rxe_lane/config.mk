# ============================================================================
# config.mk : ORFS settings of the match lane
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = rxe_lane
export DESIGN_NICKNAME = rxe_lane

LANE_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(LANE_DIR)/../..)
export LANE_DIR PROJECT_DIR

# ============================================================================
# Synthesis
# ============================================================================

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)) \
                            $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export SDC_FILE           = $(LANE_DIR)/rxe_lane.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export CORNER             = WC

# The SDC sets its period through a variable, which the stock parser can't read
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The macros are black boxes from their Liberty views, never the models in rtl/macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Wire RC per layer, fitted to sign-off's extraction (flow/common)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/layer_rc.tcl

# Read only where a session loads the typical corner alone (lane views)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

# 11,068 um2 of cells after the scan swap and SRAMs at 54% give 20,496 um2 of
# core, 110.016 by 186.3 um, inside a 1.08 um margin that holds the pins
export DIE_AREA  = 0 0 112.176 188.46
export CORE_AREA = 1.08 1.08 111.096 187.38

export PRE_FLOORPLAN_TCL   = $(LANE_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export PDN_TCL             = $(LANE_DIR)/pdn.tcl

# Pins go in as the footprint script, so that the IO placement stage keeps them
export FOOTPRINT_TCL = $(LANE_DIR)/pins.tcl

export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ============================================================================
# Placement
# ============================================================================

# At 0.60 the cells crowded the north half and left the south-east quarter
# nearly empty (lane run 13); 0.50 spreads them over the whole band
export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(LANE_DIR)/after_global_place.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================

# A branch may take up to 90% of its region's sink clusters (default 60%).
# The staging registers of a context are spread unevenly over 46 x 149 um,
# and at 60% the builder pushed clusters into the far branch, whose nets
# then reached 145 ps of slew on global-route wires (lane run 16).
# CTS_ARGS replaces the stock argument list, so the buffer list is in it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12_ASAP7_75t_L -clustering_unbalance_ratio 0.9

# The tree builder sizes its sink clusters itself. A fixed diameter of 30 um
# turned that off and left the staging registers' gated trees with 8 leaf
# buffers in place of 27, and 114 clock pins over the slew limit (lane run
# 15), so none is given.
export PRE_CTS_TCL  = $(LANE_DIR)/before_cts.tcl

# Timing is repaired in the hook, after the SDC has been read again against
# the built tree. SDC_FILE is no longer set there, so the path goes as LANE_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LANE_DIR)/after_cts.tcl
export LANE_SDC               = $(LANE_DIR)/rxe_lane.sdc

# Hold is repaired to 10 ps. Flat timing at the cluster reads hold inside the
# lane 4 to 6 ps worse than the lane alone, and the rest covers the step from
# estimated to extracted wires.
export HOLD_SLACK_MARGIN = 10

# Every repair_design (after placement, after the tree, after global route)
# aims 15% under the slew limit and 10% under the capacitance limit: on lane
# run 15 detailed route lengthened the repaired nets and 92 pins ended over
# the 320 ps limit at the slow corner, the worst by 14%
export SLEW_MARGIN = 15
export CAP_MARGIN  = 10

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(LANE_DIR)/before_global_route.tcl

# Delay cells on input paths again, against global routing parasitics
export PRE_DETAIL_ROUTE_TCL = $(LANE_DIR)/before_detail_route.tcl

# Run 12 cleared all but one marker by pass 7, and passes 8 to 42 changed
# nothing. The router stops at pass 12, and the nets at the markers left
# are routed again by eco/reroute/reroute_nets.tcl.
export DETAILED_ROUTE_END_ITERATION = 12
