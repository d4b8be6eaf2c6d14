# Release 1.2: functional ECO on release 1.1's routed top
# The RTL and bench of release 1.1 stay frozen in rtl/ and tb/, so that make
# still rebuilds release 1.1's databases. The change is a patch, applied here
# to a copy.
ECO_PATCH := eco/release_1_2.patch
ECO_SRC := $(BUILD)/eco/src
ECO_LEVEL := qtm_slice_eco
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(BUILD)/eco/stamps/src: FORCE
	$(call update_stamp,$(ECO_PATCH) $(RTL_FILES) $(sort $(wildcard tb/*.sv)))

$(ECO_SRC)/applied: $(BUILD)/eco/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched RTL, the equivalence reference of the ECO'd top
$(BUILD)/$(ECO_LEVEL)/stamps/synth: $(ECO_SRC)/applied $(BUILD)/qtm_slice/macros/macros.txt FORCE
	$(call update_stamp,flow/synth.tcl $(ECO_RTL_FILES) $(BUILD)/qtm_slice/macros/macros.txt)

$(BUILD)/$(ECO_LEVEL)/1_synth.v: $(BUILD)/$(ECO_LEVEL)/stamps/synth
	@mkdir -p $(BUILD)/$(ECO_LEVEL)/logs
	rm -rf $(BUILD)/$(ECO_LEVEL)/macros
	cp -r $(BUILD)/qtm_slice/macros $(BUILD)/$(ECO_LEVEL)/macros
	@echo "synth $(ECO_LEVEL)"
	@start=$$(date +%s); \
	LEVEL=qtm_slice BUILD_DIR=$(BUILD)/$(ECO_LEVEL) THREADS=$(THREADS) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl \
	  > $(BUILD)/$(ECO_LEVEL)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/$(ECO_LEVEL)/logs/synth.log; exit 1; }; \
	echo "synth $(ECO_LEVEL) done in $$(( $$(date +%s) - start )) s"
	$(call refuse_withdrawn,$@)

.PHONY: eco-src

# ECO stages
# Each reads the product of the one before, starting from release 1.1's final
# top, and reruns when the content of its inputs changes.
ECO_DIR := $(BUILD)/$(ECO_LEVEL)
ECO_BASE_DIR := $(BUILD)/qtm_slice
ECO_STAGE_SCRIPTS := flow/common.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/setup_layout.tcl flow/eco_routing.tcl \
  flow/extract.tcl $(wildcard flow/constraints/qtm_slice.*.sdc) $(PIPE_VIEWS)
ECO_OPENROAD = LEVEL=qtm_slice BUILD_DIR=$(ECO_DIR) FLOW_DIR=flow ECO_BASE_DIR=$(ECO_BASE_DIR) $(OPENROAD)

# Files that release 1.1's stages write beside their databases: the netlist
# and parasitics by the finish stage, the chain list by placement and the
# synchroniser list by synthesis.
$(ECO_BASE_DIR)/6_final.v $(ECO_BASE_DIR)/6_final.spef $(ECO_BASE_DIR)/scan_chains.txt: $(ECO_BASE_DIR)/6_final.odb
$(ECO_BASE_DIR)/synchronisers.txt: $(ECO_BASE_DIR)/1_synth.v

# Fan-in cones of the endpoints that the patch changed, as odb commands
# The slice's own scan outputs are tied low in synthesis and driven by the
# chains in the layout, so they are left out of the comparison.
ECO_MACRO_LIBS = $(BUILD)/qtm_slice/macros/fakeram7_128x64.lib $(BUILD)/qtm_slice/macros/fakeregfile_128x64.lib \
  $(BUILD)/qtm_pipe/views/qtm_pipe_SS.lib
ECO_CONES_ARGS = $(foreach lib,$(ECO_MACRO_LIBS),--macro-liberty $(lib)) \
  --ignore 'port scan_out[[]3[6-9]]' --ignore 'port scan_out[[]4?]'

$(ECO_DIR)/stamps/cones: $(ECO_DIR)/1_synth.v $(ECO_BASE_DIR)/6_final.v FORCE
	$(call update_stamp,scripts/eco_cones.py scripts/cell_models.py $(ECO_MACRO_LIBS) $(ECO_DIR)/1_synth.v $(ECO_BASE_DIR)/6_final.v)

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/stamps/cones
	python3 scripts/eco_cones.py $(ECO_CONES_ARGS) patch $(ECO_DIR)/1_synth.v $(ECO_BASE_DIR)/6_final.v $@ \
	  > $(ECO_DIR)/logs/cones.log 2>&1 || { tail -20 $(ECO_DIR)/logs/cones.log; exit 1; }
	@tail -5 $(ECO_DIR)/logs/cones.log

# stage name, script, input, product
define eco_stage
$$(ECO_DIR)/stamps/$(1): $(3) FORCE
	$$(call update_stamp,flow/$(2).tcl $$(ECO_STAGE_SCRIPTS) $(3) $(4))

$$(ECO_DIR)/$(1).odb: $$(ECO_DIR)/stamps/$(1)
	@echo "$(2) $$(ECO_LEVEL)"
	@start=$$$$(date +%s); \
	$$(ECO_OPENROAD) flow/$(2).tcl > $$(ECO_DIR)/logs/$(2).log 2>&1 || { tail -30 $$(ECO_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(ECO_LEVEL) done in $$$$(( $$$$(date +%s) - start )) s"
	$$(call refuse_withdrawn,$$@)
endef
$(eval $(call eco_stage,7_1_logic,eco_logic,$(ECO_DIR)/cones.tcl $(ECO_BASE_DIR)/6_final.odb))
$(eval $(call eco_stage,7_2_place,eco_place,$(ECO_DIR)/7_1_logic.odb $(ECO_BASE_DIR)/scan_chains.txt))
$(eval $(call eco_stage,7_3_route,eco_wires,$(ECO_DIR)/7_2_place.odb))
$(eval $(call eco_stage,7_4_repair,eco_repair,$(ECO_DIR)/7_3_route.odb))

# Fill, final files and GDS, by release 1.1's finish stage
$(ECO_DIR)/stamps/finish: $(ECO_DIR)/7_4_repair.odb FORCE
	$(call update_stamp,flow/finish.tcl $(ECO_STAGE_SCRIPTS) $<)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/finish
	@echo "finish $(ECO_LEVEL)"
	@start=$$(date +%s); \
	FINISH_FROM=7_4_repair $(ECO_OPENROAD) flow/finish.tcl > $(ECO_DIR)/logs/finish.log 2>&1 || { tail -30 $(ECO_DIR)/logs/finish.log; exit 1; }; \
	echo "finish $(ECO_LEVEL) done in $$(( $$(date +%s) - start )) s"
	$(call refuse_withdrawn,$@)

eco: $(ECO_DIR)/6_final.odb

.PHONY: eco

# CI items of the patched RTL
# The bench and the early checks judge neither the [frozen] table nor the
# goals, and run where no layout exists, so the table they include is empty.
ECO_PARTIAL_VARS := -D eco_table=/dev/null
check-bench-$(ECO_LEVEL): SIGNOFF_PARTIAL_VARS = $(ECO_PARTIAL_VARS)
check-bench-$(ECO_LEVEL): $(ECO_SRC)/applied

check-early-$(ECO_LEVEL): $(ECO_DIR)/1_synth.v
	signoff run signoff/$(ECO_LEVEL).toml $(ECO_PARTIAL_VARS) --early $< --out $(BUILD)/check/early-$(ECO_LEVEL)

include eco/proof.mk

# The ECO'd top's [frozen] table and goal on cells removed, from the report
# that the logic stage writes beside its database, so that both name the
# release 1.1 top in this build. The sign-off configuration includes the file
# (its eco_table entry).
$(ECO_DIR)/eco_table.toml: $(ECO_DIR)/7_1_logic.odb scripts/eco_frozen.tcl
	tclsh scripts/eco_frozen.tcl $(ECO_DIR)/7_1_logic.rpt $@

eco-table: $(ECO_DIR)/eco_table.toml

# The generator on the logic reports of two builds of release 1.1's top
# (tests/cases/eco_table), and on a cut report
check-eco-table:
	scripts/check_eco_table.sh $(BUILD)/check/eco_table

.PHONY: eco-table check-eco-table

# The floorplan check reads the floorplan and synchroniser list beside the
# database it judges; the ECO keeps release 1.1's.
$(ECO_DIR)/2_1_floorplan.odb $(ECO_DIR)/synchronisers.txt: $(ECO_DIR)/%: $(ECO_BASE_DIR)/%
	cp $< $@

own-layout-$(ECO_LEVEL): $(ECO_DIR)/2_1_floorplan.odb $(ECO_DIR)/synchronisers.txt
