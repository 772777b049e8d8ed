# ============================================================================
# Makefile : build, flow and check targets of the project
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8
OR_SEED     ?= 7
LANE_CONFIG ?= $(CURDIR)/flow/rxe_lane/config.mk
LANE_WORK   ?= $(CURDIR)/build/rxe_lane
CI_WORK     ?= $(CURDIR)/build/ci

LANE_RESULTS = $(LANE_WORK)/results/asap7/rxe_lane/base
LANE_LOGS    = $(LANE_WORK)/logs/asap7/rxe_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/asap7/rxe_lane/base
LANE_PLACED  = $(LANE_RESULTS)/3_3_place_gp.odb

# The platform bans the xp, scan and clock-gate cells. Until the kit update
# the lane uses the whole set, except DFFHQx4, which has no scan twin.
ORFS_LANE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
  NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED) \
  DONT_USE_CELLS='DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_SL'

.PHONY: all ci lane lane-synth lane-constraints lane-floorplan lane-place lane-check \
        lane-legalize lane-report lane-image check-floorplan

all: lane

# ============================================================================
# Lane flow
# ============================================================================

# Each stage starts again from the database that the stage before saved
lane-synth:
	$(ORFS_LANE) clean_synth synth

# Reads an edited SDC into the synthesized netlist, which the SDC does not change
lane-constraints:
	cp $(CURDIR)/flow/rxe_lane/rxe_lane.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(ORFS_LANE) do-1_synth

lane-floorplan:
	$(ORFS_LANE) do-floorplan

lane-place:
	$(ORFS_LANE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory lane-check

# Builds only what is missing or out of date, through global placement
lane:
	$(ORFS_LANE) $(LANE_PLACED)
	$(MAKE) --no-print-directory lane-check lane-report

# Legal placement after repair_design, beyond what CI runs
lane-legalize:
	$(ORFS_LANE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

LANE_STAGE   ?= 3_3_place_gp
LANE_OBJECTS  = $(LANE_WORK)/objects/asap7/rxe_lane/base

lane-report:
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/rxe_lane/report_placed.tcl LANE_STAGE=$(LANE_STAGE)

lane-image: lane-report
	klayout -b -r $(CURDIR)/flow/rxe_lane/layout_image.py \
	  -rd layout=$(LANE_OBJECTS)/$(LANE_STAGE).def \
	  -rd lefs=$$(cat $(LANE_OBJECTS)/$(LANE_STAGE).lefs) \
	  -rd image=$(LANE_REPORTS)/$(LANE_STAGE).png

# ============================================================================
# Checks
# ============================================================================

# The synthesis step reads the SDC as written. Later steps read a copy from
# which any name that matched nothing has already gone.
lane-check:
	@! grep -E "WARNING STA-[0-9]+\] [a-z ]+ '.*' not found" $(LANE_LOGS)/1_synth.log
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/rxe_lane/check_placed.tcl

check-floorplan:
	LANE_ODB=$(LANE_PLACED) LANE_CONFIG=$(LANE_CONFIG) \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/rxe_lane/check_floorplan.tcl

# ============================================================================
# Model checks, outside CI
# ============================================================================

.PHONY: model
model:
	sh model/murphi/run.sh

# ============================================================================
# Cluster top flow
# ============================================================================

include flow/cluster/cluster.mk

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	signoff run signoff/rxe_lane.toml --only lock,design,bench
	signoff run signoff/rxe_cluster.toml --only lock,design,bench
	rm -rf $(CI_WORK)/rxe_lane
	$(MAKE) --no-print-directory lane check-floorplan LANE_WORK=$(CI_WORK)/rxe_lane
	signoff run signoff/rxe_lane.toml --early $(CI_WORK)/rxe_lane/results/asap7/rxe_lane/base/3_3_place_gp.odb
