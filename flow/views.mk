# Hand-off views of both levels
# A level's views are written from its final files as they stand. The rule names
# no stage product, so it never starts a stage and also serves a copy of a build;
# make signoff builds the layouts before it.
HANDOFF_LEVELS := qtm_pipe qtm_slice
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_view.tcl flow/common.tcl

views: $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/handoff/manifest.rst)

own-views: views

# The partition's views feed the top's, so the top waits for the partition.
$(BUILD)/qtm_slice/handoff/manifest.rst: $(BUILD)/qtm_pipe/handoff/manifest.rst

$(BUILD)/%/handoff/manifest.rst: $(addprefix $(BUILD)/%/,6_final.gds 6_final.v 6_final_power.v 6_final.spef) \
  $(HANDOFF_SCRIPTS) flow/constraints/%.func.sdc flow/constraints/%.shift.sdc
	@mkdir -p $(BUILD)/$*/logs
	@echo "handoff $*"
	@start=$$(date +%s); \
	LEVEL=$* BUILD_DIR=$(BUILD)/$* FLOW_DIR=flow THREADS=$(THREADS) $(OPENROAD) flow/handoff.tcl > $(BUILD)/$*/logs/handoff.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/logs/handoff.log; exit 1; }; \
	echo "handoff $* done in $$(( $$(date +%s) - start )) s"
	$(call refuse_withdrawn,$(BUILD)/$*/handoff/$*.v)

# Withdrawn memory in the placed and final layouts
# Each database is read in a session of its own, which the flow's own refusal judges.
WITHDRAWN_FILES = $(BUILD)/$*/3_place.odb $(BUILD)/$*/6_final.odb

own-withdrawn-%:
	@for file in $(WITHDRAWN_FILES); do \
	  WITHDRAWN_FILE=$$file LEVEL=$* BUILD_DIR=$(BUILD)/$* FLOW_DIR=flow $(OPENROAD) scripts/check_withdrawn.tcl \
	    | grep -E '^(withdrawn|Error)' || exit 1; \
	done
