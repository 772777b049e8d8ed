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
        lane-legalize lane-cts lane-grt lane-route lane-finish lane-report lane-image \
        lane-abstract check-floorplan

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

# Clock tree, with setup and hold repair in its POST_CTS_TCL hook
lane-cts:
	$(ORFS_LANE) do-cts
	$(MAKE) --no-print-directory lane-report LANE_STAGE=4_cts

# Global route alone, so that congestion can be judged before the long step
lane-grt:
	$(ORFS_LANE) do-5_1_grt

lane-route:
	$(ORFS_LANE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

lane-finish:
	$(ORFS_LANE) do-finish do-gds
	$(MAKE) --no-print-directory lane-report LANE_STAGE=6_final

LANE_STAGE   ?= 3_3_place_gp
LANE_OBJECTS  = $(LANE_WORK)/objects/asap7/rxe_lane/base

lane-report:
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/rxe_lane/report_stage.tcl LANE_STAGE=$(LANE_STAGE)

lane-image: lane-report
	klayout -b -r $(CURDIR)/flow/rxe_lane/layout_image.py \
	  -rd layout=$(LANE_OBJECTS)/$(LANE_STAGE).def \
	  -rd lefs=$$(cat $(LANE_OBJECTS)/$(LANE_STAGE).lefs) \
	  -rd image=$(LANE_REPORTS)/$(LANE_STAGE).png \
	  $(if $(LANE_IMAGE_LAYERS),-rd layers=$(LANE_IMAGE_LAYERS))

# ============================================================================
# Lane views for the cluster
# ============================================================================

LANE_VIEWS = $(LANE_WORK)/abstract

# One session a corner, because a session with several gives every view the
# slow clock-to-output. The routed database is used once it is newer than
# the placed one.
lane-abstract:
	mkdir -p $(LANE_VIEWS)
	rm -f $(LANE_VIEWS)/rxe_lane.lef $(LANE_VIEWS)/rxe_lane_*.lib $(LANE_VIEWS)/README.txt
	stage=3_place; note="legal placement, ideal clock, placement parasitics"; \
	if [ $(LANE_RESULTS)/6_final.odb -nt $(LANE_RESULTS)/3_place.odb ]; then \
	  stage=6_final; note="routed layout, propagated clock, extracted parasitics"; \
	fi; \
	for corner in slow typical fast; do \
	  lef=0; [ $$corner = slow ] && lef=1; \
	  $(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/flow/rxe_lane/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner LANE_VIEWS_STAGE=$$stage \
	    LANE_VIEWS_DIR=$(LANE_VIEWS) LANE_VIEWS_LEF=$$lef > /dev/null || exit 1; \
	  test -s $(LANE_VIEWS)/rxe_lane_$$corner.lib || exit 1; \
	done; \
	test -s $(LANE_VIEWS)/rxe_lane.lef && \
	echo "rxe_lane views made from $$stage.odb ($$note)." > $(LANE_VIEWS)/README.txt
	cat $(LANE_VIEWS)/README.txt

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
# Own checks: four-state reset, scan shift, targets signoff does not measure
# ============================================================================

include checks/checks.mk

# ============================================================================
# Trial extraction at the kit update's wire capacitance
# ============================================================================

include flow/rxe_lane/trial.mk

# ============================================================================
# Full build and sign-off, outside CI
# ============================================================================

# Every level from RTL to GDS, then the sign-off command at both levels and
# the checks it does not make. The lane's views are written from its routed
# layout before the top is built on them.
SIGNOFF_WORK ?= $(CURDIR)/build/signoff

.PHONY: signoff signoff-build signoff-run signoff-checks
signoff: signoff-build signoff-run signoff-checks

signoff-build:
	$(MAKE) --no-print-directory lane-synth lane-floorplan lane-place lane-legalize
	$(MAKE) --no-print-directory lane-cts lane-grt lane-route lane-finish
	$(MAKE) --no-print-directory lane-abstract
	$(MAKE) --no-print-directory cluster-synth cluster-floorplan cluster-place cluster-cts
	$(MAKE) --no-print-directory cluster-grt cluster-route cluster-finish
	$(MAKE) --no-print-directory cluster-route-repair cluster-redo-gds

signoff-run:
	signoff run signoff/rxe_lane.toml --out $(SIGNOFF_WORK)/rxe_lane; \
	  lane=$$?; \
	  signoff run signoff/rxe_cluster.toml --out $(SIGNOFF_WORK)/rxe_cluster; \
	  cluster=$$?; \
	  test $$lane -eq 0 && test $$cluster -eq 0

signoff-checks:
	$(MAKE) --no-print-directory -k check-xstate check-scan-shift check-assertions check-targets \
	  check-flat-timing

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	signoff run signoff/rxe_lane.toml --only lock,design,bench,mutants,coverage --out $(CI_WORK)/signoff/rxe_lane
	signoff run signoff/rxe_cluster.toml --only lock,design,bench,mutants,coverage --out $(CI_WORK)/signoff/rxe_cluster
	rm -rf $(CI_WORK)/rxe_lane $(CI_WORK)/rxe_cluster
	$(MAKE) --no-print-directory lane check-floorplan LANE_WORK=$(CI_WORK)/rxe_lane
	signoff run signoff/rxe_lane.toml --early $(CI_WORK)/rxe_lane/results/asap7/rxe_lane/base/3_3_place_gp.odb \
	  --out $(CI_WORK)/signoff/rxe_lane.early
	$(MAKE) --no-print-directory lane-legalize lane-abstract LANE_WORK=$(CI_WORK)/rxe_lane
	$(MAKE) --no-print-directory cluster-synth CLUSTER_WORK=$(CI_WORK)/rxe_cluster \
	  RXE_LANE_VIEWS=$(CI_WORK)/rxe_lane/abstract
	signoff run signoff/rxe_cluster.toml --early $(CI_WORK)/rxe_cluster/results/asap7/rxe_cluster/base/1_2_yosys.v \
	  -D lane_views=$(CI_WORK)/rxe_lane/abstract --out $(CI_WORK)/signoff/rxe_cluster.early