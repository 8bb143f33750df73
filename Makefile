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
include flow/clock.mk
include flow/clock_power.mk
include tb/netlist_checks.mk
include flow/views.mk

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
# Each revision's final netlist against the RTL, by the job of the synthesized netlist with the
# control rule off, since scan brings a second clock. Pulses on clocks, clears and crossings are
# then left to sign-off's equiv check (each register's clock, reset and set against the
# synthesized netlist, which passes this job with the rule on), crossings, structure and clocks.
equiv-final: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/equiv_final/verdict.txt)

$(LAYOUT_BUILD)/%/equiv_final/verdict.txt: $(LAYOUT_BUILD)/%/final.v $(EQUIV_DIR)/verdict.txt scripts/drop_ports.py
	$(call equiv_check,$(@D)/run,$<,$(SYNTH_DIR)/stages,$(EQUIV_FINAL_LINES))
	$(call equiv_verdict,$(@D)/run) > $@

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

# WHOLE SIGN-OFF
# Both levels are built to GDS with their views, and the command runs on each (the second too
# when the first fails), beside our own checks on the final layouts, netlists and views. Each
# run's report then joins its revision's views. SIGNOFF_ARGS passes --record or --release.
# The kit's extra DRC rules take about four hours a layout, so they run by make extra-drc;
# make signoff fails unless both final layouts are those that the extra rules passed on
# (signoff/extra_drc_layouts).
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= 4
SIGNOFF_JOBS ?= 6
SIGNOFF_OWN := check-route check-route-mutants check-layout check-congestion equiv-final netlist-checks clock-report findings check-views \
  netlist-checks-mutants check-congestion-mutants clock-report-mutants clock-targets-mutants check-views-mutants \
  check-extra-drc check-extra-drc-mutants
SIGNOFF_RUNS := $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/signoff/full.status)
EXTRA_DRC_RUNS := $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/signoff/extra_drc.status)

.PHONY: signoff signoff-runs
signoff:
	$(MAKE) -j$(SIGNOFF_JOBS) final
	status=0; $(MAKE) -j$(SIGNOFF_JOBS) -k signoff-runs $(SIGNOFF_OWN) || status=1; \
	$(MAKE) views-release || status=1; \
	for level in $(LAYOUT_LEVELS); do \
	  for run in full; do \
	    printf '%s %s: ' $$level $$run; tail -n 1 $(LAYOUT_BUILD)/$$level/signoff/$$run.log 2>/dev/null || echo 'no log'; \
	    [ "$$(cat $(LAYOUT_BUILD)/$$level/signoff/$$run.status 2>/dev/null)" = 0 ] || status=1; \
	  done; \
	done; \
	open=$$(grep -c . signoff/pending || true); \
	if [ $$status -eq 0 ]; then echo "make signoff: every run and check passed, $$open rows open in signoff/pending"; \
	else echo "make signoff: FAILED"; fi; \
	exit $$status

signoff-runs: $(SIGNOFF_RUNS)

# A run's exit status is kept rather than stopping make, so that every run goes ahead.
$(LAYOUT_BUILD)/%/signoff/full.status: $(NETLIST) $(LAYOUT_BUILD)/%/final.def $(LAYOUT_BUILD)/%/final.gds views-% FORCE
	@mkdir -p $(@D)
	status=0; signoff run signoff/$*.toml --out $(@D)/full -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	  > $(@D)/full.log 2>&1 || status=$$?; echo $$status > $@; tail -n 3 $(@D)/full.log

# EXTRA DRC RULES
# Both levels' drc runs with the kit's extra rules, side by side (about 13 GB and four hours
# each; with both whole runs beside them the machine's 47 GB ran out). make extra-drc-record
# then writes signoff/extra_drc_layouts from two passed runs, and check-extra-drc holds the
# final layouts to it.
.PHONY: extra-drc extra-drc-record check-extra-drc check-extra-drc-mutants
extra-drc: $(EXTRA_DRC_RUNS)
	status=0; for level in $(LAYOUT_LEVELS); do \
	  printf '%s extra_drc: ' $$level; tail -n 1 $(LAYOUT_BUILD)/$$level/signoff/extra_drc.log; \
	  [ "$$(cat $(LAYOUT_BUILD)/$$level/signoff/extra_drc.status)" = 0 ] || status=1; \
	done; exit $$status

extra-drc-record:
	$(PYTHON) scripts/extra_drc_layouts.py record --record signoff/extra_drc_layouts \
	  $(foreach level,$(LAYOUT_LEVELS),--level $(level)=$(LAYOUT_BUILD)/$(level)/final.def=$(LAYOUT_BUILD)/$(level)/signoff/extra_drc.status=$(LAYOUT_BUILD)/$(level)/signoff/extra_drc.log)

check-extra-drc: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/final.def)
	$(PYTHON) scripts/extra_drc_layouts.py check --record signoff/extra_drc_layouts \
	  $(foreach level,$(LAYOUT_LEVELS),--level $(level)=$(LAYOUT_BUILD)/$(level)/final.def)

check-extra-drc-mutants:
	PYTHON=$(PYTHON) scripts/extra_drc_layouts_mutants.sh $(BUILD)/checks/extra_drc_mutants

$(LAYOUT_BUILD)/%/signoff/extra_drc.status: $(LAYOUT_BUILD)/%/final.def $(LAYOUT_BUILD)/%/final.gds FORCE
	@mkdir -p $(@D)
	status=0; signoff run signoff/$*_extra_drc.toml --only drc --out $(@D)/extra_drc -j 2 \
	  > $(@D)/extra_drc.log 2>&1 || status=$$?; echo $$status > $@; tail -n 3 $(@D)/extra_drc.log

# CONTINUOUS INTEGRATION
check: validate lint sim synth equiv early

# CONTINUOUS INTEGRATION
# The sign-off command's function checks on the RTL, then the flow at full size through the
# ECO on the routed design for both revisions, the floorplan checks on the placed and the
# final layouts, the early checks, the routed layout check, the first global route's
# overflow, the proofs of both final netlists, the scan flush and reset checks, the routed
# clock tree against its targets, and the bad inputs of the project's own checks. The
# function run and both layouts go side by side.
FUNCTION_DIR := $(BUILD)/signoff/function

# The mutant draw repeats the bench many times and takes most of CI's time, so it gets more cores.
FUNCTION_THREADS := 6

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(FUNCTION_DIR) -j $(FUNCTION_THREADS)

ci: function lint synth equiv place check-floorplan check-floorplan-mutants early route check-route check-route-mutants check-extra-drc-mutants \
    check-congestion check-congestion-mutants final check-layout equiv-final netlist-checks netlist-checks-mutants \
    clock-report clock-targets-mutants

FORCE:
