# Salal layout flow, included by the top Makefile after tools/tools.mk
# Each stage reruns when the content of its inputs or the grade's constraints change: a stage depends on a hash file
# that is rewritten only when the hash of its inputs changes.

FLOW_DIR ?= build/flow
SYNTH_DIR ?= $(FLOW_DIR)/synth
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILES := constraints/salal.sdc constraints/func.sdc constraints/shift.sdc constraints/func_150mhz.sdc constraints/shift_150mhz.sdc

# Speed grade that the layout closes: the 150 MHz grade, whose layout meets the 140 MHz grade as well
FLOW_FUNC_SDC ?= constraints/func_150mhz.sdc
FLOW_SHIFT_SDC ?= constraints/shift_150mhz.sdc
export FLOW_FUNC_SDC FLOW_SHIFT_SDC
FLOW_COMMON := flow/settings.tcl flow/rc.tcl $(SDC_FILES) tools/tools.mk
FLOOR_COMMON := $(FLOW_COMMON) flow/floorplan_settings.tcl
PLACE_COMMON := $(FLOW_COMMON) flow/place_settings.tcl

export FLOW_BUILD := $(FLOW_DIR)
export FLOW_NETLIST := $(SYNTH_DIR)/salal.v

# Release 1.3 is the change of flow/metal_eco.tcl on the base layout of commit 1e69895, the first with spare
# cells, which the flow rebuilds from that commit in a tree of its own. With METAL_ECO_BASE_COMMIT empty, the final
# database comes from the RTL through every stage.
METAL_ECO_BASE_COMMIT ?=
METAL_ECO_DIR ?= build/base
METAL_ECO_BASE := $(METAL_ECO_DIR)/src/build/flow
export METAL_ECO_BASE

.PHONY: synth floorplan place ci-flow flow-clean FORCE
.DELETE_ON_ERROR:

# Rewrite $(1) with the hash of the files $(2), only where it changed
define hash_stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(FLOW_FUNC_SDC) $(FLOW_SHIFT_SDC)"; cat $(2); } | sha256sum > $(1).new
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
	$(call hash_stamp,$@,$(FLOW_DIR)/3_pdn.odb flow/place_global.tcl flow/floorplan_settings.tcl $(PLACE_COMMON))
$(FLOW_DIR)/4_place_global.odb: $(FLOW_DIR)/4_place_global.hash
	$(call run_stage,place_global)

$(FLOW_DIR)/5_scan_stitch.hash: $(FLOW_DIR)/4_place_global.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/4_place_global.odb flow/scan_stitch.tcl $(PLACE_COMMON))
$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/5_scan_stitch.hash
	$(call run_stage,scan_stitch)

# Spare cells for metal-only changes
$(FLOW_DIR)/5_spares.hash: $(FLOW_DIR)/5_scan_stitch.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/5_scan_stitch.odb flow/spares.tcl flow/floorplan_settings.tcl $(PLACE_COMMON))
$(FLOW_DIR)/5_spares.odb: $(FLOW_DIR)/5_spares.hash
	$(call run_stage,spares)
	@grep '^spares: [0-9]* clusters' $(FLOW_DIR)/spares.log

# Detailed placement with timing repair
$(FLOW_DIR)/6_place_detail.hash: $(FLOW_DIR)/5_spares.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/5_spares.odb flow/place_detail.tcl $(PLACE_COMMON))
$(FLOW_DIR)/6_place_detail.odb: $(FLOW_DIR)/6_place_detail.hash
	$(call run_stage,place_detail)
	@cat $(FLOW_DIR)/6_place_detail.timing.rpt

place: $(FLOW_DIR)/6_place_detail.odb

# Floorplan and scan targets on the placed design: the flow's own, or the base layout's for a metal-only change
ifeq ($(strip $(METAL_ECO_BASE_COMMIT)),)
STITCHED_TARGET = $(FLOW_DIR)/5_scan_stitch.odb
STITCHED_DEF = $(FLOW_DIR)/5_scan_stitch.def
else
STITCHED_TARGET = $(METAL_ECO_DIR)/src/build/flow/final.odb
STITCHED_DEF = $(METAL_ECO_DIR)/src/build/flow/5_scan_stitch.def
endif
.PHONY: check-floorplan test-check-floorplan loop-slack loop-slack-placed
check-floorplan: $(STITCHED_TARGET)
	python3 scripts/check_floorplan.py $(STITCHED_DEF)

# Show that the check fails on a macro turned the wrong way
test-check-floorplan: $(FLOW_DIR)/5_scan_stitch.odb
	sh tests/cases/floorplan_rotated_macro/run.sh $(FLOW_DIR)/5_scan_stitch.def

# Worst setup and hold slack of the matcher's update loop at both corners, on the placed design's estimates
loop-slack-placed: $(FLOW_DIR)/6_place_detail.odb
	@$(STA_RUN) scripts/loop_slack.tcl > $(FLOW_DIR)/loop_slack_placed.rpt 2>&1; status=$$?; \
	grep '^loop:' $(FLOW_DIR)/loop_slack_placed.rpt; exit $$status

# CI: synthesis and the flow through global placement and stitching, the floorplan check,
# equivalence of the stitched netlist with the RTL, and sign-off's early checks on the placed DEF for each grade
ci-flow: $(FLOW_DIR)/5_scan_stitch.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/5_scan_stitch.def
	$(MAKE) --no-print-directory equivalence
	for config in $(SIGNOFF_CONFIGS); do signoff run $$config --early $(FLOW_DIR)/5_scan_stitch.def || exit 1; done

flow-clean:
	rm -rf $(FLOW_DIR)

# Clock tree, routing, ECO and the final database
ROUTE_COMMON := $(FLOW_COMMON) flow/route_settings.tcl

$(FLOW_DIR)/7_cts.hash: $(FLOW_DIR)/6_place_detail.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/6_place_detail.odb flow/cts.tcl $(ROUTE_COMMON))
$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/7_cts.hash
	$(call run_stage,cts)
	@cat $(FLOW_DIR)/7_cts.timing.rpt $(FLOW_DIR)/7_cts.hold_cells.rpt

$(FLOW_DIR)/8_route_global.hash: $(FLOW_DIR)/7_cts.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/7_cts.odb flow/route_global.tcl $(ROUTE_COMMON))
$(FLOW_DIR)/8_route_global.odb: $(FLOW_DIR)/8_route_global.hash
	$(call run_stage,route_global)
	@cat $(FLOW_DIR)/8_route_global.timing.rpt
	@grep -E '$(PNR_OVERFLOW_LINE)' $(FLOW_DIR)/route_global.log | tail -1 || true

$(FLOW_DIR)/9_route_detail.hash: $(FLOW_DIR)/8_route_global.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/8_route_global.odb flow/route_detail.tcl $(ROUTE_COMMON))
$(FLOW_DIR)/9_route_detail.odb: $(FLOW_DIR)/9_route_detail.hash
	$(call run_stage,route_detail)
	@cat $(FLOW_DIR)/9_route_detail.timing.rpt

$(FLOW_DIR)/10_eco.hash: $(FLOW_DIR)/9_route_detail.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/9_route_detail.odb flow/eco.tcl $(ROUTE_COMMON))
$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_eco.hash
	$(call run_stage,eco)
	@cat $(FLOW_DIR)/10_eco.timing.rpt

# The final database: the full flow's, or a metal-only change of a base layout (see the top of this file).

ifeq ($(METAL_ECO_BASE_COMMIT),)
$(FLOW_DIR)/final.hash: $(FLOW_DIR)/10_eco.odb FORCE
	$(call hash_stamp,$@,$(FLOW_DIR)/10_eco.odb flow/final.tcl $(ROUTE_COMMON))
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.hash
	$(call run_stage,final)
	@cat $(FLOW_DIR)/final.timing.rpt
else
# Rebuild the base from its own commit, in a tree of its own, with none of this make's settings
$(METAL_ECO_DIR)/commit.txt: FORCE
	@mkdir -p $(dir $@)
	@git rev-parse --verify --quiet $(METAL_ECO_BASE_COMMIT)^{commit} > $@.new || \
	    { echo "flow: base commit $(METAL_ECO_BASE_COMMIT) is not in this clone; fetch the full history"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(METAL_ECO_BASE)/final.odb: $(METAL_ECO_DIR)/commit.txt
	@echo "flow: base layout from commit $(METAL_ECO_BASE_COMMIT) in $(METAL_ECO_DIR)/src"
	@rm -rf $(METAL_ECO_DIR)/src && mkdir -p $(METAL_ECO_DIR)/src
	@git archive $$(cat $<) | tar -x -C $(METAL_ECO_DIR)/src
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u FLOW_BUILD -u FLOW_NETLIST -u METAL_ECO_BASE \
	    $(MAKE) -C $(METAL_ECO_DIR)/src final > $(METAL_ECO_DIR)/flow.log 2>&1 || { tail -20 $(METAL_ECO_DIR)/flow.log; exit 1; }
	@grep -E '^(flow: [a-z_]+ took|final )' $(METAL_ECO_DIR)/flow.log

base: $(METAL_ECO_BASE)/final.odb

$(FLOW_DIR)/final.hash: $(METAL_ECO_BASE)/final.odb FORCE
	$(call hash_stamp,$@,$(METAL_ECO_DIR)/commit.txt flow/metal_eco.tcl $(ROUTE_COMMON))
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.hash
	$(call run_stage,metal_eco)
	@cat $(FLOW_DIR)/metal_eco.before.rpt $(FLOW_DIR)/final.timing.rpt
	@cp $(METAL_ECO_BASE)/scan_stitch.log $(FLOW_DIR)/scan_stitch.log
endif

# Report of the metal-only change: spares used, nets rerouted, the base's cells untouched, and the slack of every
# scene and of the matcher loop before and after it
.PHONY: eco-report test-eco-report
eco-report: $(FLOW_DIR)/final.odb
	@[ -f $(METAL_ECO_BASE)/final.def ] || { echo "eco: no base layout in $(METAL_ECO_BASE); set METAL_ECO_BASE_COMMIT"; exit 1; }
	@LOOP_DEF=$(METAL_ECO_BASE)/final.def LOOP_SPEF=$(METAL_ECO_BASE)/final $(STA_RUN) scripts/loop_slack.tcl \
	    > $(FLOW_DIR)/loop_slack_base.rpt 2>&1 || { tail -5 $(FLOW_DIR)/loop_slack_base.rpt; exit 1; }
	@LOOP_DEF=$(FLOW_DIR)/final.def LOOP_SPEF=$(FLOW_DIR)/final $(STA_RUN) scripts/loop_slack.tcl \
	    > $(FLOW_DIR)/loop_slack.rpt 2>&1 || { tail -5 $(FLOW_DIR)/loop_slack.rpt; exit 1; }
	@python3 scripts/eco_report.py $(METAL_ECO_BASE)/final.def $(FLOW_DIR)/final.def $(FLOW_DIR)/metal_eco.log \
	    $(FLOW_DIR)/metal_eco.before.rpt $(FLOW_DIR)/final.timing.rpt $(FLOW_DIR)/loop_slack_base.rpt $(FLOW_DIR)/loop_slack.rpt \
	    > $(FLOW_DIR)/eco_report.rpt; status=$$?; cat $(FLOW_DIR)/eco_report.rpt; exit $$status

# Registers whose cones the new RTL's registers reach, against the base's synthesized netlist
.PHONY: eco-cones
eco-cones: $(METAL_ECO_BASE)/final.odb $(SYNTH_DIR)/salal.v
	@python3 scripts/eco_cones.py $(METAL_ECO_BASE)/synth/salal.v $(SYNTH_DIR)/salal.v > $(FLOW_DIR)/eco_cones.rpt; \
	    status=$$?; cat $(FLOW_DIR)/eco_cones.rpt; exit $$status

# Show that the report fails on a layout in which one cell of the base has moved
test-eco-report: $(FLOW_DIR)/final.odb
	@sh tests/cases/eco_moved_cell/run.sh $(METAL_ECO_BASE)/final.def $(FLOW_DIR)

# The same on the routed design, with the final parasitics of each corner, under each grade's constraints
.PHONY: loop-slack-140mhz
loop-slack: $(FLOW_DIR)/final.odb
	@LOOP_DEF=$(FLOW_DIR)/final.def LOOP_SPEF=$(FLOW_DIR)/final $(STA_RUN) scripts/loop_slack.tcl > $(FLOW_DIR)/loop_slack.rpt 2>&1; \
	status=$$?; grep '^loop:' $(FLOW_DIR)/loop_slack.rpt; exit $$status
loop-slack-140mhz: $(FLOW_DIR)/final.odb
	@LOOP_DEF=$(FLOW_DIR)/final.def LOOP_SPEF=$(FLOW_DIR)/final LOOP_SDC=constraints/func.sdc $(STA_RUN) scripts/loop_slack.tcl \
	    > $(FLOW_DIR)/loop_slack_140mhz.rpt 2>&1; status=$$?; grep '^loop:' $(FLOW_DIR)/loop_slack_140mhz.rpt; exit $$status

# Crowding of the global route: a map of the gcell edges over capacity, and the crowded nets by unit
.PHONY: congestion worst-paths
congestion: $(FLOW_DIR)/8_route_global.odb
	python3 scripts/congestion_map.py $(FLOW_DIR)/8_route_global.congestion.rpt $(FLOW_DIR)/7_cts.def \
		$(FLOW_DIR)/congestion.png > $(FLOW_DIR)/congestion.rpt
	@CONGESTION_DEF=$(FLOW_DIR)/8_route_global.def CONGESTION_REPORT=$(FLOW_DIR)/8_route_global.congestion.rpt \
		$(STA_RUN) scripts/congestion_units.tcl > $(FLOW_DIR)/congestion_units.log 2>&1 || \
		{ tail -5 $(FLOW_DIR)/congestion_units.log; exit 1; }
	@grep '^congestion' $(FLOW_DIR)/congestion_units.log >> $(FLOW_DIR)/congestion.rpt
	@cat $(FLOW_DIR)/congestion.rpt

# The clock gates of the final database: registers behind them and buffers ahead of and behind them
.PHONY: clock-gates
clock-gates: $(FLOW_DIR)/final.odb
	@$(STA_RUN) scripts/clock_gates.tcl > $(FLOW_DIR)/clock_gates.log 2>&1 || { tail -5 $(FLOW_DIR)/clock_gates.log; exit 1; }
	@grep '^gates:' $(FLOW_DIR)/clock_gates.log | tee $(FLOW_DIR)/clock_gates.rpt

# The worst setup paths at the slow corner and hold paths at the fast corner of the final database
worst-paths: $(FLOW_DIR)/final.odb
	@rm -f $(FLOW_DIR)/worst_paths.rpt
	@for corner in slow fast; do \
	    PATHS_CORNER=$$corner $(STA_RUN) scripts/worst_paths.tcl > $(FLOW_DIR)/worst_paths_$$corner.log 2>&1 || \
	        { tail -5 $(FLOW_DIR)/worst_paths_$$corner.log; exit 1; }; \
	    grep '^paths:' $(FLOW_DIR)/worst_paths_$$corner.log >> $(FLOW_DIR)/worst_paths.rpt || exit 1; \
	done
	@cat $(FLOW_DIR)/worst_paths.rpt

# Stream the final DEF with the kit's cell and SRAM layouts
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb scripts/stream_gds.py
	$(GDS_RUN) scripts/stream_gds.py $(FLOW_DIR)/final.def $@

.PHONY: cts route-global route-detail eco final gds base
cts: $(FLOW_DIR)/7_cts.odb
route-global: $(FLOW_DIR)/8_route_global.odb
route-detail: $(FLOW_DIR)/9_route_detail.odb
eco: $(FLOW_DIR)/10_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# Hand-off views: GDS, abstract LEF, Liberty for each mode and corner, netlist, parasitics, and constraints for
# each grade, mode and corner
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
HANDOFF_GRADES := 140mhz 150mhz
export HANDOFF_GRADES

# Name the constraints of a grade, mode and corner: $(call handoff_sdc_name,GRADE,MODE,CORNER)
# The 140 MHz grade keeps the names of release 1.3, and any other grade adds its name (salal_150mhz_func_slow.sdc).
handoff_sdc_name = salal$(if $(filter 140mhz,$(1)),,_$(1))_$(2)_$(3).sdc
HANDOFF_SDC := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
                   $(HANDOFF_DIR)/$(call handoff_sdc_name,$(grade),$(mode),$(corner)))))
HANDOFF_LIB := $(foreach corner,slow fast,$(HANDOFF_DIR)/salal_$(corner).lib $(HANDOFF_DIR)/salal_shift_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/salal.gds $(HANDOFF_DIR)/salal.lef $(HANDOFF_DIR)/salal.v $(HANDOFF_LIB) \
                 $(foreach corner,slow fast,$(HANDOFF_DIR)/salal_$(corner).spef) $(HANDOFF_SDC)

# Name of the run that the constraints' header gives
HANDOFF_RUN ?= an unnamed run
export HANDOFF_RUN

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/salal.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(dir $@) && cp $< $@
$(HANDOFF_DIR)/salal.v: $(FLOW_DIR)/final.odb
	@mkdir -p $(dir $@) && cp $(FLOW_DIR)/final.v $@
$(HANDOFF_DIR)/salal_%.spef: $(FLOW_DIR)/final.odb
	@mkdir -p $(dir $@) && cp $(FLOW_DIR)/final.$*.spef $@

# Each timing view is written in a session of its own, so that no other corner's delays leak into it.
# The func models keep the names salal_slow.lib and salal_fast.lib, and the shift models add the mode's name.
# The models serve both grades and are written with the constraints that the layout closes, FLOW_FUNC_SDC and
# FLOW_SHIFT_SDC, whose file each model names in its first line.
$(HANDOFF_DIR)/salal.lef: $(FLOW_DIR)/final.odb flow/abstract.tcl
	@mkdir -p $(dir $@)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=lef $(HANDOFF_PNR_RUN) flow/abstract.tcl > $(HANDOFF_DIR)/abstract_lef.log 2>&1 || { tail -20 $(HANDOFF_DIR)/abstract_lef.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/abstract_lef.log
$(HANDOFF_DIR)/salal_%.lib: $(FLOW_DIR)/final.odb flow/abstract.tcl $(SDC_FILES)
	@mkdir -p $(dir $@)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(if $(filter shift_%,$*),shift,func) HANDOFF_VIEW=$(lastword $(subst _, ,$*)) \
		$(HANDOFF_PNR_RUN) flow/abstract.tcl > $(HANDOFF_DIR)/abstract_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/abstract_$*.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/abstract_$*.log

# Constraints with the port delays as numbers, one file for each grade, mode and corner, written from the routed
# database. The stem gives the grade when it has three words (150mhz_func_slow) and is of the 140 MHz grade else.
handoff_stem = $(subst _, ,$*)
$(HANDOFF_DIR)/salal_%.sdc: $(FLOW_DIR)/final.odb scripts/handoff_sdc.tcl $(SDC_FILES)
	@mkdir -p $(dir $@)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_GRADE=$(firstword $(filter-out $(HANDOFF_MODES) slow fast,$(handoff_stem)) 140mhz) \
		HANDOFF_MODE=$(filter $(HANDOFF_MODES),$(handoff_stem)) HANDOFF_CORNER=$(lastword $(handoff_stem)) \
		$(HANDOFF_STA_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }
	@grep '^sdc: ' $(HANDOFF_DIR)/sdc_$*.log

# Layout picture for the README
PICTURE ?= $(FLOW_DIR)/salal_layout.png
.PHONY: picture
picture: $(FLOW_DIR)/final.odb scripts/picture.py
	@mkdir -p $(dir $(PICTURE))
	$(GDS_RUN) scripts/picture.py $(FLOW_DIR)/final.def $(PICTURE)

# Sign-off from a clean checkout: every stage to GDS, then the project's own checks and the sign-off command for each
# grade, side by side. Other scripts join the run by adding their target names to SIGNOFF_SCRIPTS; they run on the
# final netlist.
SIGNOFF_SCRIPTS ?= cell-count check-floorplan spare-check test-spare-check equivalence-final loop-slack loop-slack-140mhz pin-compare test-pin-compare \
                   scan-sim xprop-sim reset-check-sim interface-check-sim worst-paths clock-gates \
                   handoff-readback handoff-pin-access test-check-lef test-handoff-readback test-handoff-pin-access \
                   test-picture integration-figures equivalence-release test-equivalence-release test-bench-release \
                   crossing-check test-crossing-check regs-reset-check test-regs-reset-check
SIGNOFF_CONFIGS ?= signoff/salal.toml signoff/salal_150mhz.toml
SIGNOFF_DIR ?= build/signoff
# Extra options of the sign-off runs, such as --record after a change that moves the main figures
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-clean signoff-scripts
signoff: signoff-clean
	$(MAKE) --no-print-directory gds handoff
	$(MAKE) --no-print-directory -k signoff-scripts SCAN_NETLIST=$(FLOW_DIR)/final.v; scripts=$$?; \
	pids=""; for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); mkdir -p $(SIGNOFF_DIR); \
	    echo "signoff: $$config into $(SIGNOFF_DIR)/$$name, log in $(SIGNOFF_DIR)/$$name.log"; \
	    signoff run $$config --out $(SIGNOFF_DIR)/$$name $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); echo "signoff: $$config"; \
	    grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^ *figures:|^SIGNOFF ' $(SIGNOFF_DIR)/$$name.log || tail -5 $(SIGNOFF_DIR)/$$name.log; \
	done; \
	if [ $$scripts -ne 0 ]; then echo "signoff: a project script failed"; fi; \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed of the grades' runs failed"; fi; \
	exit $$(( failed || scripts ))

signoff-clean:
	rm -rf $(FLOW_DIR) $(HANDOFF_DIR) $(SIGNOFF_DIR)

signoff-scripts: $(SIGNOFF_SCRIPTS)

# Synthesized cell count against the planned size
.PHONY: cell-count test-cell-count
cell-count: $(SYNTH_DIR)/salal.v
	python3 scripts/cell_count.py $(SYNTH_DIR)/units.rpt

# Show that the count check fails on a report far over the plan
test-cell-count:
	sh tests/cases/cell_count_over/run.sh
