# Scan shift, reset and picture checks

CHECKS_DIR ?= build/checks
KIT_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = $(KIT_VIEWS)/sg13g2_sram/verilog

.PHONY: scan-sim test-scan-sim xprop-sim test-xprop-sim

# Shift through every chain of a layout netlist (SCAN_NETLIST=build/flow/final.v once routed)
SCAN_NETLIST ?= $(FLOW_DIR)/6_place_detail.v
SCAN_STITCH_LOG ?= $(FLOW_DIR)/scan_stitch.log
SCAN_WORK ?= $(CHECKS_DIR)/scan

scan-sim:
	@python3 scripts/sim_check.py scan --netlist $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH_LOG) \
		--cells $(CELL_MODELS) --sram-dir $(SRAM_MODELS) --work $(SCAN_WORK) \
		--simulator "$(call sim_run,scan_shift_tb,$(SCAN_WORK)/files.f)"

# Show that the shift test fails on a chain one flop short and on an open scan output
test-scan-sim:
	@MAKE="$(MAKE)" sh tests/cases/scan_swapped_inputs/run.sh $(SCAN_NETLIST) $(SCAN_STITCH_LOG)
	@MAKE="$(MAKE)" sh tests/cases/scan_open_output/run.sh $(SCAN_NETLIST)

# Outputs known after both resets, on the RTL (XPROP_NETLIST=build/flow/synth/salal.v for the netlist)
XPROP_NETLIST ?=
XPROP_RTL_DIR ?= rtl
XPROP_WORK ?= $(CHECKS_DIR)/xprop

xprop-sim:
	@python3 scripts/sim_check.py xprop $(if $(XPROP_NETLIST),--netlist $(XPROP_NETLIST),--rtl-dir $(XPROP_RTL_DIR)) \
		--cells $(CELL_MODELS) --sram-dir $(SRAM_MODELS) --work $(XPROP_WORK) \
		--simulator "$(call sim_run,xprop_tb,$(XPROP_WORK)/files.f)"

# Show that the reset test fails on RTL where one output register has no reset
test-xprop-sim:
	@MAKE="$(MAKE)" sh tests/cases/xprop_missing_reset/run.sh

.PHONY: reset-check-sim test-reset-check-sim

# Reset and crossing assertions bound into the RTL, over the testbench's reset runs
RESET_CHECK_RTL ?= rtl
RESET_CHECK_WORK ?= $(CHECKS_DIR)/reset_check
RESET_CHECK_TESTS = reset_dec reset_cfg

reset-check-sim:
	@mkdir -p $(RESET_CHECK_WORK)
	@{ echo +define+FUNCTIONAL; echo $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   for size in 64x64 256x32 256x16 256x64; do echo $(SRAM_VERILOG)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
	   echo tb/models/sg13g2_slgcp_1.v; \
	   sed -n 's|^-f rtl/||p' $(RESET_CHECK_RTL)/files.f | while read list; do cat $(RESET_CHECK_RTL)/$$list; done; \
	   grep -v '^-f' $(RESET_CHECK_RTL)/files.f; \
	   echo tb/salal_tb.sv; echo tb/reset_checks.sv; } | sed 's|^rtl/|$(RESET_CHECK_RTL)/|' > $(RESET_CHECK_WORK)/files.f
	@failed=0; for test in $(RESET_CHECK_TESTS); do \
	    log=$(RESET_CHECK_WORK)/$$test.log; \
	    echo "reset-check: running $$test, log in $$log"; \
	    timeout 600 $(call sim_run,salal_tb,$(RESET_CHECK_WORK)/files.f) +test=$$test +period_ns=7.14 > $$log 2>&1; \
	    status=$$?; \
	    grep -o 'reset_check: .*' $$log | head -n 20; \
	    count=$$(grep -c 'reset_check: ' $$log); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	    echo "reset-check: $$test: $$count assertion failures, exit $$status, $${verdict:-no verdict}"; \
	    [ $$status -eq 0 ] && [ $$count -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESET CHECK PASS"; else echo "RESET CHECK FAIL"; exit 1; fi

# Show that the assertions fail on RTL whose reset synchronizer asserts at once
test-reset-check-sim:
	@MAKE="$(MAKE)" CHECKS_DIR="$(CHECKS_DIR)" sh tests/cases/reset_assert_at_once/run.sh

.PHONY: test-equivalence-release

# Show that the release equivalence fails on a change outside the register file's and on RTL without the change
test-equivalence-release:
	@MAKE="$(MAKE)" CHECKS_DIR="$(CHECKS_DIR)" sh tests/cases/release_change_outside/run.sh

.PHONY: interface-check-sim test-interface-check-sim

# Interface assertions bound into the RTL, over every testbench run
# A further backpressure run flushes at 62 held rounds, since only then does the back half's own
# held-round limit bind. A further local run puts a round of 64 or more residual defects into every
# marker FIFO entry, since only such a round sets the top bit of an entry's count. Both cases are
# made from the generator at each run.
INTERFACE_CHECK_RTL ?= rtl
INTERFACE_CHECK_WORK ?= $(CHECKS_DIR)/interface_check
INTERFACE_CHECK_TESTS ?= workload local match flush reference burst escalate backpressure regs reset_dec reset_cfg random
INTERFACE_CHECK_CASES = $(INTERFACE_CHECK_WORK)/cases

interface-check-sim:
	@mkdir -p $(INTERFACE_CHECK_WORK)
	@{ echo +define+FUNCTIONAL; echo $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   for size in 64x64 256x32 256x16 256x64; do echo $(SRAM_VERILOG)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
	   echo tb/models/sg13g2_slgcp_1.v; \
	   sed -n 's|^-f rtl/||p' $(INTERFACE_CHECK_RTL)/files.f | while read list; do cat $(INTERFACE_CHECK_RTL)/$$list; done; \
	   grep -v '^-f' $(INTERFACE_CHECK_RTL)/files.f; \
	   echo tb/salal_tb.sv; echo tb/interface_checks.sv; } | sed 's|^rtl/|$(INTERFACE_CHECK_RTL)/|' > $(INTERFACE_CHECK_WORK)/files.f
	@rm -rf $(INTERFACE_CHECK_CASES)
	@{ python3 scripts/stall_flush_case.py $(INTERFACE_CHECK_CASES) && python3 scripts/big_rounds_case.py $(INTERFACE_CHECK_CASES); } \
	    > $(INTERFACE_CHECK_WORK)/cases.log 2>&1 || { cat $(INTERFACE_CHECK_WORK)/cases.log; echo "INTERFACE CHECK FAIL"; exit 1; }
	@failed=0; for run in $(INTERFACE_CHECK_TESTS) stall_flush big_rounds; do \
	    test=$$run; cases=; \
	    if [ $$run = stall_flush ]; then test=backpressure; cases=+cases=$(INTERFACE_CHECK_CASES)/; fi; \
	    if [ $$run = big_rounds ]; then test=local; cases=+cases=$(INTERFACE_CHECK_CASES)/; fi; \
	    log=$(INTERFACE_CHECK_WORK)/$$run.log; \
	    echo "interface-check: running $$run, log in $$log"; \
	    start=$$(date +%s); \
	    timeout 600 $(call sim_run,salal_tb,$(INTERFACE_CHECK_WORK)/files.f) +test=$$test +period_ns=7.14 $$cases > $$log 2>&1; \
	    status=$$?; \
	    grep -o 'interface_check: .*' $$log | head -n 20; \
	    count=$$(grep -c 'interface_check: ' $$log); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	    echo "interface-check: $$run: $$count assertion failures, exit $$status, $${verdict:-no verdict}, $$(($$(date +%s) - start)) s"; \
	    [ $$status -eq 0 ] && [ $$count -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "INTERFACE CHECK PASS"; else echo "INTERFACE CHECK FAIL"; exit 1; fi

# Show that each of the six mutants that sign-off's port-level runs miss fails its own assertion,
# and that the big-round run fails on a marker FIFO count whose top bit sticks at 0
test-interface-check-sim:
	@MAKE="$(MAKE)" CHECKS_DIR="$(CHECKS_DIR)" sh tests/cases/interface_mutants/run.sh
	@MAKE="$(MAKE)" CHECKS_DIR="$(CHECKS_DIR)" sh tests/cases/marker_count_mutant/run.sh

.PHONY: test-picture

# Show that the layout picture fails on a DEF that lacks one of its SRAMs
test-picture: $(FLOW_DIR)/final.odb
	@GDS_RUN="$(GDS_RUN)" sh tests/cases/picture_missing_macro/run.sh $(FLOW_DIR)/final.def

.PHONY: handoff-readback test-check-lef test-handoff-readback

# Read every hand-off view back in the program that takes it: text checks of the LEF and Liberty, the timer on the
# netlist, parasitics and constraints and on a top with the block's models, KLayout on the GDS
handoff-readback: $(HANDOFF_VIEWS)
	@bash scripts/handoff_readback.sh $(HANDOFF_DIR) $(FLOW_DIR) "$(HANDOFF_STA_RUN)" "$(GDS_RUN)"

# Show that the LEF check fails on a pin moved to the east edge, a TopMetal2 obstruction, edge pins under the
# obstruction and an obstruction that touches a pin
test-check-lef: $(HANDOFF_DIR)/salal.lef
	@sh tests/cases/lef_east_pin/run.sh $(HANDOFF_DIR)/salal.lef $(FLOW_DIR)/final.def

# Show that the read-back fails on a GDS with a TopMetal2 shape, a model without a hold check and a missing view
test-handoff-readback: $(HANDOFF_VIEWS)
	@sh tests/cases/handoff_broken_views/run.sh $(HANDOFF_DIR) $(FLOW_DIR) "$(HANDOFF_STA_RUN)" "$(GDS_RUN)"

.PHONY: handoff-pin-access test-handoff-pin-access

# Route a top from its edge to every signal pin of the hand-off LEF: no router marker and no open net
PIN_ACCESS_DIR = $(HANDOFF_DIR)/pin_access
handoff-pin-access: $(HANDOFF_DIR)/salal.lef
	@mkdir -p $(PIN_ACCESS_DIR)
	@echo "pin-access: routing a top to $(HANDOFF_DIR)/salal.lef, log in $(PIN_ACCESS_DIR)/pin_access.log"
	@PIN_ACCESS_LEF=$(HANDOFF_DIR)/salal.lef PIN_ACCESS_DIR=$(PIN_ACCESS_DIR) timeout 900 $(HANDOFF_PNR_RUN) \
		tests/handoff/pin_access.tcl > $(PIN_ACCESS_DIR)/pin_access.log 2>&1; status=$$?; \
	grep -E '^(pin-access: |PIN ACCESS)' $(PIN_ACCESS_DIR)/pin_access.log; \
	[ $$status -eq 0 ] && grep -q '^PIN ACCESS PASS$$' $(PIN_ACCESS_DIR)/pin_access.log

# Show that the pin access fails on a LEF whose obstruction covers cfg_ack
test-handoff-pin-access: $(HANDOFF_DIR)/salal.lef
	@sh tests/cases/handoff_covered_pin/run.sh $(HANDOFF_DIR)/salal.lef "$(HANDOFF_PNR_RUN)"

.PHONY: pin-compare test-pin-compare

# Outline and pins of the hand-off LEF against release 1.3's: name, layer and rectangles of every pin
PIN_REFERENCE ?= tests/handoff/release_1_3_pins.txt
pin-compare: $(HANDOFF_DIR)/salal.lef
	@python3 scripts/lef_pins.py --compare $(PIN_REFERENCE) $(HANDOFF_DIR)/salal.lef

# Show that the comparison fails on a LEF with cfg_ack shifted along its edge and esc_flag on another layer
test-pin-compare: $(HANDOFF_DIR)/salal.lef
	@sh tests/cases/pin_shifted/run.sh $(HANDOFF_DIR)/salal.lef $(PIN_REFERENCE)

.PHONY: integration-figures test-integration-figures

# Figures of the integration notes from the routed database: port budgets, clock arrival, supply and idle power
INTEGRATION_DIR ?= build/integration
INTEGRATION_RUN ?= an unnamed run
INTEGRATION_NETLIST ?= $(FLOW_DIR)/final.v
INTEGRATION_FILES = $(FLOW_DIR)/final.def $(FLOW_DIR)/final.slow.spef $(FLOW_DIR)/final.fast.spef \
                    $(FLOW_DIR)/final.nominal.spef $(FLOW_DIR)/scan_stitch.log $(INTEGRATION_NETLIST)
SRAM_TYPES = 64x64 256x32 256x16 256x64
IDLE_SCOPE ?= idle_power_tb/dut
WORKLOAD_SCOPE ?= salal_tb/dut

# Simulate the final netlist into NAME.vcd: $(call activity_sim,NAME,TOP,SOURCES,PLUSARGS,VERDICT_WORD)
define activity_sim
	@{ echo +define+FUNCTIONAL; for model in $(CELL_MODELS); do echo $$model; done; \
	   for size in $(SRAM_TYPES); do echo $(SRAM_MODELS)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
	   echo $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   echo $(INTEGRATION_NETLIST); for source in $(3); do echo $$source; done; } > $(INTEGRATION_DIR)/$(1)_files.f
	@echo "integration: $(1) activity of $(INTEGRATION_NETLIST), log in $(INTEGRATION_DIR)/$(1)_sim.log"
	@timeout 900 $(call sim_threads_run,$(2),$(INTEGRATION_DIR)/$(1)_files.f) $(4) +vcd=$(INTEGRATION_DIR)/$(1).vcd \
		> $(INTEGRATION_DIR)/$(1)_sim.log 2>&1; status=$$?; \
	grep -E '^($(1):|FIGURE)' $(INTEGRATION_DIR)/$(1)_sim.log; \
	verdict=$$(grep -E '^[A-Z]+ (PASS|FAIL)$$' $(INTEGRATION_DIR)/$(1)_sim.log | tail -n 1); \
	echo "integration: $(1) simulation exit $$status, $${verdict:-no verdict}"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "$(5) PASS" ]
endef

# Run one part of the figures script: $(call figures_part,PART,DIR,IDLE_SCOPE)
figures_part = INTEGRATION_PART=$(1) INTEGRATION_DIR=$(2) INTEGRATION_RUN="$(INTEGRATION_RUN)" FLOW_BUILD=$(FLOW_DIR) \
	INTEGRATION_IDLE_VCD=$(INTEGRATION_DIR)/idle.vcd INTEGRATION_IDLE_SCOPE=$(3) \
	INTEGRATION_WORKLOAD_VCD=$(INTEGRATION_DIR)/workload.vcd INTEGRATION_WORKLOAD_SCOPE=$(WORKLOAD_SCOPE) \
	$(STA_RUN) scripts/integration_figures.tcl > $(2)/$(1).log 2>&1

integration-figures: THREADS := 4
integration-figures:
	@for file in $(INTEGRATION_FILES); do [ -f $$file ] || { echo "integration: missing $$file"; exit 1; }; done
	@mkdir -p $(INTEGRATION_DIR)
	@rm -f $(INTEGRATION_DIR)/*.rpt $(INTEGRATION_DIR)/*.vcd
	$(call activity_sim,idle,idle_power_tb,tests/power/idle_power_tb.sv,,IDLE)
	$(call activity_sim,workload,salal_tb,tb/salal_tb.sv tests/power/workload_dump.sv,+test=workload +period_ns=7.14,BENCH)
	@for part in timing power; do \
	    echo "integration: $$part figures, log in $(INTEGRATION_DIR)/$$part.log"; \
	    $(call figures_part,$$part,$(INTEGRATION_DIR),$(IDLE_SCOPE)) || { tail -20 $(INTEGRATION_DIR)/$$part.log; exit 1; }; \
	    [ -s $(INTEGRATION_DIR)/$$part.rpt ] || { echo "integration: no $$part report"; exit 1; }; \
	done
	@cat $(INTEGRATION_DIR)/timing.rpt $(INTEGRATION_DIR)/power.rpt > $(INTEGRATION_DIR)/figures.rpt
	@cat $(INTEGRATION_DIR)/figures.rpt
	@echo "integration: wrote $(INTEGRATION_DIR)/figures.rpt"

# Show that the power part fails when the idle activity file misses the netlist
BROKEN_FIGURES_DIR = $(CHECKS_DIR)/integration_wrong_scope
test-integration-figures: THREADS := 4
test-integration-figures:
	@for file in $(INTEGRATION_DIR)/idle.vcd $(INTEGRATION_DIR)/workload.vcd; do \
	    [ -f $$file ] || { echo "integration: missing $$file, run make integration-figures first"; exit 1; }; done
	@mkdir -p $(BROKEN_FIGURES_DIR)
	@echo "integration: power figures with the idle activity read under the scope idle_power_tb/missing"
	@if $(call figures_part,power,$(BROKEN_FIGURES_DIR),idle_power_tb/missing); then \
	    echo "integration: the figures script passed on a file that annotates nothing"; exit 1; \
	else \
	    grep -h 'figures: the activity file covers' $(BROKEN_FIGURES_DIR)/power.log || { tail -5 $(BROKEN_FIGURES_DIR)/power.log; exit 1; }; \
	    echo "integration: the figures script failed as it should"; \
	fi

.PHONY: bank-activity bank-activity-150mhz test-bank-activity

# Load fraction of every register bank over the workload run and its closing idle stretch, at the 140 MHz grade
# unless IDLE_CONFIG and BANK_ACTIVITY_PERIOD_NS name another grade's window and decoder period
BANK_ACTIVITY_DIR ?= $(CHECKS_DIR)/bank_activity
IDLE_CONFIG ?= signoff/salal_idle.toml
IDLE_150MHZ_CONFIG ?= signoff/salal_150mhz_idle.toml
BANK_ACTIVITY_PERIOD_NS ?= 7.14

bank-activity:
	@mkdir -p $(BANK_ACTIVITY_DIR)
	@python3 scripts/bank_activity.py generate --work $(BANK_ACTIVITY_DIR)
	@{ echo +define+FUNCTIONAL; echo $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   for size in 64x64 256x32 256x16 256x64; do echo $(SRAM_VERILOG)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
	   echo tb/models/sg13g2_slgcp_1.v; \
	   sed -n 's|^-f rtl/||p' rtl/files.f | while read list; do cat rtl/$$list; done; \
	   grep -v '^-f' rtl/files.f; \
	   echo tb/salal_tb.sv; echo $(BANK_ACTIVITY_DIR)/bank_activity.sv; } > $(BANK_ACTIVITY_DIR)/files.f
	@window=$$(python3 scripts/bank_activity.py window --config $(IDLE_CONFIG)) || { echo "$$window"; exit 1; }; \
	echo "bank-activity: workload run at $(BANK_ACTIVITY_PERIOD_NS) ns with $$window, log in $(BANK_ACTIVITY_DIR)/workload.log"; \
	timeout 600 $(call sim_threads_run,salal_tb,$(BANK_ACTIVITY_DIR)/files.f) +test=workload +period_ns=$(BANK_ACTIVITY_PERIOD_NS) $$window \
	    > $(BANK_ACTIVITY_DIR)/workload.log 2>&1 || { tail -5 $(BANK_ACTIVITY_DIR)/workload.log; echo "BANK ACTIVITY FAIL"; exit 1; }
	@python3 scripts/bank_activity.py report --work $(BANK_ACTIVITY_DIR) --log $(BANK_ACTIVITY_DIR)/workload.log \
	    --csv $(BANK_ACTIVITY_DIR)/banks.csv --summary $(BANK_ACTIVITY_DIR)/summary.txt --period-ns $(BANK_ACTIVITY_PERIOD_NS)

# The same at the 150 MHz grade
bank-activity-150mhz:
	@$(MAKE) --no-print-directory bank-activity IDLE_CONFIG=$(IDLE_150MHZ_CONFIG) BANK_ACTIVITY_PERIOD_NS=6.666 \
	    BANK_ACTIVITY_DIR=$(CHECKS_DIR)/bank_activity_150mhz

# Show that the report fails on a simulator log short of 100 bank counts and on an idle window that a register
# access overlaps
test-bank-activity:
	@sh tests/cases/bank_activity_short_log/run.sh $(BANK_ACTIVITY_DIR)
	@sh tests/cases/bank_activity_window_outside/run.sh $(BANK_ACTIVITY_DIR)

.PHONY: leakage-slow test-leakage-slow

# Leakage of the routed netlist at the slow corner, by unit
LEAKAGE_DIR ?= $(CHECKS_DIR)/leakage
LEAKAGE_NETLIST ?= $(FLOW_DIR)/final.v
SLOW_LIBS = $(call view_lib,sg13g2_stdcell_slow_1p08V_125C.lib) \
            $(foreach size,$(SRAM_TYPES),$(call view_lib,RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib))
LEAKAGE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               $(foreach size,$(SRAM_TYPES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

leakage-slow: THREADS := 4
leakage-slow:
	@[ -f $(LEAKAGE_NETLIST) ] || { echo "leakage: missing $(LEAKAGE_NETLIST)"; exit 1; }
	@mkdir -p $(LEAKAGE_DIR)
	@echo "leakage: $(LEAKAGE_NETLIST) at the slow corner, log in $(LEAKAGE_DIR)/leakage.log"
	@LEAKAGE_NETLIST=$(LEAKAGE_NETLIST) LEAKAGE_LIBS="$(SLOW_LIBS)" LEAKAGE_LEFS="$(LEAKAGE_LEFS)" LEAKAGE_REPORT=$(LEAKAGE_DIR)/leakage.rpt \
	    $(STA_RUN) scripts/leakage_slow.tcl > $(LEAKAGE_DIR)/leakage.log 2>&1 || { tail -5 $(LEAKAGE_DIR)/leakage.log; exit 1; }
	@sed -n '/^Leakage at/,$$p' $(LEAKAGE_DIR)/leakage.log

# Show that the leakage script fails on a netlist cut in half
test-leakage-slow:
	@MAKE="$(MAKE)" sh tests/cases/leakage_cut_netlist/run.sh $(LEAKAGE_NETLIST)

.PHONY: power-by-unit test-power-by-unit

# Sign-off power split by unit and by kind of cell (POWER_DIR=build/signoff/NAME/power). Flip-flops without
# sign-off activity on their clock pin are charged at the run's own clk_dec rate, or at POWER_CLOCK_MHZ if given.
POWER_DIR ?= build/signoff/salal/power
POWER_CLOCK_MHZ ?=
POWER_NETLIST ?= $(FLOW_DIR)/final.v
POWER_UNITS_DIR ?= $(CHECKS_DIR)/power_by_unit
POWER_OUT ?= $(POWER_UNITS_DIR)/$(notdir $(patsubst %/power,%,$(patsubst %/,%,$(POWER_DIR))))
TYPICAL_LIBS = $(call view_lib,sg13g2_stdcell_typ_1p20V_25C.lib) \
               $(foreach size,$(SRAM_TYPES),$(call view_lib,RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib))

power-by-unit:
	@python3 scripts/power_by_unit.py --power-dir $(POWER_DIR) --netlist $(POWER_NETLIST) \
	    --liberty $(TYPICAL_LIBS) $(if $(POWER_CLOCK_MHZ),--clock-mhz $(POWER_CLOCK_MHZ)) --out $(POWER_OUT)

# Show that the split fails on a power table cut in its last line and on one short of 1000 cells
test-power-by-unit:
	@sh tests/cases/power_truncated_table/run.sh $(POWER_DIR) $(POWER_NETLIST) $(TYPICAL_LIBS)

.PHONY: gate-savings test-gate-savings

# Clock gate candidates from the bank activity and the power split of the workload run and of its idle window
GATE_WORKLOAD_UNITS ?= $(POWER_UNITS_DIR)/salal
GATE_IDLE_UNITS ?= $(POWER_UNITS_DIR)/idle

gate-savings:
	@python3 scripts/gate_savings.py --banks $(BANK_ACTIVITY_DIR)/banks.csv --workload $(GATE_WORKLOAD_UNITS) \
	    --idle $(GATE_IDLE_UNITS) --out $(CHECKS_DIR)/gate_savings

# Show that the estimate fails when the marker FIFO's flip-flops find no bank
test-gate-savings:
	@sh tests/cases/gate_savings_unknown_banks/run.sh $(BANK_ACTIVITY_DIR)/banks.csv $(GATE_WORKLOAD_UNITS) $(GATE_IDLE_UNITS)

.PHONY: idle-power

# Sign-off's power over the idle stretch at the end of the workload run, for each grade side by side. An entry of
# IDLE_CONFIGS is CONFIG:OUT. Each log goes beside its folder, because sign-off empties the folder first.
IDLE_OUT ?= build/signoff/idle
IDLE_150MHZ_OUT ?= build/signoff/idle_150mhz
IDLE_CONFIGS ?= $(IDLE_CONFIG):$(IDLE_OUT) $(IDLE_150MHZ_CONFIG):$(IDLE_150MHZ_OUT)

idle-power: $(FLOW_DIR)/final.odb
	@pids=""; for entry in $(IDLE_CONFIGS); do \
	    config=$${entry%%:*}; out=$${entry#*:}; mkdir -p $$(dirname $$out); \
	    echo "idle-power: $$config into $$out, log in $$out.log"; \
	    signoff run $$config --only power --out $$out > $$out.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	for entry in $(IDLE_CONFIGS); do \
	    config=$${entry%%:*}; out=$${entry#*:}; echo "idle-power: $$config"; \
	    grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^ *figures:|^SIGNOFF ' $$out.log || tail -5 $$out.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "idle-power: $$failed of the grades' runs failed"; fi; \
	exit $$failed

.PHONY: clock-tree clock-tree-cts tree-picture

# Clock tree report: each gate against its registers, arrivals by unit and cost row, the loop's worst paths with the
# point where their clock paths part, and the hold cells by class. HOLD_CELLS names a list of hold cells, one a line,
# for a database whose 7_cts.hold_cells.rpt has no hold_cell lines.
TREE_REPORT ?= $(FLOW_DIR)/clock_tree.rpt
TREE_CTS_REPORT ?= $(FLOW_DIR)/clock_tree_cts.rpt
TREE_HOLD_REPORT ?= $(FLOW_DIR)/7_cts.hold_cells.rpt
HOLD_CELLS ?=
TREE_DEF ?= $(FLOW_DIR)/final.def
TREE_PICTURE ?= $(FLOW_DIR)/clock_tree.png

# Run the report on one database: $(call tree_report,DEF,SPEF_STEM,REPORT)
define tree_report
	@mkdir -p $(dir $(3))
	@echo "clock-tree: $(1) with $(if $(2),$(2).slow.spef and $(2).fast.spef,estimated wires), log in $(3:.rpt=.log)"
	@TREE_DEF=$(1) TREE_SPEF=$(2) TREE_REPORT=$(3) TREE_HOLD_REPORT=$(TREE_HOLD_REPORT) HOLD_CELLS=$(HOLD_CELLS) \
	    $(STA_RUN) scripts/clock_tree.tcl > $(3:.rpt=.log) 2>&1 || { grep -E '^(Error|tree: )' $(3:.rpt=.log) | tail -5; exit 1; }
	@cat $(3)
endef

clock-tree: THREADS := 4
clock-tree:
	$(call tree_report,$(FLOW_DIR)/final.def,$(FLOW_DIR)/final,$(TREE_REPORT))

clock-tree-cts: THREADS := 4
clock-tree-cts:
	$(call tree_report,$(FLOW_DIR)/7_cts.def,,$(TREE_CTS_REPORT))

# Picture of the tree over the outline (TREE_DEF=$(FLOW_DIR)/7_cts.def for the clock tree stage)
tree-picture:
	@mkdir -p $(dir $(TREE_PICTURE))
	$(GDS_RUN) scripts/tree_picture.py $(TREE_DEF) $(TREE_PICTURE)

# Spare cells of the final layout: every register within 150 um of a complete cluster, with the spares' count,
# area and leakage at the typical corner, and the cells that a change has used. SPARE_CHECK_ARGS=--unused asks for
# unused clusters, as in a base layout.
.PHONY: spare-check test-spare-check
SPARE_CHECK_ARGS ?=
SPARE_LIBERTY = $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
spare-check: $(FLOW_DIR)/final.odb
	@python3 scripts/spare_check.py $(FLOW_DIR)/final.def $(SPARE_CHECK_ARGS) --liberty $(SPARE_LIBERTY)

# Show that the check fails on a layout that keeps one cluster
test-spare-check: $(FLOW_DIR)/final.odb
	@sh tests/cases/spare_cluster_removed/run.sh $(FLOW_DIR)/final.def

# Register port crossing: random clock phases, synchronizers that settle one edge late at random, and decoder resets
# placed around the requests' edges, at both clk_dec grades. A late-settling model replaces salal_sync.v in this
# check's file list only.
CROSSING_RTL ?= rtl
CROSSING_WORK ?= $(CHECKS_DIR)/crossing
CROSSING_SEEDS ?= 1 2 3 4
CROSSING_PERIODS ?= 7.14 6.666
CROSSING_REQUESTS ?= 5000

.PHONY: crossing-check test-crossing-check

crossing-check:
	@mkdir -p $(CROSSING_WORK)
	@grep -q '^rtl/salal_sync\.v$$' $(CROSSING_RTL)/files.f || { echo "crossing-check: no rtl/salal_sync.v in $(CROSSING_RTL)/files.f"; exit 1; }
	@{ echo +define+FUNCTIONAL; echo $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   for size in 64x64 256x32 256x16 256x64; do echo $(SRAM_VERILOG)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
	   echo tb/models/sg13g2_slgcp_1.v; \
	   sed -n 's|^-f rtl/||p' $(CROSSING_RTL)/files.f | while read list; do cat $(CROSSING_RTL)/$$list; done; \
	   grep -v -e '^-f' -e '^rtl/salal_sync\.v$$' $(CROSSING_RTL)/files.f; \
	   echo tests/crossing/salal_sync_late.v; echo tests/crossing/crossing_tb.sv; } | sed 's|^rtl/|$(CROSSING_RTL)/|' > $(CROSSING_WORK)/files.f
	@failed=0; for seed in $(CROSSING_SEEDS); do for period in $(CROSSING_PERIODS); do \
	    log=$(CROSSING_WORK)/seed$${seed}_$${period}ns.log; \
	    echo "crossing-check: seed $$seed, clk_dec $$period ns, log in $$log"; \
	    start=$$(date +%s); \
	    { timeout 300 $(call sim_capped_run,crossing_tb,$(CROSSING_WORK)/files.f) +seed=$$seed +period_ns=$$period \
	        +requests=$(CROSSING_REQUESTS) 2>&1; echo $$? > $$log.status; } | tee $$log | \
	        grep --line-buffered -E '^crossing: ([0-9]+ of|FAIL)'; \
	    status=$$(cat $$log.status); \
	    sed -n '/^crossing: [0-9]* requests, /,$$p' $$log | grep '^crossing: '; \
	    verdict=$$(grep -E '^CROSSING (PASS|FAIL)$$' $$log | tail -n 1); \
	    echo "crossing-check: seed $$seed, clk_dec $$period ns: exit $$status, $${verdict:-no verdict}, $$(($$(date +%s) - start)) s"; \
	    [ $$status -eq 0 ] && [ "$$verdict" = "CROSSING PASS" ] || failed=$$((failed + 1)); \
	done; done; \
	if [ $$failed -eq 0 ]; then echo "CROSSING CHECK PASS"; else echo "CROSSING CHECK FAIL"; exit 1; fi

# Show that the check fails on a register file whose request_taken has lost its hold term, and on release 1.3's RTL
test-crossing-check:
	@MAKE="$(MAKE)" CHECKS_DIR="$(CHECKS_DIR)" sh tests/cases/crossing_taken_no_hold/run.sh
	@MAKE="$(MAKE)" CHECKS_DIR="$(CHECKS_DIR)" sh tests/cases/crossing_release_1_3/run.sh

# Show that the testbench fails on release 1.2's RTL, where a decoder reset lets a table write land twice
.PHONY: test-bench-release
test-bench-release:
	@MAKE="$(MAKE)" CHECKS_DIR="$(CHECKS_DIR)" sh tests/cases/bench_release_1_2/run.sh

# Register reads met by a decoder reset after their data were loaded, swept over every clk_dec edge of the
# handshake at both grades and several clk_cfg phases, with the interface and reset assertions bound
REGS_RESET_RTL ?= rtl
REGS_RESET_WORK ?= $(CHECKS_DIR)/regs_reset
REGS_RESET_CHECKS ?= tb/interface_checks.sv
REGS_RESET_PERIODS ?= 7.14 6.666
REGS_RESET_PHASES ?= 0 1 2 3 4 5 6 7
REGS_RESET_TIMEOUT ?= 120

.PHONY: regs-reset-check test-regs-reset-check

regs-reset-check:
	@mkdir -p $(REGS_RESET_WORK)
	@[ -f $(REGS_RESET_CHECKS) ] || { echo "regs-reset-check: missing $(REGS_RESET_CHECKS)"; echo "REGS RESET CHECK FAIL"; exit 1; }
	@{ echo +define+FUNCTIONAL; echo $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   for size in 64x64 256x32 256x16 256x64; do echo $(SRAM_VERILOG)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
	   echo tb/models/sg13g2_slgcp_1.v; \
	   sed -n 's|^-f rtl/||p' $(REGS_RESET_RTL)/files.f | while read list; do cat $(REGS_RESET_RTL)/$$list; done; \
	   grep -v '^-f' $(REGS_RESET_RTL)/files.f; \
	   echo tests/regs_reset/regs_reset_tb.sv; echo $(REGS_RESET_CHECKS); echo tb/reset_checks.sv; } \
	    | sed 's|^rtl/|$(REGS_RESET_RTL)/|' > $(REGS_RESET_WORK)/files.f
	@failed=0; runs=0; for period in $(REGS_RESET_PERIODS); do \
	    period_cleared=0; \
	    for phase in $(REGS_RESET_PHASES); do \
	        log=$(REGS_RESET_WORK)/$${period}ns_phase$$phase.log; \
	        echo "regs-reset-check: clk_dec $$period ns, clk_cfg phase $$phase, log in $$log"; \
	        start=$$(date +%s); runs=$$((runs + 1)); \
	        { timeout $(REGS_RESET_TIMEOUT) $(call sim_capped_run,regs_reset_tb,$(REGS_RESET_WORK)/files.f) +period_ns=$$period \
	            +phase=$$phase 2>&1; echo $$? > $$log.status; } | tee $$log | grep --line-buffered -E '^regs_reset: '; \
	        status=$$(cat $$log.status); \
	        [ $$status -eq 124 ] && echo "regs-reset-check: timed out after $(REGS_RESET_TIMEOUT) s"; \
	        grep -oE '(interface|reset)_check: .*' $$log | head -n 20; \
	        count=$$(grep -cE '(interface|reset)_check: ' $$log); \
	        cleared=$$(sed -n 's/^regs_reset: [0-9]* replies after the settle count, \([0-9]*\) of them cleared nonzero data$$/\1/p' $$log); \
	        verdict=$$(grep -E '^REGS RESET (PASS|FAIL)$$' $$log | tail -n 1); \
	        echo "regs-reset-check: clk_dec $$period ns, phase $$phase: $$count assertion failures, $${cleared:-no count of} cleared replies, exit $$status, $${verdict:-no verdict}, $$(($$(date +%s) - start)) s"; \
	        [ $$status -eq 0 ] && [ $$count -eq 0 ] && [ -n "$$cleared" ] && [ "$$verdict" = "REGS RESET PASS" ] || failed=$$((failed + 1)); \
	        period_cleared=$$((period_cleared + $${cleared:-0})); \
	    done; \
	    echo "regs-reset-check: clk_dec $$period ns: $$period_cleared replies after the settle count cleared nonzero data"; \
	    [ $$period_cleared -gt 0 ] || failed=$$((failed + 1)); \
	done; \
	[ $$runs -gt 0 ] || { echo "regs-reset-check: no run, REGS_RESET_PERIODS or REGS_RESET_PHASES is empty"; failed=1; }; \
	if [ $$failed -eq 0 ]; then echo "REGS RESET CHECK PASS"; else echo "REGS RESET CHECK FAIL"; exit 1; fi

# Show that the check fails with interface assertions that do not count the reply of 0 after the settle count
test-regs-reset-check:
	@MAKE="$(MAKE)" CHECKS_DIR="$(CHECKS_DIR)" sh tests/cases/regs_reset_no_settle_reply/run.sh
