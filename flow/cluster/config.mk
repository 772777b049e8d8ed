# ============================================================================
# config.mk : ORFS settings for the cluster top
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = rxe_cluster
export DESIGN_NICKNAME = rxe_cluster

CLUSTER_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CLUSTER_DIR)/../..)
export CLUSTER_DIR PROJECT_DIR

# ----------------------------------------------------------------------------
# Hardened lane and store macros
# ----------------------------------------------------------------------------
# The lane views come from the lane's own flow, one Liberty file per corner.
RXE_LANE_VIEWS    ?= $(PROJECT_DIR)/build/rxe_lane/abstract
RXE_LANE_LEF      ?= $(RXE_LANE_VIEWS)/rxe_lane.lef
RXE_LANE_GDS      ?= $(PROJECT_DIR)/build/rxe_lane/results/asap7/rxe_lane/base/6_final.gds
export RXE_LANE_SLOW_LIB ?= $(RXE_LANE_VIEWS)/rxe_lane_slow.lib
export RXE_LANE_FAST_LIB ?= $(RXE_LANE_VIEWS)/rxe_lane_fast.lib
export RXE_LANE_TYPICAL_LIB ?= $(RXE_LANE_VIEWS)/rxe_lane_typical.lib

STORE_MACROS = fakeram7_256x256 fakeram7_256x32
STORE_LEFS   = $(foreach macro,$(STORE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STORE_LIBS   = $(foreach macro,$(STORE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(STORE_LEFS) $(RXE_LANE_LEF)
export ADDITIONAL_GDS  = $(RXE_LANE_GDS)
export ADDITIONAL_LIBS = $(STORE_LIBS) $(RXE_LANE_SLOW_LIB)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(STORE_LIBS) $(RXE_LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(STORE_LIBS) $(RXE_LANE_FAST_LIB)

# The typical corner serves the hand-off views and the reports alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(STORE_LIBS) $(RXE_LANE_TYPICAL_LIB)

# The first flavour gives the flops and the clock buffers. RVT must stay in
# the list, because the clock gates are instantiated as ICGx1_ASAP7_75t_R.
export ASAP7_USE_VT = LVT RVT

# Wire RC per layer, fitted to sign-off's extraction (flow/common)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/layer_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = $(sort $(wildcard $(PROJECT_DIR)/rtl/cluster/*.sv)) \
                                $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export SDC_FILE               = $(CLUSTER_DIR)/rxe_cluster.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# ABC maps the adders. With the stock map of FAx1 and HAxp5 cells the byte
# count of a beat missed setup by 533 ps after placement, and by 109 without.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is frozen with the RTL. It was sized by the first synthesis at
# 52% and an aspect of 0.667 (180,281 um2 of core), and is now fixed here so
# that a new netlist cannot move it.
export DIE_AREA  = 0 0 524.340 351.173
export CORE_AREA = 2.160 2.160 522.180 348.840

# Flops become scan flops before the core is sized, so that the utilization
# counts them.
export PRE_FLOORPLAN_TCL   = $(CLUSTER_DIR)/scan_swap.tcl
export POST_FLOORPLAN_TCL  = $(CLUSTER_DIR)/pin_placement.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_DIR)/macro_placement.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(CLUSTER_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The band above the lanes holds about 5% of cells. At 0.55 the placer
# packed the store's logic round its SRAMs at up to 69% of a 25 um square,
# where most of the detailed router's markers gathered (top run 13); 0.35
# took the densest square to 43% (top run 14)
export PLACE_DENSITY          = 0.35
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL  = $(CLUSTER_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(CLUSTER_DIR)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL  = $(CLUSTER_DIR)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Port delays follow the tree, so the constraints are read again after it
# and timing is repaired in the hook rather than by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CLUSTER_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(CLUSTER_DIR)/post_cts.tcl
export RXE_CLUSTER_SDC        = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 20

# Every repair_design aims 15% under the slew limit and 10% under the
# capacitance limit: on top run 11 detailed route lengthened the repaired
# nets and 477 pins ended over the 320 ps limit at the slow corner
export SLEW_MARGIN = 15
export CAP_MARGIN  = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_DIR)/report_timing.tcl

# Overflow is reported rather than stopped on, so that timing at global
# route is read on every run. The congestion report and the log give it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose

# A clock buffer whose loads read over CLOCK_BRANCH_SLEW (ps, slow corner)
# on global-route parasitics moves to their centre, or each group of loads
# within CLOCK_BRANCH_SPAN (um) gets a buffer of its own. The routed top's
# clock step applies the same rule on sign-off's parasitics.
export CLOCK_BRANCH_SLEW ?= 150
export CLOCK_BRANCH_SPAN ?= 50

# A buffer of the tree builder that stands further than CLOCK_CENTRE_OFFSET
# (um) from the centre of its loads moves to it in the tree stage.
export CLOCK_CENTRE_OFFSET ?= 20

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(CLUSTER_DIR)/final_report.tcl
