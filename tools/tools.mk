# Tool commands of the Salal flow
# The flow reaches the synthesis, layout and equivalence programs only through these variables and recipes.

THREADS := 8
FLOW_DIR ?= build/flow
SYNTH_DIR ?= $(FLOW_DIR)/synth

# Synthesis: tools/synth.tcl OUT_DIR SOURCE_LIST
SYNTH_TOOL = gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Layout: OpenROAD scripts under flow/, run from the repository root
PNR_TOOL = laypnr
PNR_RUN = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# Clock tree options of the layout tool's own: let the SRAM clock pins run early by up to 0.5 ns where timing gains
export PNR_CTS_OPTIONS = -useful_skew 0.5

# Price of setup slack in area for the ECO's repairs, in the layout tool's own terms
export PNR_ECO_OPT_CONFIG = -area_per_period 20

# Log line of the global router that gives the overflow left over its adjusted capacity
PNR_OVERFLOW_LINE = \[INFO GRT-9010\]|\[INFO GRT-0096\]

# Timing and pictures on DEF, in the open tools
STA_RUN = openroad -threads $(THREADS) -no_splash -exit

# Hand-off views and their read-back, on 4 threads beside other runs on the machine
HANDOFF_THREADS := 4
HANDOFF_PNR_RUN = $(PNR_TOOL) -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_STA_RUN = openroad -threads $(HANDOFF_THREADS) -no_splash -exit

# Messages of the layout tool that the flow treats as errors: an SDC name that matches nothing
PNR_LOG_ERRORS = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# GDS merge and layout pictures, in KLayout's Python module
GDS_RUN = $(PYTHON_EXE)

# Equivalence check of a layout netlist against the RTL
EQ_TOOL = eqcheck

# Libraries at the slow corner: the platform's copy where there is one, as sign-off reads, else the kit's
view_lib = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(1) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$(1) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)))
EQ_LIBS = $(call view_lib,sg13g2_stdcell_slow_1p08V_125C.lib) \
          $(foreach macro,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(call view_lib,$(macro)_slow_1p08V_125C.lib))
EQ_DIR = $(FLOW_DIR)/eqcheck
EQ_NETLIST = $(FLOW_DIR)/5_scan_stitch.v

# Equivalence of the last CI netlist (stitched scan) with the RTL in functional mode, scan outputs left out.
# An x that the RTL reads (see the findings) may then take any value in the netlist.
# The checker wants a real folder with its inputs one level below it.
.PHONY: equivalence
equivalence: $(FLOW_DIR)/5_scan_stitch.odb
	@echo "equivalence: $(EQ_NETLIST) against the RTL"
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@$(SYNTH_TOOL) ref --top salal $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --findings $(EQ_DIR)/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail $(EQ_DIR)/ref.log; exit 1; }
	@sed -e '/^ *scan_out,$$/d' -e 's/, *scan_out *)/)/' -e '/^ *output \[7:0\] scan_out;/d' -e '/^ *assign scan_out\[/d' $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/ref.findings; then golden_x=dont_care; echo "eqcheck: the RTL leaves values open, see $(EQ_DIR)/ref.findings"; fi; \
	sed -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|" -e "s|,]|]|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# Simulation of the scan and four-state checks: $(call sim_run,TOP,FILE_LIST), plusargs follow.
# Cell models run untimed, with their specify blocks off.
SIM_TOOL = poppy
sim_run = $(SIM_TOOL) sim -nospecify --top $(1) -f $(2)

# The same on a pinned number of threads, for the longer activity runs: $(call sim_threads_run,TOP,FILE_LIST)
SIM_THREADS = 4
sim_threads_run = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --top $(1) -f $(2)

# Testbench runs in the simulator, one after another: make bench [BENCH_TESTS="local match"]
BENCH_TESTS ?= workload local match flush reference burst escalate backpressure regs reset_dec reset_cfg random
BENCH_DIR ?= build/bench_sim
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	@{ echo $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   for size in 64x64 256x32 256x16 256x64; do echo $(SRAM_VERILOG)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
	   echo tb/models/sg13g2_slgcp_1.v; echo -f rtl/files.f; echo tb/salal_tb.sv; } > $(BENCH_DIR)/files.f
	@failed=0; for test in $(BENCH_TESTS); do \
	    $(SIM_TOOL) sim -D FUNCTIONAL -f $(BENCH_DIR)/files.f --top salal_tb +test=$$test +period_ns=7.14 > $(BENCH_DIR)/$$test.log 2>&1; \
	    last=$$(tail -n 1 $(BENCH_DIR)/$$test.log); echo "bench: $$test: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]
