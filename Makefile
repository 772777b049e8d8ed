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
        lane-legalize lane-cts lane-grt lane-route lane-finish lane-route-repair lane-route-swap lane-report lane-image \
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

# Repair on the routed lane's extracted parasitics, as cluster-route-repair
# does at the top: the changes are made on a copy without wires, replayed on
# the routed database, and only the changed nets are routed again
LANE_APPLY_ACCESS_NETS = $(LANE_RESULTS)/5_6_route_apply.access_nets

# A sign-off run's parasitics folder, read by the repair when given
LANE_REPAIR_SPEF_DIR ?=

# The lane's changed nets are routed again on their own in up to three
# attempts, or, with this set to 1, every signal wire is removed and routed
# again from the guides. Lane run 17's partial route stopped twice on a pin
# without access point (DRT-1231, lane_route_11), while its route from the
# guides ended clean, so the lane takes the full route. A failed partial
# route also falls back on the full one.
LANE_ROUTE_APPLY_ALL_WIRES ?= 1

lane-route-repair:
	cp $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.pre_repair.odb
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/eco/route_repair/route_repair.tcl \
	  RUN_LOG_NAME_STEM=5_5_route_repair REPAIR_SPEF_DIR=$(LANE_REPAIR_SPEF_DIR)
	rm -f $(LANE_APPLY_ACCESS_NETS)
	done=0; \
	if [ "$(LANE_ROUTE_APPLY_ALL_WIRES)" != 1 ]; then \
	  for attempt in 1 2 3; do \
	    known=$$(cat $(LANE_APPLY_ACCESS_NETS) 2>/dev/null | wc -l); \
	    if $(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/eco/route_repair/route_apply.tcl \
	      RUN_LOG_NAME_STEM=5_6_route_apply_$$attempt; then done=1; break; fi; \
	    test $$(cat $(LANE_APPLY_ACCESS_NETS) 2>/dev/null | wc -l) -gt $$known || break; \
	  done; \
	fi; \
	if [ $$done = 0 ]; then \
	  $(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/eco/route_repair/route_apply.tcl \
	    RUN_LOG_NAME_STEM=5_6_route_apply_all ROUTE_APPLY_ALL_WIRES=1 || exit 1; \
	fi
	$(MAKE) --no-print-directory lane-finish

# A second round on the repaired lane's parasitics with threshold voltage
# swaps alone. Lane run 17's full route after its first round left -26.5 ps
# on wires that the round had never seen (lane_route_11). A swap keeps every
# pin shape, so no net is routed again.
LANE_SWAP_SPEF_DIR ?=

lane-route-swap:
	cp $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.pre_swap.odb
	cp $(LANE_RESULTS)/5_5_route_repair.changes.tcl $(LANE_RESULTS)/5_5_route_repair.first.changes.tcl
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/eco/route_repair/route_repair.tcl \
	  RUN_LOG_NAME_STEM=5_7_route_swap REPAIR_SPEF_DIR=$(LANE_SWAP_SPEF_DIR) REPAIR_SETUP_SEQUENCE=vt_swap
	rm -f $(LANE_APPLY_ACCESS_NETS)
	$(ORFS_LANE) run RUN_SCRIPT=$(CURDIR)/eco/route_repair/route_apply.tcl \
	  RUN_LOG_NAME_STEM=5_8_route_swap_apply
	$(MAKE) --no-print-directory lane-finish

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
include eco/kit_update/kit_update.mk
include flow/handoff/handoff.mk

# ============================================================================
# Full build and sign-off, outside CI
# ============================================================================

# Every level from RTL to GDS, then the sign-off command at both levels and
# the checks it does not make. The lane is built to its clock tree first.
# The top is then laid out on the tree stage's timing views while the lane
# is routed, and finished and repaired on the routed lane's views. The lane
# abstract is the same at every stage, so the top's lane LEF never changes.
SIGNOFF_WORK          ?= $(CURDIR)/build/signoff
SIGNOFF_LANE_CORES    ?= 8
SIGNOFF_CLUSTER_CORES ?= 6

.PHONY: signoff signoff-build signoff-build-lane signoff-build-cluster signoff-cluster-repair signoff-eco \
        signoff-eco-lane signoff-eco-run-lane signoff-eco-cluster signoff-eco-checks \
        signoff-run signoff-run-lane signoff-run-cluster signoff-checks
signoff: signoff-build signoff-run signoff-checks signoff-eco

# The route repairs read the parasitics that sign-off extracts from the
# routed database before them. The top's repair reads the routed lane's
# views, so it starts once the lane is done, beside the lane's sign-off.
signoff-build:
	$(MAKE) --no-print-directory lane-synth lane-floorplan lane-place lane-legalize lane-cts
	$(MAKE) --no-print-directory -j2 signoff-build-lane signoff-build-cluster
	$(MAKE) --no-print-directory -j2 signoff-run-lane signoff-cluster-repair

signoff-build-lane:
	$(MAKE) --no-print-directory -j1 lane-grt lane-route lane-finish NUM_CORES=$(SIGNOFF_LANE_CORES)
	signoff run signoff/rxe_lane.toml --only parasitics -j $(SIGNOFF_LANE_CORES) \
	  --out $(SIGNOFF_WORK)/rxe_lane.repair
	$(MAKE) --no-print-directory -j1 lane-route-repair NUM_CORES=$(SIGNOFF_LANE_CORES) \
	  LANE_REPAIR_SPEF_DIR=$(SIGNOFF_WORK)/rxe_lane.repair/parasitics
	signoff run signoff/rxe_lane.toml --only parasitics -j $(SIGNOFF_LANE_CORES) \
	  --out $(SIGNOFF_WORK)/rxe_lane.swap
	$(MAKE) --no-print-directory -j1 lane-route-swap lane-abstract NUM_CORES=$(SIGNOFF_LANE_CORES) \
	  LANE_SWAP_SPEF_DIR=$(SIGNOFF_WORK)/rxe_lane.swap/parasitics

signoff-build-cluster:
	$(MAKE) --no-print-directory -j1 cluster-lane-views
	$(MAKE) --no-print-directory -j1 cluster-synth cluster-floorplan cluster-place cluster-cts \
	  cluster-clock-branches cluster-grt cluster-route RXE_LANE_VIEWS=$(CLUSTER_LANE_VIEWS) CLUSTER_CORES=$(SIGNOFF_CLUSTER_CORES)

# The top's final stage runs alone on its routed database, because the
# flow's own finish target sees the routed lane's views as newer and lays
# the whole top out again from synthesis. Slow clock nets are mended in the
# route repair's apply step when the mends are cell moves alone, so that
# the top is routed again once; other mends are routed and extracted first.
signoff-cluster-repair:
	$(MAKE) --no-print-directory -j1 cluster-redo-final CLUSTER_CORES=$(SIGNOFF_CLUSTER_CORES)
	signoff run signoff/rxe_cluster.toml --only parasitics -j $(SIGNOFF_CLUSTER_CORES) \
	  --out $(SIGNOFF_WORK)/rxe_cluster.leaves
	$(MAKE) --no-print-directory -j1 cluster-clock-leaves-changes \
	  CLUSTER_CORES=$(SIGNOFF_CLUSTER_CORES) CLUSTER_LEAF_SPEF_DIR=$(SIGNOFF_WORK)/rxe_cluster.leaves/parasitics
	if $(CLOCK_LEAF_MOVES_ONLY); then \
	  $(MAKE) --no-print-directory -j1 cluster-route-repair CLUSTER_CORES=$(SIGNOFF_CLUSTER_CORES) \
	    CLUSTER_REPAIR_SPEF_DIR=$(SIGNOFF_WORK)/rxe_cluster.leaves/parasitics \
	    CLUSTER_REPAIR_FIRST_CHANGES=$(CLOCK_LEAF_CHANGES) || exit 1; \
	else \
	  $(MAKE) --no-print-directory -j1 cluster-clock-leaves-apply CLUSTER_CORES=$(SIGNOFF_CLUSTER_CORES) || exit 1; \
	  signoff run signoff/rxe_cluster.toml --only parasitics -j $(SIGNOFF_CLUSTER_CORES) \
	    --out $(SIGNOFF_WORK)/rxe_cluster.repair || exit 1; \
	  $(MAKE) --no-print-directory -j1 cluster-route-repair CLUSTER_CORES=$(SIGNOFF_CLUSTER_CORES) \
	    CLUSTER_REPAIR_SPEF_DIR=$(SIGNOFF_WORK)/rxe_cluster.repair/parasitics || exit 1; \
	fi
	$(MAKE) --no-print-directory -j1 cluster-redo-gds CLUSTER_CORES=$(SIGNOFF_CLUSTER_CORES)

# The lane's whole run is made during the top's repair, and its verdict is
# kept in a file, because the top's run reads the lane's report.
signoff-run-lane:
	rm -f $(SIGNOFF_WORK)/rxe_lane.status
	signoff run signoff/rxe_lane.toml -j $(SIGNOFF_LANE_CORES) --out $(SIGNOFF_WORK)/rxe_lane; \
	  echo $$? > $(SIGNOFF_WORK)/rxe_lane.status

signoff-run-cluster:
	signoff run signoff/rxe_cluster.toml -j $(SIGNOFF_CLUSTER_CORES) --out $(SIGNOFF_WORK)/rxe_cluster

signoff-run: signoff-run-cluster
	test -s $(SIGNOFF_WORK)/rxe_lane.status
	test $$(cat $(SIGNOFF_WORK)/rxe_lane.status) -eq 0

signoff-checks:
	$(MAKE) --no-print-directory -k check-xstate check-scan-shift check-assertions check-targets \
	  check-flat-timing

# The kit update on the signed-off databases: the lane in two rounds and its
# views, then the top on them beside the lane's sign-off run, and the top's
# run last, because it reads the lane's report
SIGNOFF_ECO_LANE_RESULTS    = $(CURDIR)/build/rxe_lane_eco/results/asap7/rxe_lane/base
SIGNOFF_ECO_CLUSTER_RESULTS = $(CURDIR)/build/rxe_cluster_eco/results/asap7/rxe_cluster/base

signoff-eco: signoff-eco-lane
	$(MAKE) --no-print-directory -j2 signoff-eco-run-lane signoff-eco-cluster
	test -s $(SIGNOFF_WORK)/rxe_lane_eco.status
	test $$(cat $(SIGNOFF_WORK)/rxe_lane_eco.status) -eq 0
	$(MAKE) --no-print-directory -k signoff-eco-checks

signoff-eco-lane:
	$(MAKE) --no-print-directory -j1 lane-kit-update lane-eco-views KIT_UPDATE_THREADS=$(SIGNOFF_LANE_CORES)

signoff-eco-run-lane:
	rm -f $(SIGNOFF_WORK)/rxe_lane_eco.status
	signoff run signoff/rxe_lane_eco.toml -j $(SIGNOFF_LANE_CORES) --out $(SIGNOFF_WORK)/rxe_lane_eco; \
	  echo $$? > $(SIGNOFF_WORK)/rxe_lane_eco.status

signoff-eco-cluster:
	$(MAKE) --no-print-directory -j1 cluster-kit-update KIT_UPDATE_THREADS=$(SIGNOFF_CLUSTER_CORES)
	signoff run signoff/rxe_cluster_eco.toml -j $(SIGNOFF_CLUSTER_CORES) --out $(SIGNOFF_WORK)/rxe_cluster_eco

# The update leaves the RTL as it is, so the four-state check of the base
# levels stands for it
signoff-eco-checks:
	$(MAKE) --no-print-directory check-banned
	python3 checks/check_scan_shift.py --work $(CURDIR)/build/checks/scan_eco \
	  --lane-odb $(SIGNOFF_ECO_LANE_RESULTS)/6_final.odb --cluster-odb $(SIGNOFF_ECO_CLUSTER_RESULTS)/6_final.odb
	openroad -python -no_splash checks/check_targets.py \
	  --lane-odb $(SIGNOFF_ECO_LANE_RESULTS)/6_final.odb --cluster-odb $(SIGNOFF_ECO_CLUSTER_RESULTS)/6_final.odb \
	  --lane-lef $(LANE_ECO_VIEWS)/rxe_lane.lef \
	  --lane-signoff $(SIGNOFF_WORK)/rxe_lane_eco --cluster-signoff $(SIGNOFF_WORK)/rxe_cluster_eco
	$(MAKE) --no-print-directory check-flat-timing FLAT_WORK=$(CURDIR)/build/checks/flat_eco \
	  FLAT_LANE_NETLIST=$(SIGNOFF_ECO_LANE_RESULTS)/6_final.v FLAT_LANE_SPEF=$(SIGNOFF_ECO_LANE_RESULTS)/6_final.spef \
	  FLAT_CLUSTER_NETLIST=$(SIGNOFF_ECO_CLUSTER_RESULTS)/6_final.v \
	  FLAT_CLUSTER_SPEF=$(SIGNOFF_ECO_CLUSTER_RESULTS)/6_final.spef

# ============================================================================
# Continuous integration
# ============================================================================

CI_LOGS    = $(CI_WORK)/logs
CI_GROUPS  = lock,design,bench,mutants,coverage
CI_LANE    = $(CI_WORK)/rxe_lane
CI_CLUSTER = $(CI_WORK)/rxe_cluster
CI_VIEWS   = $(CI_LANE)/abstract
CI_NETLIST = $(CI_CLUSTER)/results/asap7/rxe_cluster/base/1_2_yosys.v

# The lane column holds 8 threads and the two signoff groups 7, so the parts
# that run at the same time never ask for more than 15. After placement the
# lane's 8 are shared by the views, its checks and its early run.
CI_THREADS_LANE            = 8
CI_THREADS_VIEWS           = 4
CI_THREADS_LANE_CHECKS     = 2
CI_THREADS_LANE_EARLY      = 2
CI_THREADS_SIGNOFF_LANE    = 3
CI_THREADS_SIGNOFF_CLUSTER = 4

# The flow targets name their stages as goals of one make, so every make
# inside a part runs serially.
CI_MAKE = $(MAKE) --no-print-directory -j1

# Runs one part with its own log, and prints the end of the log if it fails
define ci_part
	@mkdir -p $(CI_LOGS)
	@echo "$@: started"
	@start=$$(date +%s); \
	if ( $(1) ) > $(CI_LOGS)/$@.log 2>&1; then \
	  echo "$@: passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "$@: FAILED after $$(( $$(date +%s) - start )) s, end of $(CI_LOGS)/$@.log:"; \
	  tail -n 30 $(CI_LOGS)/$@.log | sed 's/^/    /'; \
	  exit 1; \
	fi
endef

.PHONY: ci-signoff-lane ci-signoff-cluster ci-lane ci-lane-checks ci-lane-early ci-lane-views \
        ci-cluster-synth ci-cluster-early

# Every part runs to its end, even once another has failed, so that one run
# reports all the failures
ci:
	rm -rf $(CI_LOGS) $(CI_LANE) $(CI_CLUSTER)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j5 ci-signoff-lane ci-signoff-cluster ci-lane-checks \
	  ci-lane-early ci-cluster-early LANE_WORK=$(CI_LANE) CLUSTER_WORK=$(CI_CLUSTER) \
	  RXE_LANE_VIEWS=$(CI_VIEWS); \
	status=$$?; \
	echo "ci: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# Signoff groups
ci-signoff-lane:
	$(call ci_part,signoff run signoff/rxe_lane.toml --only $(CI_GROUPS) \
	  -j $(CI_THREADS_SIGNOFF_LANE) --out $(CI_WORK)/signoff/rxe_lane)

ci-signoff-cluster:
	$(call ci_part,signoff run signoff/rxe_cluster.toml --only $(CI_GROUPS) \
	  -j $(CI_THREADS_SIGNOFF_CLUSTER) --out $(CI_WORK)/signoff/rxe_cluster)

# Lane through global placement
ci-lane: NUM_CORES = $(CI_THREADS_LANE)
ci-lane:
	$(call ci_part,$(ORFS_LANE) -j1 $(LANE_PLACED))

ci-lane-checks: ci-lane
	$(call ci_part,$(CI_MAKE) lane-check lane-report check-floorplan NUM_CORES=$(CI_THREADS_LANE_CHECKS))

ci-lane-early: ci-lane
	$(call ci_part,signoff run signoff/rxe_lane.toml --early $(LANE_PLACED) \
	  -j $(CI_THREADS_LANE_EARLY) --out $(CI_WORK)/signoff/rxe_lane.early)

# Lane views and the cluster's synthesis on them
ci-lane-views: ci-lane
	$(call ci_part,$(CI_MAKE) lane-legalize lane-abstract NUM_CORES=$(CI_THREADS_VIEWS))

ci-cluster-synth: ci-lane-views
	$(call ci_part,$(CI_MAKE) cluster-synth CLUSTER_CORES=$(CI_THREADS_VIEWS))

ci-cluster-early: ci-cluster-synth
	$(call ci_part,signoff run signoff/rxe_cluster.toml --early $(CI_NETLIST) -D lane_views=$(CI_VIEWS) \
	  -j $(CI_THREADS_VIEWS) --out $(CI_WORK)/signoff/rxe_cluster.early)
