SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
BUILD ?= build
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.DEFAULT_GOAL := all
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: all pipe slice synth check signoff views context clean model pictures FORCE

# Stages that have a script, in flow order
STAGE_PRODUCT.floorplan := 2_1_floorplan.odb
STAGE_PRODUCT.pdn := 2_2_pdn.odb
STAGE_PRODUCT.place := 3_place.odb
STAGE_PRODUCT.cts := 4_cts.odb
STAGE_PRODUCT.route := 5_2_route.odb
STAGE_PRODUCT.eco := 5_3_eco.odb
STAGE_PRODUCT.finish := 6_final.odb
STAGE_INPUT.floorplan := 1_synth.v
STAGE_INPUT.pdn := 2_1_floorplan.odb
STAGE_INPUT.place := 2_2_pdn.odb
STAGE_INPUT.cts := 3_place.odb
STAGE_INPUT.route := 4_cts.odb
STAGE_INPUT.eco := 5_2_route.odb
STAGE_INPUT.finish := 5_3_eco.odb
STAGES := floorplan pdn place cts route eco finish
LAST_PRODUCT := 6_final.odb

# CI runs the partition through placement only
CI_PRODUCT := 3_place.odb

all: pipe slice

pipe: $(BUILD)/qtm_pipe/$(LAST_PRODUCT)

# The top waits for the routed partition's views, which its finish stage writes.
slice: $(BUILD)/qtm_slice/$(LAST_PRODUCT)

synth: $(BUILD)/qtm_pipe/1_synth.v $(BUILD)/qtm_slice/1_synth.v

# Content stamps
# A stamp holds the hash of its inputs and is rewritten only when that changes, so a
# stage reruns when the content of its inputs changes and never for a new date alone.
define update_stamp
	@mkdir -p $(@D)
	@hash=$$(cat $(1) | sha256sum | cut -c1-64); \
	if [ ! -f $@ ] || [ "$$hash" != "$$(cat $@)" ]; then echo $$hash > $@; fi
endef

# Withdrawn memory
refuse_withdrawn = tclsh flow/memories.tcl check $(1)

# Memory set-up
$(BUILD)/%/stamps/macros: FORCE
	$(call update_stamp,flow/memories.tcl $(wildcard $(PLATFORM)/lef/fake*.lef $(PLATFORM)/lib/NLDM/fake*.lib))

$(BUILD)/%/macros/macros.txt: $(BUILD)/%/stamps/macros
	tclsh flow/memories.tcl $(@D)

# Synthesis
$(BUILD)/%/stamps/synth: $(BUILD)/%/macros/macros.txt FORCE
	$(call update_stamp,flow/synth.tcl $(RTL_FILES) $<)

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth
	@mkdir -p $(BUILD)/$*/logs
	@echo "synth $*"
	@start=$$(date +%s); \
	LEVEL=$* BUILD_DIR=$(BUILD)/$* THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(BUILD)/$*/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/synth.log; exit 1; }; \
	echo "synth $* done in $$(( $$(date +%s) - start )) s"
	@head -12 $(BUILD)/$*/synth_stat.txt
	$(call refuse_withdrawn,$@)

# OpenROAD stages
# Each reads the product of the stage before and writes its own.
STAGE_SCRIPTS = flow/common.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/setup_layout.tcl flow/views.tcl flow/extract.tcl \
  $(if $(filter qtm_slice,$(1)),flow/clock_tree_top.tcl) $(wildcard flow/constraints/$(1).*.sdc)

define openroad_stage
$$(BUILD)/%/stamps/$(1): $$(BUILD)/%/$(STAGE_INPUT.$(1)) FORCE
	$$(call update_stamp,flow/$(1).tcl $$(call STAGE_SCRIPTS,$$*) $$< $$(wildcard $$(BUILD)/$$*/synchronisers.txt $$(BUILD)/$$*/macros/macros.txt) $$(PARTITION_VIEWS.$$*))

$$(BUILD)/%/$(STAGE_PRODUCT.$(1)): $$(BUILD)/%/stamps/$(1)
	@echo "$(1) $$*"
	@start=$$$$(date +%s); \
	LEVEL=$$* BUILD_DIR=$$(BUILD)/$$* FLOW_DIR=flow $$(OPENROAD) flow/$(1).tcl > $$(BUILD)/$$*/logs/$(1).log 2>&1 \
	  || { tail -30 $$(BUILD)/$$*/logs/$(1).log; exit 1; }; \
	echo "$(1) $$* done in $$$$(( $$$$(date +%s) - start )) s"
	$$(call refuse_withdrawn,$$@)
endef
$(foreach stage,$(STAGES),$(eval $(call openroad_stage,$(stage))))

# The top reads the routed partition's abstract, timing views and GDS
PIPE_VIEWS := $(addprefix $(BUILD)/qtm_pipe/views/,qtm_pipe.lef qtm_pipe.gds qtm_pipe_SS.lib qtm_pipe_TT.lib qtm_pipe_FF.lib)
PARTITION_VIEWS.qtm_slice = $(PIPE_VIEWS)
$(PIPE_VIEWS): $(BUILD)/qtm_pipe/6_final.odb
$(BUILD)/qtm_slice/stamps/floorplan: $(BUILD)/qtm_pipe/6_final.odb

# CI checks
# Each runs on its own, and a failure does not stop the others. The bench runs
# on release 1.1's RTL and on release 1.2's patched copy (eco/eco.mk).
CHECKS := bench-qtm_pipe bench-qtm_slice bench-qtm_slice_eco proof-drop flow-qtm_pipe early-qtm_pipe early-qtm_slice early-qtm_slice_eco eco-table

# Runs make PREFIX-ITEM for each item, goes on after a failure and counts them
define run_items
	@passed=0; failed=0; \
	for item in $(2); do \
	  echo "== $$item"; \
	  if $(MAKE) --no-print-directory $(1)-$$item; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAILED $$item"; \
	  fi; \
	done; \
	mkdir -p $(BUILD)/check; \
	echo "$@: $$passed passed, $$failed failed" | tee $(BUILD)/check/$@.txt; \
	[ $$failed -eq 0 ]
endef

check:
	$(call run_items,check,$(CHECKS))

# Partial runs keep out of build/signoff, where the levels' full runs stay.
check-bench-%:
	signoff run signoff/$*.toml $(SIGNOFF_PARTIAL_VARS) --only lock,design,bench,coverage,mutants --out $(BUILD)/check/signoff-$*

# Flow through global placement of the partition, judged in a fresh session
check-flow-%: $(BUILD)/%/$(CI_PRODUCT)
	@mkdir -p $(BUILD)/$*/logs
	echo "source flow/common.tcl; check_stage $(basename $(CI_PRODUCT))" \
	  | LEVEL=$* BUILD_DIR=$(BUILD)/$* FLOW_DIR=flow $(OPENROAD) > $(BUILD)/$*/logs/check_flow.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/logs/check_flow.log; exit 1; }
	@grep -E '^(check_stage|\[WARNING STA)' $(BUILD)/$*/logs/check_flow.log || true
	@! grep -q 'not found' $(BUILD)/$*/logs/check_flow.log || { echo "a constraint matches nothing"; exit 1; }
	$(if $(wildcard scripts/check_floorplan.tcl),LEVEL=$* BUILD_DIR=$(BUILD)/$* FLOW_DIR=flow $(OPENROAD) scripts/check_floorplan.tcl)

# The partition's database comes from check-flow, which runs first, so a failed
# placement is not tried twice.
check-early-qtm_pipe:
	@test -f $(BUILD)/qtm_pipe/$(CI_PRODUCT) || { echo "no $(BUILD)/qtm_pipe/$(CI_PRODUCT) to judge"; exit 1; }
	signoff run signoff/qtm_pipe.toml --early $(BUILD)/qtm_pipe/$(CI_PRODUCT) --out $(BUILD)/check/early-qtm_pipe

check-early-qtm_slice: $(BUILD)/qtm_slice/1_synth.v
	signoff run signoff/qtm_slice.toml --early $< --out $(BUILD)/check/early-qtm_slice

include flow/views.mk
include eco/eco.mk

# Sign-off
# Both levels to GDS, the sign-off command at each, the hand-off views and
# the project's own checks on the final layouts. The top signed off is
# release 1.2's, the ECO on release 1.1's top (eco/eco.mk), whose own run is
# left out. The items run side by side
# where their inputs allow: the partition's run beside the top's build, and
# the flat checks after the top's run, whose netlists and parasitics they
# read. Each item runs on its own, with its log in build/check/signoff, and
# the summary counts the failures.
ITEM_DIR := $(BUILD)/check/signoff
SIGNOFF_JOBS ?= 3
PIPE_ITEMS := signoff-qtm_pipe withdrawn-qtm_pipe scan-qtm_pipe layout-qtm_pipe
SLICE_ITEMS := signoff-qtm_slice_eco withdrawn-qtm_slice_eco scan-qtm_slice_eco layout-qtm_slice_eco context views
FLAT_ITEMS := flat-func-SS flat-func-FF flat-shift-SS flat-shift-FF clock-SS clock-FF ir-sum
SIGNOFF_ITEMS := $(PIPE_ITEMS) $(SLICE_ITEMS) four-state $(FLAT_ITEMS) $(VIEW_COMPARE_ITEMS) $(BOUNDARY_ITEMS) views-late-only
item_results = $(addprefix $(ITEM_DIR)/,$(addsuffix .result,$(1)))

signoff:
	@rm -rf $(ITEM_DIR)
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(call item_results,$(SIGNOFF_ITEMS))
	@passed=0; failed=0; \
	for item in $(SIGNOFF_ITEMS); do \
	  if [ "$$(cat $(ITEM_DIR)/$$item.result)" = passed ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAILED $$item"; tail -5 $(ITEM_DIR)/$$item.log; \
	  fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed" | tee $(BUILD)/check/$@.txt; \
	[ $$failed -eq 0 ]

$(ITEM_DIR)/%.result: FORCE
	@mkdir -p $(@D)
	@echo "== $* $$(date +%T)"
	@if $(MAKE) --no-print-directory own-$* > $(ITEM_DIR)/$*.log 2>&1; then echo passed > $@; else echo failed > $@; fi
	@echo "== $* $$(cat $@) $$(date +%T)"

$(call item_results,$(PIPE_ITEMS)): $(BUILD)/qtm_pipe/$(LAST_PRODUCT)
$(call item_results,$(SLICE_ITEMS)): $(ECO_DIR)/$(LAST_PRODUCT)
$(call item_results,signoff-qtm_slice_eco): $(ECO_DIR)/eco_table.toml
# Each item's make builds nothing that this make builds too: the patched
# sources are written here, once, before the four-state item reads them.
$(call item_results,four-state): $(ECO_SRC)/applied
$(call item_results,signoff-qtm_slice_eco $(FLAT_ITEMS)): $(call item_results,signoff-qtm_pipe)
$(call item_results,$(FLAT_ITEMS)): $(call item_results,signoff-qtm_slice_eco)

# The context item writes the partition's hand-off views on its way, and the
# views item then the slice's, so that no two items write one file.
$(call item_results,views signoff-qtm_slice_eco $(BOUNDARY_ITEMS) views-late-only): $(call item_results,context)
$(call item_results,$(VIEW_COMPARE_ITEMS)): $(call item_results,views)

# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv, for the
# run that the record check compares later runs with.
SIGNOFF_FLAGS ?=

own-signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)

# The top's run reads the partition's power and verdict from the partition's
# own run, which must come from the current partition.
own-signoff-qtm_slice own-signoff-qtm_slice_eco:
	@test build/signoff/qtm_pipe/report.json -nt $(BUILD)/qtm_pipe/6_final.odb \
	  || { echo "the partition's sign-off run is missing or older than its final database"; exit 1; }
	@! grep -q '"verdict": "PARTIAL"' build/signoff/qtm_pipe/report.json \
	  || { echo "the partition's last sign-off run was partial"; exit 1; }
	signoff run signoff/$(subst own-signoff-,,$@).toml $(SIGNOFF_FLAGS)

own-scan-qtm_pipe:
	scripts/scan_shift.sh qtm_pipe $(BUILD)/qtm_pipe/6_final.v $(BUILD)/qtm_pipe/scan_chains.txt

own-scan-qtm_slice own-scan-qtm_slice_eco: own-scan-%:
	scripts/scan_shift.sh qtm_slice $(BUILD)/$*/6_final.v $(BUILD)/$*/scan_chains.txt \
	  $(BUILD)/qtm_pipe/6_final.v $(BUILD)/qtm_pipe/scan_chains.txt

own-layout-%:
	CHECK_DB=$(BUILD)/$*/6_final.odb LEVEL=$(subst _eco,,$*) BUILD_DIR=$(BUILD)/$* FLOW_DIR=flow $(OPENROAD) scripts/check_floorplan.tcl

own-four-state: $(ECO_SRC)/applied
	FOUR_STATE_TB=$(ECO_SRC)/tb/qtm_four_state_tb.sv scripts/four_state.sh $(ECO_RTL_FILES)

# Flat timing and clock arrival across both levels, from sign-off's own
# netlists and parasitics, one corner a session
own-flat-%:
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) SLICE_DIR=build/signoff/qtm_slice_eco \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl

own-clock-%:
	CORNER=$* SLICE_DIR=build/signoff/qtm_slice_eco sta -no_init -no_splash -threads $(THREADS) -exit scripts/clock_flat.tcl

own-ir-sum:
	tclsh scripts/ir_sum.tcl build/signoff/qtm_pipe build/signoff/qtm_slice_eco

# Layout pictures of the final levels, committed in runs/ (the top after the ECO)
pictures: $(BUILD)/qtm_pipe/6_final.odb $(ECO_DIR)/6_final.odb
	PICTURE_DB=$(BUILD)/qtm_pipe/6_final.odb PICTURE_FILE=runs/qtm_pipe_final.png PICTURE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/picture.tcl > $(BUILD)/qtm_pipe/logs/picture.log 2>&1
	PICTURE_DB=$(ECO_DIR)/6_final.odb PICTURE_FILE=runs/qtm_slice_final.png PICTURE_RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1

# Murphi models of the snapshot protocol, outside CI (Debian package rumur)
model:
	$(MAKE) -C model all broken

clean:
	rm -rf $(BUILD)/qtm_pipe $(BUILD)/qtm_slice

FORCE:
