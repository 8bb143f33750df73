# THREADS
THREADS := 3

# WORDS
comma := ,
empty :=
space := $(empty) $(empty)

# KIT VIEWS
ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set)
endif
KIT_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

KIT_TECH_LEF := $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_SRAM_LEFS := $(foreach name,$(KIT_SRAMS),$(KIT_REFS)/sg13g2_sram/lef/$(name).lef)

KIT_CELL_LIB_SLOW := $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_LIB_TYPICAL := $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELL_LIB_FAST := $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_SRAM_LIBS_SLOW := $(foreach name,$(KIT_SRAMS),$(KIT_REFS)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
KIT_SRAM_LIBS_TYPICAL := $(foreach name,$(KIT_SRAMS),$(KIT_REFS)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
KIT_SRAM_LIBS_FAST := $(foreach name,$(KIT_SRAMS),$(KIT_REFS)/sg13g2_sram/lib/$(name)_fast_1p32V_m55C.lib)

# The SRAM models need FUNCTIONAL, and the two wrappers' models need their shared core.
KIT_SRAM_MODELS := $(foreach name,$(KIT_SRAMS),$(KIT_REFS)/sg13g2_sram/verilog/$(name).v) \
                   $(KIT_REFS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_MODELS := sim/kit_cells.sv $(KIT_SRAM_MODELS)

# PROGRAMS
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM := poppy sim
VERILATE := poppy verilate
EQUIV := eqcheck

SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null)
PNR_VERSION = $(shell laypnr --version 2>/dev/null)
SIM_VERSION = $(shell poppy --version 2>/dev/null)
EQUIV_VERSION = $(shell eqcheck --version 2>/dev/null)

# SYNTHESIS
# synth_command: output folder, further words for the script
SYNTH_LIBERTY := $(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIBS_SLOW)
SYNTH_LEF := $(KIT_TECH_LEF) $(KIT_CELL_LEF)
synth_command = $(SYNTH) tools/synth.tcl -top $(DESIGN_TOP) -out $(1) -sdc $(FLOW_SDC) -sdc_dir /opt/signoff \
                -threads $(THREADS) $(addprefix -liberty ,$(SYNTH_LIBERTY)) $(addprefix -lef ,$(SYNTH_LEF)) \
                $(2) -- $(DESIGN_FILES)
synth_parameter = -parameter $(1)=$(2)

# LAYOUT
# pnr_run: script, log
pnr_run = $(PNR) -log $(2) $(1)
# Procedures for the steps that only the place-and-route program has, which the layout
# scripts call by their project names.
PNR_HOOKS := tools/pnr_hooks.tcl

# SIMULATION
# sim_run: plusargs; verilate_build: folder; verilated_run: folder, plusargs. The bench's file list
# names the bench alone, so the design's files come first.
SIM_WORDS := $(DESIGN_FILES) -f tb/bench.f $(KIT_MODELS) +define+FUNCTIONAL --top $(BENCH_TOP)
sim_run = $(SIM) $(SIM_WORDS) --seed 1 --threads 1 --build-threads $(THREADS) $(1) +period_ns=$(PERIOD_NS)
verilate_build = $(VERILATE) --binary --timing -Wno-fatal -j $(THREADS) --Mdir $(1) -o $(BENCH_TOP) \
                 --top-module $(BENCH_TOP) +define+FUNCTIONAL $(DESIGN_FILES) -f tb/bench.f $(KIT_MODELS)
verilated_run = $(1)/$(BENCH_TOP) $(2) +period_ns=$(PERIOD_NS)

# LINT
# The kit's models are trusted and not judged. The rules add what the design keeps to: synchronous
# resets, rising edges only and no three-state nets.
lint_verilator = $(VERILATE) --lint-only -Wall --top-module $(DESIGN_TOP) +define+FUNCTIONAL tools/lint.vlt \
                 $(KIT_MODELS) $(DESIGN_FILES)
lint_rules = $(SYNTH) lint --rules chip --no-async --rising-only --no-three-state --top $(DESIGN_TOP) -D FUNCTIONAL \
             $(addprefix --ours ,$(KIT_MODELS)) $(addprefix --blackbox ,$(KIT_SRAMS)) $(DESIGN_FILES)

# EQUIVALENCE
# equiv_check: run folder, netlist, stages folder of its synthesis. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with its inputs one folder below.
# The scan outputs come off both designs, since layout rewires them, and scan_en is held low as in
# functional mode.
EQUIV_WALL_S := 3600
# equiv_job: run folder, netlist, stages folder, further job lines. One shell command, which
# leaves the checker's output in eqcheck.out and its exit status in status.
equiv_job = rm -rf $(1) && mkdir -p $(1)/in && cp -r $(3) $(1)/in/stages \
	&& $(PYTHON) scripts/drop_ports.py $(2) $(DESIGN_TOP) $(1)/in/netlist.v $(SCAN_OUTPUTS) \
	&& $(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBERTY)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	    --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(DESIGN_FILES) > $(1)/reference.log 2>&1 \
	&& printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_TOP)'" \
	    "verilog_design2_top: '$(DESIGN_TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach file,$(SYNTH_LIBERTY),'$(file)'))]" \
	    "mode: strict" \
	    "registers: paired" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIV_WALL_S)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" $(4) > $(1)/job.yaml \
	&& { cd $$(realpath $(1)) && status=0 && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	     echo $$status > status; cd - > /dev/null; }
# FINAL NETLISTS
# The final netlists run on two clocks (clk, and scan_clk through the clock multiplexer), so
# their job takes the control rule off, as the checker's notes advise for several clocks. The
# rule judges by structure, and stops on the scan data input that reads a vector buffer output
# register, dead with scan_en held at 0. Without it, pulses on a clock, clear or crossing that
# the RTL lacks are not judged here.
EQUIV_FINAL_LINES := "control_rule: off"
define equiv_check
	$(call equiv_job,$(1),$(2),$(3),$(4))
	$(call equiv_passed,$(1)) || { tail -5 $(1)/eqcheck.out; exit 1; }
endef

# equiv_verdict: run folder. Prints the checker's verdict line, and fails where it has none.
equiv_verdict = grep 'Verdict:' $(1)/eqcheck.out
# equiv_passed: run folder. Only an EQUIVALENT verdict with exit status 0 passes.
equiv_passed = grep -q 'Verdict: EQUIVALENT' $(1)/eqcheck.out && [ "$$(cat $(1)/status)" = 0 ]

# NETLIST SIMULATION
# netlist_sim: netlist, bench files, bench top, plusargs; rtl_check_sim: bench files, bench top, plusargs.
# A routed netlist runs in four states from X on the kit's own cell models for every cell, the clock
# mux and clock gates included, with the timing paths and checks off.
NETLIST_CELL_MODELS := $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
netlist_sim = $(SIM) $(1) $(NETLIST_CELL_MODELS) $(KIT_SRAM_MODELS) +define+FUNCTIONAL -nospecify --timescale 1ns/1ps \
              $(2) --top $(3) --seed 1 --threads 1 --build-threads $(THREADS) $(4)
rtl_check_sim = $(SIM) $(DESIGN_FILES) $(KIT_MODELS) +define+FUNCTIONAL $(1) --top $(2) \
                --seed 1 --threads 1 --build-threads $(THREADS) $(3)
