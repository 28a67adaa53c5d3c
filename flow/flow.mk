# Salal layout flow, included by the top Makefile after tools/tools.mk
# Each stage reruns when the content of its inputs changes: a stage depends on a hash file that is rewritten only
# when the hash of its inputs changes.

FLOW_DIR ?= build/flow
SIGNOFF_CONFIG ?= signoff/salal.toml
SYNTH_DIR ?= $(FLOW_DIR)/synth
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILES := constraints/salal.sdc constraints/func.sdc constraints/shift.sdc
FLOW_COMMON := flow/settings.tcl flow/rc.tcl $(SDC_FILES) tools/tools.mk
FLOOR_COMMON := $(FLOW_COMMON) flow/floorplan_settings.tcl
PLACE_COMMON := $(FLOW_COMMON) flow/place_settings.tcl

export FLOW_BUILD := $(FLOW_DIR)
export FLOW_NETLIST := $(SYNTH_DIR)/salal.v

.PHONY: synth floorplan place ci-flow flow-clean FORCE
.DELETE_ON_ERROR:

# Rewrite $(1) with the hash of the files $(2), only where it changed
define hash_stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Run a layout stage and fail on any message that the flow treats as an error
define run_stage
	@echo "flow: $(1)"
	@start=$$(date +%s); $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }; \
	echo "flow: $(1) took $$(($$(date +%s) - start)) s"
	@if grep -E '$(PNR_LOG_ERRORS)' $(FLOW_DIR)/$(1).log; then echo "flow: $(1) has errors, see $(FLOW_DIR)/$(1).log"; exit 1; fi
endef

# Synthesis
$(SYNTH_DIR)/synth.hash: FORCE
	$(call hash_stamp,$@,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) tools/tools.mk)

$(SYNTH_DIR)/salal.v: $(SYNTH_DIR)/synth.hash
	@echo "flow: synthesis of $(words $(RTL_FILES)) files"
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/sources.txt
	@$(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_DIR)/sources.txt > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/units.rpt

synth: $(SYNTH_DIR)/salal.v

# Floorplan, scan insertion and power grid
$(FLOW_DIR)/1_floorplan.hash: $(SYNTH_DIR)/salal.v FORCE
	$(call hash_stamp,$@,$(SYNTH_DIR)/salal.v flow/floorplan.tcl $(FLOOR_COMMON))
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.hash $(SYNTH_DIR)/salal.v
	$(call run_stage,floorplan)

$(FLOW_DIR)/2_scan_insert.hash: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/1_floorplan.odb flow/scan_insert.tcl $(FLOW_COMMON))
$(FLOW_DIR)/2_scan_insert.odb: $(FLOW_DIR)/2_scan_insert.hash
	$(call run_stage,scan_insert)

$(FLOW_DIR)/3_pdn.hash: $(FLOW_DIR)/2_scan_insert.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/2_scan_insert.odb flow/pdn.tcl $(FLOOR_COMMON))
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.hash
	$(call run_stage,pdn)

floorplan: $(FLOW_DIR)/3_pdn.odb

# Global placement and scan stitching
$(FLOW_DIR)/4_place_global.hash: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/3_pdn.odb flow/place_global.tcl $(PLACE_COMMON))
$(FLOW_DIR)/4_place_global.odb: $(FLOW_DIR)/4_place_global.hash
	$(call run_stage,place_global)

$(FLOW_DIR)/5_scan_stitch.hash: $(FLOW_DIR)/4_place_global.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/4_place_global.odb flow/scan_stitch.tcl $(PLACE_COMMON))
$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/5_scan_stitch.hash
	$(call run_stage,scan_stitch)

# Detailed placement with timing repair
$(FLOW_DIR)/6_place_detail.hash: $(FLOW_DIR)/5_scan_stitch.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/5_scan_stitch.odb flow/place_detail.tcl $(PLACE_COMMON))
$(FLOW_DIR)/6_place_detail.odb: $(FLOW_DIR)/6_place_detail.hash
	$(call run_stage,place_detail)
	@cat $(FLOW_DIR)/6_place_detail.timing.rpt

place: $(FLOW_DIR)/6_place_detail.odb

# Floorplan and scan targets on the placed design
.PHONY: check-floorplan test-check-floorplan loop-slack
check-floorplan: $(FLOW_DIR)/5_scan_stitch.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/5_scan_stitch.def

# Show that the check fails on a macro turned the wrong way
test-check-floorplan: $(FLOW_DIR)/5_scan_stitch.odb
	sh tests/cases/floorplan_rotated_macro/run.sh $(FLOW_DIR)/5_scan_stitch.def

# Worst setup and hold slack of the matcher's update loop at both corners
loop-slack: $(FLOW_DIR)/6_place_detail.odb
	$(STA_RUN) scripts/loop_slack.tcl | tee $(FLOW_DIR)/loop_slack.rpt

# CI: synthesis and the flow through global placement and stitching, the floorplan check,
# equivalence of the stitched netlist with the RTL, and sign-off's early checks on the placed DEF
ci-flow: $(FLOW_DIR)/5_scan_stitch.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/5_scan_stitch.def
	$(MAKE) --no-print-directory equivalence
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_scan_stitch.def

flow-clean:
	rm -rf $(FLOW_DIR)
