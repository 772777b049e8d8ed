# ============================================================================
# kit_update.mk : kit update ECO on the frozen lane and top
# ============================================================================

KIT_UPDATE_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KIT_UPDATE_ROOT := $(abspath $(KIT_UPDATE_DIR)/../..)

KIT_UPDATE_SCALE     ?= 1.12
KIT_UPDATE_THREADS   ?= 2
KIT_UPDATE_KIT_RCX   ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
KIT_UPDATE_FLOW_RC   ?= $(KIT_UPDATE_ROOT)/flow/common/layer_rc.tcl
KIT_UPDATE_RULES_DIR ?= $(KIT_UPDATE_ROOT)/build/kit_update_rules
KIT_UPDATE_RCX        = $(KIT_UPDATE_RULES_DIR)/rcx_patterns_x$(KIT_UPDATE_SCALE).rules
KIT_UPDATE_LAYER_RC   = $(KIT_UPDATE_RULES_DIR)/layer_rc_x$(KIT_UPDATE_SCALE).tcl
KIT_UPDATE_FROZEN     = 6_frozen.odb
KIT_UPDATE_UNROUTED  ?= 0

# Settings of every ECO session: the scaled wire models for estimates,
# extraction and the final report, and the frozen copy as the start
KIT_UPDATE_VARS = NUM_CORES=$(KIT_UPDATE_THREADS) \
                  LAYER_PARASITICS_FILE=$(KIT_UPDATE_LAYER_RC) \
                  RCX_RULES=$(KIT_UPDATE_RCX) \
                  KIT_UPDATE_RCX=$(KIT_UPDATE_RCX) \
                  KIT_UPDATE_ODB=$(KIT_UPDATE_FROZEN) \
                  KIT_UPDATE_UNROUTED=$(KIT_UPDATE_UNROUTED) \
                  KIT_UPDATE_ROOT=$(KIT_UPDATE_ROOT)

# ============================================================================
# Lane and top
# ============================================================================

LANE_ECO_START      ?= $(KIT_UPDATE_ROOT)/build/rxe_lane/results/asap7/rxe_lane/base/6_final.odb
LANE_ECO_WORK       ?= $(KIT_UPDATE_ROOT)/build/rxe_lane_eco
LANE_ECO_BASE_VIEWS ?= $(KIT_UPDATE_ROOT)/build/rxe_lane/abstract
LANE_ECO_RESULTS     = $(LANE_ECO_WORK)/results/asap7/rxe_lane/base
LANE_ECO_REPORTS     = $(LANE_ECO_WORK)/reports/asap7/rxe_lane/base
LANE_ECO_VIEWS       = $(LANE_ECO_WORK)/abstract
ORFS_LANE_ECO        = $(ORFS_LANE) WORK_HOME=$(LANE_ECO_WORK) $(KIT_UPDATE_VARS) \
                       KIT_UPDATE_SDC=$(KIT_UPDATE_ROOT)/flow/rxe_lane/func.sdc

CLUSTER_ECO_START   ?= $(KIT_UPDATE_ROOT)/build/rxe_cluster/results/asap7/rxe_cluster/base/6_final.odb
CLUSTER_ECO_WORK    ?= $(KIT_UPDATE_ROOT)/build/rxe_cluster_eco
CLUSTER_ECO_RESULTS  = $(CLUSTER_ECO_WORK)/results/asap7/rxe_cluster/base
CLUSTER_ECO_REPORTS  = $(CLUSTER_ECO_WORK)/reports/asap7/rxe_cluster/base
ORFS_CLUSTER_ECO     = $(CLUSTER_ORFS) WORK_HOME=$(CLUSTER_ECO_WORK) $(KIT_UPDATE_VARS) \
                       KIT_UPDATE_SDC=$(KIT_UPDATE_ROOT)/flow/cluster/func.sdc \
                       RXE_LANE_VIEWS=$(LANE_ECO_VIEWS) RXE_LANE_GDS=$(LANE_ECO_RESULTS)/6_final.gds

.PHONY: kit-update-rules kit-update-bans lane-kit-update lane-kit-update-repair lane-kit-update-second-repair \
        lane-kit-update-route lane-eco-views \
        cluster-kit-update cluster-kit-update-repair cluster-kit-update-second-repair cluster-kit-update-route \
        check-banned kit-update-faults

# ============================================================================
# Scaled wire models
# ============================================================================

# The copies are compared line by line with the kit's rules and the flow's
# layer RC before anything reads them
KIT_UPDATE_CHECK_RULES = python3 $(KIT_UPDATE_DIR)/check_rules.py --scale $(KIT_UPDATE_SCALE) \
                         --kit-rules $(KIT_UPDATE_KIT_RCX) --kit-layer-rc $(KIT_UPDATE_FLOW_RC)

kit-update-rules:
	tclsh $(KIT_UPDATE_DIR)/scale_rules.tcl $(KIT_UPDATE_SCALE) $(KIT_UPDATE_KIT_RCX) \
	  $(KIT_UPDATE_FLOW_RC) $(KIT_UPDATE_RULES_DIR)
	$(KIT_UPDATE_CHECK_RULES) --rules $(KIT_UPDATE_RCX) --layer-rc $(KIT_UPDATE_LAYER_RC)

# ============================================================================
# Banned masters
# ============================================================================

# Listed from the kit's LEF and Liberty as the lane flow reads them, with
# the replacement of each
KIT_UPDATE_BANS = $(KIT_UPDATE_RULES_DIR)/banned_masters.txt

kit-update-bans:
	mkdir -p $(KIT_UPDATE_RULES_DIR)
	rm -f $(KIT_UPDATE_BANS)
	$(ORFS_LANE) NUM_CORES=$(KIT_UPDATE_THREADS) WORK_HOME=$(KIT_UPDATE_RULES_DIR)/flow \
	  run RUN_SCRIPT=$(KIT_UPDATE_DIR)/list_bans.tcl RUN_LOG_NAME_STEM=list_bans \
	  KIT_UPDATE_BANS=$(KIT_UPDATE_BANS) | grep '^list bans:'
	test -s $(KIT_UPDATE_BANS)

# ============================================================================
# Steps of one level
# ============================================================================

# $(1) ORFS command, $(2) start database, $(3) results, $(4) reports.
# The start is copied with its SDC and synthesized netlist, and every
# earlier output of the ECO goes first.
define kit_update_repair
	@test -f $(2) || { echo "kit update: no start database $(2); the base level must be routed and finished first"; exit 1; }
	@for file in 6_final.sdc 1_2_yosys.v; do \
	  test -f $(dir $(2))$$file || { echo "kit update: no $$file beside the start database $(2)"; exit 1; }; \
	done
	mkdir -p $(3) $(4)
	rm -f $(3)/5_* $(3)/6_* $(4)/5_5_kit_update*
	cp $(2) $(3)/$(KIT_UPDATE_FROZEN)
	cp $(dir $(2))6_final.sdc $(3)/6_final.sdc
	cp $(dir $(2))6_final.sdc $(3)/5_route.sdc
	cp $(dir $(2))1_2_yosys.v $(3)/1_2_yosys.v
	$(1) run RUN_SCRIPT=$(KIT_UPDATE_DIR)/kit_update.tcl RUN_LOG_NAME_STEM=5_5_kit_update > /dev/null
	for stage in before after; do \
	  for corner in slow fast; do \
	    $(1) run RUN_SCRIPT=$(KIT_UPDATE_DIR)/report.tcl RUN_LOG_NAME_STEM=5_5_kit_update_$${stage}_$$corner \
	      CORNERS=$$corner KIT_UPDATE_STAGE=$$stage > /dev/null || exit 1; \
	  done; \
	done
	cat $(4)/5_5_kit_update.txt
	@printf "\n%-7s %-5s %9s %10s %6s %9s %10s %6s %6s %6s\n" stage corner "setup WNS" "setup TNS" fail \
	  "hold WNS" "hold TNS" fail slew cap
	@cat $(foreach stage,before after,$(foreach corner,slow fast,$(4)/5_5_kit_update_$(stage)_$(corner).row))
endef

# $(1) ORFS command, $(2) results. The changes are replayed on the frozen
# copy and only the changed nets are routed again, in up to four attempts
# as in the route repair. The final stage then extracts with the scaled
# rules and writes the GDS.
define kit_update_route
	@test -s $(2)/5_5_kit_update.changes.tcl || { echo "kit update: no change script in $(2); the repair step goes first"; exit 1; }
	@test -f $(2)/$(KIT_UPDATE_FROZEN) || { echo "kit update: no frozen copy $(2)/$(KIT_UPDATE_FROZEN)"; exit 1; }
	rm -f $(2)/5_6_route_apply.access_nets
	for attempt in 1 2 3 4; do \
	  known=$$(cat $(2)/5_6_route_apply.access_nets 2>/dev/null | wc -l); \
	  $(1) run RUN_SCRIPT=$(KIT_UPDATE_ROOT)/eco/route_repair/route_apply.tcl \
	    RUN_LOG_NAME_STEM=5_6_route_apply_$$attempt ROUTE_APPLY_ODB=$(KIT_UPDATE_FROZEN) \
	    ROUTE_APPLY_CHANGES=$(2)/5_5_kit_update.changes.tcl && break; \
	  test $$(cat $(2)/5_6_route_apply.access_nets 2>/dev/null | wc -l) -gt $$known || exit 1; \
	  test $$attempt -lt 4 || exit 1; \
	done
	$(1) do-finish
	$(1) do-gds
endef

# $(1) ORFS command, $(2) results, $(3) reports, $(4) folder of the first
# round. The route of the changed nets draws most nets again, so the first
# repair's timing on the frozen wires does not hold after it. The second
# round starts from the first round's routed database, repairs on its own
# scaled extraction and routes the nets that it changes. The first round's
# database and reports are kept in $(4).
define kit_update_second_repair
	@test -f $(2)/6_final.odb || { echo "kit update: no routed first round $(2)/6_final.odb"; exit 1; }
	rm -rf $(4)
	mkdir -p $(4)
	cp $(2)/6_final.odb $(2)/6_final.sdc $(2)/1_2_yosys.v $(4)/
	cp $(3)/5_5_kit_update* $(3)/6_finish.rpt $(4)/
	$(call kit_update_repair,$(1),$(4)/6_final.odb,$(2),$(3))
endef

# ============================================================================
# Lane
# ============================================================================

LANE_ECO_FIRST_ROUND = $(LANE_ECO_WORK)/first_round

# The repairs and the routes can also be run apart, each route on the last
# repair's change script
lane-kit-update: kit-update-proof kit-update-rules
	$(call kit_update_repair,$(ORFS_LANE_ECO),$(LANE_ECO_START),$(LANE_ECO_RESULTS),$(LANE_ECO_REPORTS))
	$(call kit_update_route,$(ORFS_LANE_ECO),$(LANE_ECO_RESULTS))
	$(call kit_update_second_repair,$(ORFS_LANE_ECO),$(LANE_ECO_RESULTS),$(LANE_ECO_REPORTS),$(LANE_ECO_FIRST_ROUND))
	$(call kit_update_route,$(ORFS_LANE_ECO),$(LANE_ECO_RESULTS))
	$(CHECK_BANNED) $(LANE_ECO_RESULTS)/6_final.odb

lane-kit-update-second-repair: kit-update-proof kit-update-rules
	$(call kit_update_second_repair,$(ORFS_LANE_ECO),$(LANE_ECO_RESULTS),$(LANE_ECO_REPORTS),$(LANE_ECO_FIRST_ROUND))

lane-kit-update-repair: kit-update-proof kit-update-rules
	$(call kit_update_repair,$(ORFS_LANE_ECO),$(LANE_ECO_START),$(LANE_ECO_RESULTS),$(LANE_ECO_REPORTS))

lane-kit-update-route:
	$(call kit_update_route,$(ORFS_LANE_ECO),$(LANE_ECO_RESULTS))
	$(CHECK_BANNED) $(LANE_ECO_RESULTS)/6_final.odb

# The timing views again, one corner a session, from the updated lane and
# its scaled extraction. The abstract is drawn from the outline and pins
# alone and must equal the base lane's.
lane-eco-views:
	@test -f $(LANE_ECO_RESULTS)/6_final.odb || { echo "kit update: no updated lane $(LANE_ECO_RESULTS)/6_final.odb; run make lane-kit-update first"; exit 1; }
	@test -f $(LANE_ECO_BASE_VIEWS)/rxe_lane.lef || { echo "kit update: no base lane LEF $(LANE_ECO_BASE_VIEWS)/rxe_lane.lef to compare with"; exit 1; }
	mkdir -p $(LANE_ECO_VIEWS)
	rm -f $(LANE_ECO_VIEWS)/rxe_lane.lef $(LANE_ECO_VIEWS)/rxe_lane_*.lib $(LANE_ECO_VIEWS)/README.txt
	for corner in slow typical fast; do \
	  lef=0; [ $$corner = slow ] && lef=1; \
	  $(ORFS_LANE_ECO) run RUN_SCRIPT=$(KIT_UPDATE_ROOT)/flow/rxe_lane/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner LANE_VIEWS_STAGE=6_final \
	    LANE_VIEWS_DIR=$(LANE_ECO_VIEWS) LANE_VIEWS_LEF=$$lef > /dev/null || exit 1; \
	  test -s $(LANE_ECO_VIEWS)/rxe_lane_$$corner.lib || exit 1; \
	done
	cmp $(LANE_ECO_BASE_VIEWS)/rxe_lane.lef $(LANE_ECO_VIEWS)/rxe_lane.lef
	echo "rxe_lane views made from the kit update's 6_final.odb (routed, scaled extraction)." \
	  > $(LANE_ECO_VIEWS)/README.txt
	cat $(LANE_ECO_VIEWS)/README.txt

# ============================================================================
# Lane trial before routing
# ============================================================================

# The bans and the repair on a copy of the lane's clock-tree database, timed
# on placement estimates at the scaled wire RC. The banned-cell check must
# fail on the copy and pass on the repaired database. The change script is
# then replayed on the copy as far as global routing.
KIT_UPDATE_WORK        ?= $(KIT_UPDATE_ROOT)/build/kitwork
KIT_UPDATE_TRIAL_START ?= $(KIT_UPDATE_ROOT)/build/rxe_lane/results/asap7/rxe_lane/base/4_cts.odb
KIT_UPDATE_TRIAL_COPY   = $(KIT_UPDATE_WORK)/lane_start
KIT_UPDATE_TRIAL_WORK   = $(KIT_UPDATE_WORK)/lane_trial
KIT_UPDATE_TRIAL_RESULTS = $(KIT_UPDATE_TRIAL_WORK)/results/asap7/rxe_lane/base

.PHONY: lane-kit-update-trial
lane-kit-update-trial:
	@test -f $(KIT_UPDATE_TRIAL_START) || { echo "kit update: no trial start $(KIT_UPDATE_TRIAL_START)"; exit 1; }
	mkdir -p $(KIT_UPDATE_TRIAL_COPY)
	cp $(KIT_UPDATE_TRIAL_START) $(KIT_UPDATE_TRIAL_COPY)/6_final.odb
	cp $(basename $(KIT_UPDATE_TRIAL_START)).sdc $(KIT_UPDATE_TRIAL_COPY)/6_final.sdc
	cp $(dir $(KIT_UPDATE_TRIAL_START))1_2_yosys.v $(KIT_UPDATE_TRIAL_COPY)/1_2_yosys.v
	! $(CHECK_BANNED) $(KIT_UPDATE_TRIAL_COPY)/6_final.odb > $(KIT_UPDATE_WORK)/lane_start_banned.txt
	grep '^FAIL  banned instances' $(KIT_UPDATE_WORK)/lane_start_banned.txt
	$(MAKE) --no-print-directory lane-kit-update-repair LANE_ECO_START=$(KIT_UPDATE_TRIAL_COPY)/6_final.odb \
	  LANE_ECO_WORK=$(KIT_UPDATE_TRIAL_WORK) KIT_UPDATE_UNROUTED=1
	$(CHECK_BANNED) $(KIT_UPDATE_TRIAL_RESULTS)/5_5_kit_update.odb
	! $(ORFS_LANE) WORK_HOME=$(KIT_UPDATE_TRIAL_WORK) $(KIT_UPDATE_VARS) \
	  run RUN_SCRIPT=$(KIT_UPDATE_ROOT)/eco/route_repair/route_apply.tcl RUN_LOG_NAME_STEM=5_6_route_apply_trial \
	  ROUTE_APPLY_ODB=$(KIT_UPDATE_FROZEN) ROUTE_APPLY_CHANGES=$(KIT_UPDATE_TRIAL_RESULTS)/5_5_kit_update.changes.tcl \
	  ROUTE_APPLY_STOP_BEFORE_DRT=1 > /dev/null
	grep -E '^eco: (cells|[0-9]+ nets changed)' $(KIT_UPDATE_TRIAL_WORK)/logs/asap7/rxe_lane/base/5_6_route_apply_trial.log
	grep 'eco: stopped before detailed route' $(KIT_UPDATE_TRIAL_WORK)/logs/asap7/rxe_lane/base/5_6_route_apply_trial.log

# ============================================================================
# Top
# ============================================================================

CLUSTER_ECO_FIRST_ROUND = $(CLUSTER_ECO_WORK)/first_round

# The top is repaired on the updated lane's views and merged with its GDS,
# in two rounds as the lane
cluster-kit-update: kit-update-proof kit-update-rules
	@test -s $(LANE_ECO_VIEWS)/README.txt || { echo "kit update: no updated lane views in $(LANE_ECO_VIEWS); run make lane-eco-views first"; exit 1; }
	@test -s $(LANE_ECO_RESULTS)/6_final.gds || { echo "kit update: no updated lane GDS $(LANE_ECO_RESULTS)/6_final.gds; run make lane-kit-update first"; exit 1; }
	$(call kit_update_repair,$(ORFS_CLUSTER_ECO),$(CLUSTER_ECO_START),$(CLUSTER_ECO_RESULTS),$(CLUSTER_ECO_REPORTS))
	$(call kit_update_route,$(ORFS_CLUSTER_ECO),$(CLUSTER_ECO_RESULTS))
	$(call kit_update_second_repair,$(ORFS_CLUSTER_ECO),$(CLUSTER_ECO_RESULTS),$(CLUSTER_ECO_REPORTS),$(CLUSTER_ECO_FIRST_ROUND))
	$(call kit_update_route,$(ORFS_CLUSTER_ECO),$(CLUSTER_ECO_RESULTS))
	$(CHECK_BANNED) $(CLUSTER_ECO_RESULTS)/6_final.odb

cluster-kit-update-second-repair: kit-update-proof kit-update-rules
	$(call kit_update_second_repair,$(ORFS_CLUSTER_ECO),$(CLUSTER_ECO_RESULTS),$(CLUSTER_ECO_REPORTS),$(CLUSTER_ECO_FIRST_ROUND))

cluster-kit-update-repair: kit-update-proof kit-update-rules
	@test -s $(LANE_ECO_VIEWS)/README.txt || { echo "kit update: no updated lane views in $(LANE_ECO_VIEWS); run make lane-eco-views first"; exit 1; }
	$(call kit_update_repair,$(ORFS_CLUSTER_ECO),$(CLUSTER_ECO_START),$(CLUSTER_ECO_RESULTS),$(CLUSTER_ECO_REPORTS))

cluster-kit-update-route:
	@test -s $(LANE_ECO_RESULTS)/6_final.gds || { echo "kit update: no updated lane GDS $(LANE_ECO_RESULTS)/6_final.gds; run make lane-kit-update first"; exit 1; }
	$(call kit_update_route,$(ORFS_CLUSTER_ECO),$(CLUSTER_ECO_RESULTS))
	$(CHECK_BANNED) $(CLUSTER_ECO_RESULTS)/6_final.odb

# ============================================================================
# Banned cells
# ============================================================================

CHECK_BANNED      = openroad -python -no_splash $(KIT_UPDATE_ROOT)/checks/check_banned_cells.py
BANNED_ODB       ?= $(LANE_ECO_RESULTS)/6_final.odb $(CLUSTER_ECO_RESULTS)/6_final.odb
BANNED_FAULT_ODB ?= $(KIT_UPDATE_ROOT)/build/rxe_lane/results/asap7/rxe_lane/base/6_final.odb

check-banned:
	$(CHECK_BANNED) $(BANNED_ODB)

# Each check of the update on a bad input: the proof on a decomposition with
# two inputs exchanged between its cells, the rules check on the kit's own
# rules and on scaled rules with one M8 value scaled too, and the banned-cell
# check on the lane before the update and on the updated lane with one SLVT
# flip-flop put back. The last two need the databases.
KIT_UPDATE_FAULTS  = $(KIT_UPDATE_WORK)/faults
BANNED_CLEAN_ODB  ?= $(LANE_ECO_RESULTS)/6_final.odb

kit-update-faults: CHECKS_FAULTS = $(KIT_UPDATE_FAULTS)
kit-update-faults: kit-update-rules
	mkdir -p $(KIT_UPDATE_FAULTS)
	sed -e 's/^    AO21x1      {A1 A1  A2 A2  B B  Y sum}/    AO21x1      {A1 A1  A2 A2  B C  Y sum}/' \
	    -e 's/^    NAND2xp5    {A sum  B C  Y Y}/    NAND2xp5    {A sum  B B  Y Y}/' \
	  $(KIT_UPDATE_DIR)/ban_cells.tcl > $(KIT_UPDATE_FAULTS)/ban_cells_swapped.tcl
	test $$(diff $(KIT_UPDATE_DIR)/ban_cells.tcl $(KIT_UPDATE_FAULTS)/ban_cells_swapped.tcl | grep -c '^>') -eq 2
	$(call check_fails,TMPDIR=/tmp PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  BAN_CELLS_SCRIPT=$(KIT_UPDATE_FAULTS)/ban_cells_swapped.tcl \
	  yosys -q -c $(KIT_UPDATE_DIR)/prove_decompositions.tcl,prove_swapped_inputs,prove: FAIL A2O1A1Ixp33_ASAP7_75t_L)
	$(call check_fails,$(KIT_UPDATE_CHECK_RULES) --rules $(KIT_UPDATE_KIT_RCX) \
	  --layer-rc $(KIT_UPDATE_LAYER_RC),rules_unscaled,FAIL  M3 capacitance rows x $(KIT_UPDATE_SCALE))
	line=$$(grep -n '^Metal 8 OVER 0$$' $(KIT_UPDATE_RCX) | cut -d: -f1); \
	  awk -v row=$$((line + 2)) 'NR == row { $$2 = $$2 * $(KIT_UPDATE_SCALE) } { print }' $(KIT_UPDATE_RCX) \
	  > $(KIT_UPDATE_FAULTS)/m8_scaled.rules
	test $$(diff $(KIT_UPDATE_RCX) $(KIT_UPDATE_FAULTS)/m8_scaled.rules | grep -c '^>') -eq 1
	$(call check_fails,$(KIT_UPDATE_CHECK_RULES) --rules $(KIT_UPDATE_FAULTS)/m8_scaled.rules \
	  --layer-rc $(KIT_UPDATE_LAYER_RC),rules_m8_scaled,FAIL  rules M8 capacitance rows)
	$(call check_fails,$(CHECK_BANNED) $(BANNED_FAULT_ODB),banned_base_lane,FAIL  banned instances rxe_lane)
	openroad -python -no_splash $(KIT_UPDATE_DIR)/plant_banned_cell.py $(BANNED_CLEAN_ODB) \
	  $(KIT_UPDATE_FAULTS)/one_banned_cell.odb
	$(call check_fails,$(CHECK_BANNED) $(KIT_UPDATE_FAULTS)/one_banned_cell.odb,banned_one_cell,FAIL  banned instances .* 1 of)
