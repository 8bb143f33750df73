SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON := python3

# DESIGN
DESIGN := crieff_sd
DESIGN_TOP := $(shell $(PYTHON) scripts/design.py design.json top)
DESIGN_FILES := $(shell $(PYTHON) scripts/design.py design.json files)
PERIOD_NS := $(shell $(PYTHON) scripts/design.py design.json period_ns)
BENCH_TOP := $(shell $(PYTHON) scripts/design.py design.json bench_top)
BENCH_RUNS := $(shell $(PYTHON) scripts/design.py design.json bench_runs)
ifeq ($(and $(DESIGN_TOP),$(DESIGN_FILES),$(PERIOD_NS),$(BENCH_TOP),$(BENCH_RUNS)),)
$(error design.json could not be read)
endif

FLOW_SDC := constraints/flow.sdc
SCAN_OUTPUTS := scan_out
BUILD := build/$(DESIGN)

include tools/tools.mk
include flow/layout.mk
include tb/netlist_checks.mk

.PHONY: all ci function synth sizes equiv equiv-final sim sim-simulator sim-verilator lint early validate check signoff FORCE
all: synth

# stamp: files, words. The stamp changes only when the files' content or the words change.
define newline


endef
quote = '$(subst $(newline), ,$(subst ','\'',$(1)))'
define stamp
	@printf '%s\n' $(call quote,$(2)) | scripts/stamp.sh $@ $(1)
endef

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
NETLIST_SDC := $(SYNTH_DIR)/$(DESIGN_TOP).sdc
SYNTH_INPUTS := design.json $(DESIGN_FILES) $(FLOW_SDC) tools/synth.tcl $(SYNTH_LIBERTY) $(SYNTH_LEF)

synth: $(NETLIST) $(NETLIST_SDC) $(SYNTH_DIR)/units.txt

$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(call synth_command,$(SYNTH_DIR)) $(SYNTH_VERSION))

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(call synth_command,$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	grep -oE '^Warning: \[[A-Z]+-[0-9]+\]' $(SYNTH_DIR)/synth.log | sort | uniq -c || true

$(NETLIST_SDC): $(NETLIST)
	cp $(FLOW_SDC) $@

$(SYNTH_DIR)/units.txt: $(NETLIST) scripts/unit_sizes.py
	$(PYTHON) scripts/unit_sizes.py --top $(DESIGN_TOP) $(SYNTH_DIR)/instances.tsv > $@
	cat $@

# SIZING
# Trial syntheses over the range of K allowed, to find the one nearest the planned size.
SIZE_PARAMETER := K
SIZE_VALUES := 4 5 6 7 8 9
SIZE_TARGET := 105000
SIZES_DIR := $(BUILD)/sizes

sizes: $(SIZES_DIR)/sizes.txt
.PRECIOUS: $(SIZES_DIR)/K%/inputs.stamp $(SIZES_DIR)/K%/instances.tsv

$(SIZES_DIR)/K%/inputs.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(call synth_command,$(@D),$(call synth_parameter,$(SIZE_PARAMETER),$*)) $(SYNTH_VERSION))

$(SIZES_DIR)/K%/instances.tsv: $(SIZES_DIR)/K%/inputs.stamp
	$(call synth_command,$(@D),$(call synth_parameter,$(SIZE_PARAMETER),$*)) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

$(SIZES_DIR)/sizes.txt: $(foreach value,$(SIZE_VALUES),$(SIZES_DIR)/K$(value)/instances.tsv) scripts/unit_sizes.py
	$(PYTHON) scripts/unit_sizes.py --top $(DESIGN_TOP) --target $(SIZE_TARGET) \
	    $(foreach value,$(SIZE_VALUES),$(value)=$(SIZES_DIR)/K$(value)/instances.tsv) > $@
	cat $@

# EQUIVALENCE
EQUIV_DIR := $(BUILD)/equiv

equiv: $(EQUIV_DIR)/verdict.txt

$(EQUIV_DIR)/inputs.stamp: FORCE | $(NETLIST)
	$(call stamp,$(NETLIST) $(DESIGN_FILES) design.json scripts/drop_ports.py $(SYNTH_LIBERTY),$(value equiv_check) $(SYNTH_VERSION) $(EQUIV_VERSION))

$(EQUIV_DIR)/verdict.txt: $(EQUIV_DIR)/inputs.stamp
	$(call equiv_check,$(EQUIV_DIR)/run,$(NETLIST),$(SYNTH_DIR)/stages)
	$(call equiv_verdict,$(EQUIV_DIR)/run) > $@

# EQUIVALENCE OF THE ROUTED NETLISTS
# Each revision's final netlist against the RTL, by the same job as the synthesized one.
equiv-final: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/equiv_final/verdict.txt)

# Only EQUIVALENT passes. Where the checker stops on its control rule (a reader of a register
# that the RTL lacks, which might pulse a clock or reset) and signoff/pending lists the level's
# row for it, the same job runs again with that rule off, and that job must prove equivalence.
# Both verdicts are kept.
$(LAYOUT_BUILD)/%/equiv_final/verdict.txt: $(LAYOUT_BUILD)/%/final.v $(EQUIV_DIR)/verdict.txt scripts/drop_ports.py signoff/pending
	$(call equiv_job,$(@D)/run,$<,$(SYNTH_DIR)/stages)
	$(call equiv_verdict,$(@D)/run) > $@.tmp || { tail -5 $(@D)/run/eqcheck.out; exit 1; }
	if ! grep -q 'Verdict: EQUIVALENT' $@.tmp; then \
	  grep -q 'control-hazard' $@.tmp && grep -q '^$*_equiv_control_rule ' signoff/pending \
	    || { cat $@.tmp; echo "FAIL equivalence of $*"; exit 1; }; \
	  $(call equiv_job,$(@D)/run_control_off,$<,$(SYNTH_DIR)/stages,$(EQUIV_CONTROL_OFF)); \
	  $(call equiv_verdict,$(@D)/run_control_off) >> $@.tmp; \
	  grep -q 'Verdict: EQUIVALENT' $(@D)/run_control_off/eqcheck.out \
	    || { cat $@.tmp; echo "FAIL equivalence of $* with the control rule off"; exit 1; }; \
	fi
	mv $@.tmp $@
	cat $@

# SIMULATION
SIM_DIR := $(BUILD)/sim
BENCH_INPUTS := design.json tb/bench.f $(sort $(wildcard rtl/* tb/* model/* sim/*)) $(KIT_SRAM_MODELS)
# A run's name is its plusargs with commas between them and - for =, since make reads = on its command line.
plusargs = $(addprefix +,$(subst -,=,$(subst $(comma), ,$(1))))

sim: sim-simulator sim-verilator
sim-simulator: $(foreach run,$(BENCH_RUNS),$(SIM_DIR)/simulator/$(run).pass)
sim-verilator: $(foreach run,$(BENCH_RUNS),$(SIM_DIR)/verilator/$(run).pass)

$(SIM_DIR)/inputs.stamp: FORCE
	$(call stamp,$(BENCH_INPUTS),$(call sim_run,PLUSARGS) $(call verilate_build,FOLDER) $(SIM_VERSION))

$(SIM_DIR)/simulator/%.pass: $(SIM_DIR)/inputs.stamp scripts/bench_verdict.sh
	mkdir -p $(@D)
	status=0; $(call sim_run,$(call plusargs,$*)) > $(@D)/$*.log 2>&1 || status=$$?; \
	    scripts/bench_verdict.sh $(@D)/$*.log $$status > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@

$(SIM_DIR)/verilator/build.stamp: $(SIM_DIR)/inputs.stamp
	rm -rf $(SIM_DIR)/verilator/build
	mkdir -p $(SIM_DIR)/verilator
	$(call verilate_build,$(SIM_DIR)/verilator/build) > $(SIM_DIR)/verilator/build.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/verilator/build.log; exit 1; }
	touch $@

$(SIM_DIR)/verilator/%.pass: $(SIM_DIR)/verilator/build.stamp scripts/bench_verdict.sh
	status=0; $(call verilated_run,$(SIM_DIR)/verilator/build,$(call plusargs,$*)) > $(@D)/$*.log 2>&1 || status=$$?; \
	    scripts/bench_verdict.sh $(@D)/$*.log $$status > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@

# LINT
LINT_DIR := $(BUILD)/lint

lint: $(LINT_DIR)/verilator.pass $(LINT_DIR)/rules.pass

$(LINT_DIR)/inputs.stamp: FORCE
	$(call stamp,design.json $(DESIGN_FILES) $(KIT_MODELS) tools/lint.vlt,$(lint_verilator) $(lint_rules) $(SIM_VERSION) $(SYNTH_VERSION))

$(LINT_DIR)/verilator.pass: $(LINT_DIR)/inputs.stamp
	$(lint_verilator) > $(LINT_DIR)/verilator.log 2>&1 || { cat $(LINT_DIR)/verilator.log; exit 1; }
	touch $@

$(LINT_DIR)/rules.pass: $(LINT_DIR)/inputs.stamp
	$(lint_rules) > $(LINT_DIR)/rules.log 2>&1 || { cat $(LINT_DIR)/rules.log; exit 1; }
	touch $@

# SIGN-OFF
SIGNOFF_CONFIGS := $(foreach level,$(LAYOUT_LEVELS),signoff/$(level).toml)

validate:
	for config in $(SIGNOFF_CONFIGS); do signoff validate $$config; done
	signoff run signoff/$(DESIGN).toml --only lock,design --out $(BUILD)/signoff/design -j $(THREADS)

# The early checks read each revision's placed layout, in which the scan chains are stitched.
early: $(foreach level,$(LAYOUT_LEVELS),early-$(level))

early-%: $(LAYOUT_BUILD)/%/place_detail.odb
	signoff run signoff/$*.toml --early $(LAYOUT_BUILD)/$*/place_detail.def --out $(LAYOUT_BUILD)/$*/signoff/early -j $(THREADS)

# Whole runs go one at a time, since each takes most of the machine's memory.
signoff: $(NETLIST) $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/final.def $(LAYOUT_BUILD)/$(level)/final.gds)
	for level in $(LAYOUT_LEVELS); do \
	    signoff run signoff/$$level.toml --out $(LAYOUT_BUILD)/$$level/signoff/full -j $(THREADS) || exit 1; \
	done

# CONTINUOUS INTEGRATION
check: validate lint sim synth equiv early

# CONTINUOUS INTEGRATION
# The sign-off command's function checks on the RTL, then the flow at full size through the
# ECO on the routed design for both revisions, the floorplan checks on the placed and the
# final layouts, the early checks, the routed layout check, the proofs of both final
# netlists, the scan flush and reset checks, and the bad inputs of the project's own checks.
FUNCTION_DIR := $(BUILD)/signoff/function

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(FUNCTION_DIR) -j $(THREADS)

ci: function lint synth equiv place check-floorplan check-floorplan-mutants early route check-route \
    final check-layout equiv-final netlist-checks netlist-checks-mutants

FORCE:
