# ============================================================================
# cluster.mk : stage targets of the cluster top flow
# ============================================================================

CLUSTER_FLOW  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CLUSTER_ROOT  := $(abspath $(CLUSTER_FLOW)/../..)
CLUSTER_WORK  ?= $(CLUSTER_ROOT)/build/rxe_cluster
CLUSTER_CORES ?= 6
FLOW_HOME     ?= /opt/orfs/flow

CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/rxe_cluster/base
CLUSTER_REPORTS = $(CLUSTER_WORK)/reports/asap7/rxe_cluster/base

# The platform sets DONT_USE_CELLS outright, so the project's list goes on
# the command line. The whole cell set stays in use except DFFHQx4, which has
# no scan twin, and the clock gates, which stay as instantiated.
CLUSTER_DONT_USE = DFFHQx4_ASAP7_75t_* ICG*

CLUSTER_ORFS = $(MAKE) -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CLUSTER_FLOW)/config.mk \
               WORK_HOME=$(CLUSTER_WORK) \
               NUM_CORES=$(CLUSTER_CORES) \
               DONT_USE_CELLS="$(CLUSTER_DONT_USE)"

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-finish

cluster-synth:
	$(CLUSTER_ORFS) synth

cluster-floorplan:
	$(CLUSTER_ORFS) floorplan

cluster-place:
	$(CLUSTER_ORFS) place

cluster-cts:
	$(CLUSTER_ORFS) cts

cluster-grt:
	$(CLUSTER_ORFS) grt

# Slow clock branches on a trial global route, mended on the tree stage's
# database before the stage itself
.PHONY: cluster-clock-branches
cluster-clock-branches:
	cp $(CLUSTER_RESULTS)/4_cts.odb $(CLUSTER_RESULTS)/4_cts.pre_branches.odb
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CLUSTER_FLOW)/clock_branches.tcl RUN_LOG_NAME_STEM=4_2_clock_branches

cluster-route:
	$(CLUSTER_ORFS) route

cluster-finish:
	$(CLUSTER_ORFS) finish

# ----------------------------------------------------------------------------
# Lane views from the lane's clock tree stage
# ----------------------------------------------------------------------------
# While the lane is routed, the top is laid out on timing views of the lane's
# 4_cts.odb and on its abstract, which is the same at every stage. Give the
# make targets RXE_LANE_VIEWS=$(CLUSTER_LANE_VIEWS).
CLUSTER_LANE_VIEWS = $(CLUSTER_WORK)/lane_views_cts
CLUSTER_LANE_ODB  ?= $(CLUSTER_ROOT)/build/rxe_lane/results/asap7/rxe_lane/base/4_cts.odb

.PHONY: cluster-lane-views
cluster-lane-views:
	mkdir -p $(CLUSTER_LANE_VIEWS)
	cp $(CLUSTER_LANE_ODB) $(CLUSTER_LANE_VIEWS)/rxe_lane_4_cts.odb
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CLUSTER_ROOT)/flow/rxe_lane/config.mk \
	    WORK_HOME=$(CLUSTER_LANE_VIEWS)/work NUM_CORES=2 \
	    DONT_USE_CELLS='DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_SL' \
	    run RUN_SCRIPT=$(CLUSTER_FLOW)/lane_views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    RXE_LANE_CTS_ODB=$(CLUSTER_LANE_VIEWS)/rxe_lane_4_cts.odb RXE_LANE_VIEWS_DIR=$(CLUSTER_LANE_VIEWS) || exit 1; \
	done
	LANE_ABSTRACT_DB=$(CLUSTER_LANE_VIEWS)/rxe_lane_4_cts.odb LANE_ABSTRACT_LEF=$(CLUSTER_LANE_VIEWS)/rxe_lane.lef \
	  openroad -exit -no_splash $(CLUSTER_ROOT)/flow/rxe_lane/write_abstract.tcl

# ----------------------------------------------------------------------------
# Restart from the stage before
# ----------------------------------------------------------------------------
.PHONY: cluster-redo-floorplan cluster-redo-place cluster-redo-cts cluster-redo-grt cluster-redo-route \
        cluster-redo-finish cluster-redo-final cluster-redo-gds

cluster-redo-floorplan:
	$(CLUSTER_ORFS) clean_floorplan
	$(CLUSTER_ORFS) floorplan

cluster-redo-place:
	$(CLUSTER_ORFS) clean_place
	$(CLUSTER_ORFS) place

# The stage alone, on the database before it, whatever is newer upstream
cluster-redo-cts:
	$(CLUSTER_ORFS) do-cts

cluster-redo-grt:
	$(CLUSTER_ORFS) do-grt

cluster-redo-route:
	$(CLUSTER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

cluster-redo-finish:
	$(CLUSTER_ORFS) do-finish do-gds

# The final report alone, and the GDS once the lane's GDS exists
cluster-redo-final:
	$(CLUSTER_ORFS) do-finish

cluster-redo-gds:
	$(CLUSTER_REPAIR_ORFS) do-gds

# Global route and repair without the stock step's pin access
.PHONY: cluster-global-route
cluster-global-route:
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CLUSTER_FLOW)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# ----------------------------------------------------------------------------
# Modeled supply bumps for the IR drop check
# ----------------------------------------------------------------------------
.PHONY: cluster-bumps
cluster-bumps:
	openroad -python -no_splash $(CLUSTER_FLOW)/bump_sites.py \
	  $(CLUSTER_RESULTS)/2_floorplan.odb $(CLUSTER_ROOT)/signoff/rxe_cluster.bumps.toml

# ----------------------------------------------------------------------------
# Reports and pictures
# ----------------------------------------------------------------------------
.PHONY: cluster-timing cluster-congestion cluster-picture

# Each corner is reported from a session with that corner alone. The
# pictures take any stage's database, the placed one by default.
CLUSTER_REPORT_ODB ?= $(CLUSTER_RESULTS)/3_place.odb
CLUSTER_REPORT = $(CLUSTER_ORFS) RXE_REPORT_ODB=$(CLUSTER_RESULTS)/3_place.odb RXE_REPORT_DIR=$(CLUSTER_REPORTS)

cluster-timing:
	$(CLUSTER_REPORT) CORNERS=slow RUN_LOG_NAME_STEM=cluster_timing_slow run RUN_SCRIPT=$(CLUSTER_FLOW)/report_timing.tcl
	$(CLUSTER_REPORT) CORNERS=fast RUN_LOG_NAME_STEM=cluster_timing_fast run RUN_SCRIPT=$(CLUSTER_FLOW)/report_timing.tcl

cluster-congestion:
	$(CLUSTER_REPORT) RUN_LOG_NAME_STEM=cluster_congestion run RUN_SCRIPT=$(CLUSTER_FLOW)/report_congestion.tcl

cluster-picture:
	QT_QPA_PLATFORM=offscreen RXE_REPORT_ODB=$(CLUSTER_REPORT_ODB) RXE_REPORT_DIR=$(CLUSTER_REPORTS) \
	  openroad -gui -no_splash -threads $(CLUSTER_CORES) $(CLUSTER_FLOW)/picture.tcl

.PHONY: cluster-clean
cluster-clean:
	rm -rf $(CLUSTER_WORK)/results $(CLUSTER_WORK)/logs $(CLUSTER_WORK)/reports $(CLUSTER_WORK)/objects

# ----------------------------------------------------------------------------
# Reroute of the nets at sign-off routing markers
# ----------------------------------------------------------------------------
# Give the nets as ECO_NETS. The routed database is kept as
# 5_route.pre_reroute.odb and rewritten in place, and the final stages then
# run again from it.
.PHONY: cluster-eco-reroute
cluster-eco-reroute:
	test -n "$(ECO_NETS)"
	cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_route.pre_reroute.odb
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/eco/reroute/reroute_nets.tcl \
	  RUN_LOG_NAME_STEM=5_4_reroute ECO_STAGE=5_route ECO_NETS="$(ECO_NETS)"

# ----------------------------------------------------------------------------
# Repair on the routed top's extracted parasitics
# ----------------------------------------------------------------------------
# The repair runs on a copy without wires and writes its changes as a script,
# which the second session makes on the routed database before it routes the
# changed nets again. When the router stops on a pin without access point,
# the second session lists that pin's net and runs again from the change
# script, up to three attempts; after those, every signal wire is removed
# and routed again from the guides. The routed database before the repair is kept
# as 5_route.pre_repair.odb, and the final stage then runs again.
ROUTE_APPLY_ACCESS_NETS = $(CLUSTER_RESULTS)/5_6_route_apply.access_nets

# A sign-off run's parasitics folder, read by the repair when given
CLUSTER_REPAIR_SPEF_DIR ?=
# A change script of cell moves made ahead of the repair, when given
CLUSTER_REPAIR_FIRST_CHANGES ?=

# The top is laid out in LVT and RVT. Its repair may also swap cells to
# SLVT, so the repair and every later stage read the SLVT views as well.
CLUSTER_REPAIR_ORFS = $(CLUSTER_ORFS) ASAP7_USE_VT="LVT RVT SLVT" REPAIR_ADD_SLVT=1

.PHONY: cluster-route-repair
cluster-route-repair:
	cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_route.pre_repair.odb
	$(CLUSTER_REPAIR_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/eco/route_repair/route_repair.tcl \
	  RUN_LOG_NAME_STEM=5_5_route_repair REPAIR_SPEF_DIR=$(CLUSTER_REPAIR_SPEF_DIR) HOLD_LEFTOVER_MARGIN=10 REPAIR_SWAP_MARGIN=40 \
	  REPAIR_FIRST_CHANGES=$(CLUSTER_REPAIR_FIRST_CHANGES)
	rm -f $(ROUTE_APPLY_ACCESS_NETS)
	done=0; \
	for attempt in 1 2 3; do \
	  known=$$(cat $(ROUTE_APPLY_ACCESS_NETS) 2>/dev/null | wc -l); \
	  if $(CLUSTER_REPAIR_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/eco/route_repair/route_apply.tcl \
	    RUN_LOG_NAME_STEM=5_6_route_apply_$$attempt; then done=1; break; fi; \
	  test $$(cat $(ROUTE_APPLY_ACCESS_NETS) 2>/dev/null | wc -l) -gt $$known || break; \
	done; \
	if [ $$done = 0 ]; then \
	  $(CLUSTER_REPAIR_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/eco/route_repair/route_apply.tcl \
	    RUN_LOG_NAME_STEM=5_6_route_apply_all ROUTE_APPLY_ALL_WIRES=1 || exit 1; \
	fi
	$(CLUSTER_REPAIR_ORFS) do-finish

# ----------------------------------------------------------------------------
# Slow clock leaves and branches on the routed top
# ----------------------------------------------------------------------------
# A leaf with a clock pin over CLOCK_LEAF_SLEW (ps) on sign-off's slow
# parasitics gets its buffer at the centre of its flops. A buffer whose
# loads read over CLOCK_BRANCH_SLEW moves to the centre of its loads, or
# each group of them within CLOCK_BRANCH_SPAN (um) gets a buffer of its
# own. The changes go through the route repair's apply step, with its
# attempts for pins without access, and the final stages. Without such a
# net the database stays as it is.
CLUSTER_LEAF_SPEF_DIR ?=
CLOCK_LEAF_SLEW       ?= 60
CLOCK_LEAF_CHANGES     = $(CLUSTER_RESULTS)/5_7_clock_leaves.changes.tcl

.PHONY: cluster-clock-leaves cluster-clock-leaves-changes cluster-clock-leaves-apply
cluster-clock-leaves: cluster-clock-leaves-changes
	$(MAKE) --no-print-directory cluster-clock-leaves-apply

cluster-clock-leaves-changes:
	test -n "$(CLUSTER_LEAF_SPEF_DIR)"
	rm -f $(CLOCK_LEAF_CHANGES)
	$(CLUSTER_REPAIR_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/eco/clock_leaves/clock_leaves.tcl \
	  RUN_LOG_NAME_STEM=5_7_clock_leaves CLOCK_LEAF_SPEF_DIR=$(CLUSTER_LEAF_SPEF_DIR) \
	  CLOCK_LEAF_SLEW=$(CLOCK_LEAF_SLEW)
	test -s $(CLOCK_LEAF_CHANGES)

cluster-clock-leaves-apply:
	test -s $(CLOCK_LEAF_CHANGES)
	grep -q '^eco_' $(CLOCK_LEAF_CHANGES) || exit 0; \
	cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_route.pre_leaves.odb; \
	rm -f $(ROUTE_APPLY_ACCESS_NETS); \
	for attempt in 1 2 3; do \
	  known=$$(cat $(ROUTE_APPLY_ACCESS_NETS) 2>/dev/null | wc -l); \
	  if $(CLUSTER_REPAIR_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/eco/route_repair/route_apply.tcl \
	    RUN_LOG_NAME_STEM=5_7_clock_leaves_apply_$$attempt ROUTE_APPLY_CHANGES=$(CLOCK_LEAF_CHANGES); then \
	    $(CLUSTER_REPAIR_ORFS) do-finish && $(CLUSTER_REPAIR_ORFS) do-gds; \
	    exit $$?; \
	  fi; \
	  test $$(cat $(ROUTE_APPLY_ACCESS_NETS) 2>/dev/null | wc -l) -gt $$known || exit 1; \
	done; \
	exit 1

# True when the clock leaf step's changes are cell moves alone, which the
# route repair can then make in its own apply step (CLUSTER_REPAIR_FIRST_CHANGES)
CLOCK_LEAF_MOVES_ONLY = grep -q '^eco_place ' $(CLOCK_LEAF_CHANGES) && ! grep '^eco_' $(CLOCK_LEAF_CHANGES) | grep -qv '^eco_place '
