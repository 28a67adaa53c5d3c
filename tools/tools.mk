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

# Clock tree options of the layout tool's own: up to 0.5 ns of skew on purpose where timing gains, which the tool
# drops on this block (CTS-0925, since hold at the clock gates is not checked), and the slew at register clock pins
# held to 0.2 ns at the slow corner, since the subtrees behind clock gates were built with single-drive buffers whose
# slew reached 0.25 ns (0.151 ns at the typical corner, over its 0.15 ns limit). The SRAMs' early clock comes from
# the clock plan in flow/cts.tcl.
export PNR_CTS_OPTIONS = -useful_skew 0.5 -max_sink_slew 0.2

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

# Equivalence of a layout netlist with the RTL in functional mode, scan outputs left out:
# $(call equivalence_run,FOLDER,NETLIST). An x that the RTL reads (see the findings) may then take any value in the
# netlist. The checker wants a real folder with its inputs one level below it. Spare cells drive nothing, and
# their flip-flops are accepted as registers that nothing reads.
define equivalence_run
	@echo "equivalence: $(2) against the RTL"
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(SYNTH_TOOL) ref --top salal $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --findings $(1)/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail $(1)/ref.log; exit 1; }
	@sed -e '/^ *scan_out,$$/d' -e 's/, *scan_out *)/)/' -e '/^ *output \[7:0\] scan_out;/d' -e '/^ *assign scan_out\[/d' \
	    -e 's/\.X(scan_out\[[0-9]*\])/.X()/' $(2) > $(1)/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	@golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(1)/ref.findings; then golden_x=dont_care; echo "eqcheck: the RTL leaves values open, see $(1)/ref.findings"; fi; \
	sed -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|" -e "s|,]|]|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml.in > $(1)/job.yaml
	@cd $$(realpath $(1)) && $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

# The last CI netlist, with the scan chains stitched
.PHONY: equivalence equivalence-final
equivalence: $(FLOW_DIR)/5_scan_stitch.odb
	$(call equivalence_run,$(EQ_DIR),$(EQ_NETLIST))

# The final netlist, after every repair and any metal-only change
equivalence-final: $(FLOW_DIR)/final.odb $(SYNTH_DIR)/salal.v
	$(call equivalence_run,$(FLOW_DIR)/eqcheck_final,$(FLOW_DIR)/final.v)

# Equivalence of the current RTL with the last release's, release 1.3. The checker takes only a netlist as the
# candidate, so the current RTL is synthesized and proved against its own reference. Release 1.4 changes the
# register file alone: with the change's own registers held at the values that leave the old behaviour
# (RELEASE_CHANGE_HOLD), the netlist must equal release 1.3's RTL, and with them free it must differ from it.
# Every difference therefore comes from those registers and the logic that they drive.
RELEASE_COMMIT = 3124100
RELEASE_NAME = release 1.3
RELEASE_CHANGE_HOLD = u_regs.settle_count[0]=1 u_regs.settle_count[1]=1 u_regs.settle_count[2]=1 u_regs.settle_count[3]=1
RELEASE_RTL_DIR ?= rtl
RELEASE_EQ_DIR ?= build/equivalence_release
RELEASE_THREADS = 4
release_ref = $(SYNTH_TOOL) ref --top salal $(addprefix --lib ,$(EQ_LIBS)) --threads $(RELEASE_THREADS)

# Write one job of the release check from its template: $(call release_job_file,NAME,GOLDEN,CANDIDATE,CLOCK_GATES)
release_job_file = sed -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|" -e "s|,]|]|" -e "s|@NAME@|$(1)|g" \
	-e "s|@GOLDEN@|$(2)|g" -e "s|@CANDIDATE@|$(3)|g" -e "s|@CLOCK_GATES@|$(4)|" tools/eqcheck-release.yaml.in \
	> $(RELEASE_EQ_DIR)/$(1).yaml

# Run one job of the release check in the real folder behind RELEASE_EQ_DIR, which must end with the checker's
# exit status EXPECTED (0 equivalent, 1 a difference found): $(call release_job_run,NAME,EXPECTED)
define release_job_run
	@echo "equivalence-release: $(1) job, log in $(RELEASE_EQ_DIR)/$(1).run.log"
	@cd $$(realpath $(RELEASE_EQ_DIR)) && start=$$(date +%s); \
	$(EQ_TOOL) --config $(1).yaml > $(1).run.log 2>&1; status=$$?; \
	{ grep -hE 'Found difference|diagnosis:|Verdict:' $(1).run.log || tail -5 $(1).run.log; } | cut -c 1-1200; \
	python3 -c 'import json, sys; [print("equivalence-release: differs at", d["golden"], "after", d["frames"], "frames") \
	    for d in json.load(open(sys.argv[1]))["comparison"]["differences"][:8]]' $(1).json 2>/dev/null; \
	[ -s $(1).vcd ] && echo "equivalence-release: waves of the difference in $(RELEASE_EQ_DIR)/$(1).vcd"; \
	echo "equivalence-release: $(1) job exit $$status after $$(($$(date +%s) - start)) s, $(2) expected"; \
	[ $$status -eq $(2) ]
endef

.PHONY: equivalence-release
equivalence-release:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null || \
	    { echo "equivalence-release: $(RELEASE_NAME) (commit $(RELEASE_COMMIT)) is not in this clone; fetch the full history"; exit 1; }
	@[ -n "$(wildcard $(RELEASE_RTL_DIR)/*.v)" ] || { echo "equivalence-release: no RTL in $(RELEASE_RTL_DIR)"; exit 1; }
	@rm -rf $(RELEASE_EQ_DIR) && mkdir -p $(RELEASE_EQ_DIR)/release $(RELEASE_EQ_DIR)/synth $(RELEASE_EQ_DIR)/in

	@echo "equivalence-release: $(RELEASE_NAME)'s RTL from commit $(RELEASE_COMMIT) into $(RELEASE_EQ_DIR)/release"
	@git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_EQ_DIR)/release
	@[ -f $(RELEASE_EQ_DIR)/release/rtl/salal.v ] || { echo "equivalence-release: commit $(RELEASE_COMMIT) gave no rtl/salal.v"; exit 1; }

	@echo "equivalence-release: synthesis of $(RELEASE_RTL_DIR) on $(RELEASE_THREADS) threads"
	@printf '%s\n' $(sort $(wildcard $(RELEASE_RTL_DIR)/*.v)) > $(RELEASE_EQ_DIR)/synth/sources.txt
	@start=$$(date +%s); \
	$(SYNTH_RUN) $(RELEASE_EQ_DIR)/synth $(RELEASE_EQ_DIR)/synth/sources.txt $(RELEASE_THREADS) > $(RELEASE_EQ_DIR)/synth/synth.log 2>&1 || \
	    { tail -20 $(RELEASE_EQ_DIR)/synth/synth.log; exit 1; }; \
	grep -h '^synth: ' $(RELEASE_EQ_DIR)/synth/synth.log; echo "equivalence-release: synthesis took $$(($$(date +%s) - start)) s"
	@cp $(RELEASE_EQ_DIR)/synth/salal.v $(RELEASE_EQ_DIR)/in/net.v
	@cp -r $(RELEASE_EQ_DIR)/synth/stages $(RELEASE_EQ_DIR)/in/stages
	@python3 scripts/hold_registers.py $(RELEASE_EQ_DIR)/in/net.v $(RELEASE_EQ_DIR)/in/held.v $(RELEASE_CHANGE_HOLD) \
	    > $(RELEASE_EQ_DIR)/hold.log 2>&1; status=$$?; sed 's/^/equivalence-release: /' $(RELEASE_EQ_DIR)/hold.log; exit $$status

	@echo "equivalence-release: references of $(RELEASE_NAME) and of $(RELEASE_RTL_DIR)"
	@$(release_ref) --findings $(RELEASE_EQ_DIR)/release.findings -o $(RELEASE_EQ_DIR)/in/release.v \
	    $$(ls $(RELEASE_EQ_DIR)/release/rtl/*.v | sort) > $(RELEASE_EQ_DIR)/release_ref.log 2>&1 || { tail $(RELEASE_EQ_DIR)/release_ref.log; exit 1; }
	@$(release_ref) --findings $(RELEASE_EQ_DIR)/current.findings -o $(RELEASE_EQ_DIR)/in/current.v \
	    $(sort $(wildcard $(RELEASE_RTL_DIR)/*.v)) > $(RELEASE_EQ_DIR)/current_ref.log 2>&1 || { tail $(RELEASE_EQ_DIR)/current_ref.log; exit 1; }

	@grep -HE '^(x|z|undriven|full_case|parallel_case)\b' $(RELEASE_EQ_DIR)/release.findings $(RELEASE_EQ_DIR)/current.findings | \
	    sed 's/^/equivalence-release: open value, compared as any value, in /'

	@$(call release_job_file,netlist,current,net,as_cells)
	@$(call release_job_file,held,release,held,as_cells)
	@$(call release_job_file,change,release,net,as_cells)
	$(call release_job_run,netlist,0)
	$(call release_job_run,held,0)
	$(call release_job_run,change,1)
	@echo "equivalence-release: $(RELEASE_RTL_DIR) equals $(RELEASE_NAME)'s RTL but for $(RELEASE_CHANGE_HOLD) and the logic they drive"

# Simulation of the scan and four-state checks: $(call sim_run,TOP,FILE_LIST), plusargs follow.
# Cell models run untimed, with their specify blocks off.
SIM_TOOL = poppy
sim_run = $(SIM_TOOL) sim -nospecify --top $(1) -f $(2)

# The same on a pinned number of threads, for the longer activity runs: $(call sim_threads_run,TOP,FILE_LIST)
SIM_THREADS = 4
sim_threads_run = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --top $(1) -f $(2)

# The same with the build held to those threads too, for checks that build a fresh list on every run:
# $(call sim_capped_run,TOP,FILE_LIST). Without --build-threads the build takes every core.
sim_capped_run = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) -f $(2)

# Testbench runs in the simulator, one after another: make bench [BENCH_TESTS="local match"] [BENCH_RTL_LIST=FILE]
BENCH_TESTS ?= workload local match flush reference burst escalate backpressure regs reset_dec reset_cfg random
BENCH_DIR ?= build/bench_sim
BENCH_RTL_LIST ?= rtl/files.f
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	@{ echo $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   for size in 64x64 256x32 256x16 256x64; do echo $(SRAM_VERILOG)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
	   echo tb/models/sg13g2_slgcp_1.v; echo -f $(BENCH_RTL_LIST); echo tb/salal_tb.sv; } > $(BENCH_DIR)/files.f
	@failed=0; for test in $(BENCH_TESTS); do \
	    $(SIM_TOOL) sim -D FUNCTIONAL -f $(BENCH_DIR)/files.f --top salal_tb +test=$$test +period_ns=7.14 > $(BENCH_DIR)/$$test.log 2>&1; \
	    last=$$(tail -n 1 $(BENCH_DIR)/$$test.log); echo "bench: $$test: $$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]
