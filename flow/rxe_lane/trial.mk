# ============================================================================
# trial.mk : lane extraction at the kit update's wire capacitance
# ============================================================================

TRIAL_WORK    ?= $(CURDIR)/build/trial_extraction
TRIAL_SCALE   ?= 1.12
TRIAL_THREADS ?= 4

.PHONY: lane-trial-extraction

# One session a corner, as for the lane views. The logs go to the trial's
# own folder, so that the lane's flow logs stay as the flow left them.
lane-trial-extraction:
	mkdir -p $(TRIAL_WORK)
	for corner in slow fast; do \
	  $(ORFS_LANE) NUM_CORES=$(TRIAL_THREADS) LOG_DIR=$(TRIAL_WORK) \
	    run RUN_SCRIPT=$(CURDIR)/flow/rxe_lane/trial_extraction.tcl \
	    RUN_LOG_NAME_STEM=trial_extraction_$$corner CORNERS=$$corner \
	    TRIAL_WORK=$(TRIAL_WORK) TRIAL_SCALE=$(TRIAL_SCALE) > /dev/null || exit 1; \
	done
	cat $(TRIAL_WORK)/*_summary.txt
