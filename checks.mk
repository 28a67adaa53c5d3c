# Scan shift and reset checks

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
