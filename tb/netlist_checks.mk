# STANDALONE USE
# Without the Makefile: make -f tb/netlist_checks.mk TARGET, from the repository's root.
ifeq ($(origin DESIGN_TOP),undefined)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
PYTHON := python3
DESIGN_TOP := $(shell $(PYTHON) scripts/design.py design.json top)
DESIGN_FILES := $(shell $(PYTHON) scripts/design.py design.json files)
PERIOD_NS := $(shell $(PYTHON) scripts/design.py design.json period_ns)
ifeq ($(and $(DESIGN_TOP),$(DESIGN_FILES),$(PERIOD_NS)),)
$(error design.json could not be read)
endif
include tools/tools.mk
endif

# LEVELS AND INPUTS
# Each level's routed netlist is $(LAYOUT_BUILD)/LEVEL/final.v unless CHECK_NETLIST_LEVEL names another.
LAYOUT_BUILD ?= build
BUILD_CHECKS ?= build/checks
CHECK_LEVELS := crieff_sd crieff_sd_revb
CHECK_TIMEOUT_S := 1800
SCAN_PERIOD_NS := 40.0
check_netlist = $(or $(CHECK_NETLIST_$(1)),$(LAYOUT_BUILD)/$(1)/final.v)

SCAN_BENCH := tb/scan_shift_tb.sv
RESET_BENCH := tb/reset_check_tb.sv
LATENCY_BENCH := model/sd_model_pkg.sv tb/sd_stimulus_pkg.sv tb/tb_crieff_sd.sv
LATENCY_RUN := +test=r12_zero +seed=3
LATENCY_CYCLES := 3102
CHECK_SCRIPTS := scripts/scan_trace.py scripts/check_verdict.sh
CHECK_RULES := tools/tools.mk tb/netlist_checks.mk
VERDICT := scripts/check_verdict.sh

.PHONY: netlist-checks scan-shift reset-check reset-check-rtl latency netlist-checks-mutants
netlist-checks: scan-shift reset-check reset-check-rtl latency
latency: $(foreach level,$(CHECK_LEVELS),$(BUILD_CHECKS)/$(level)/latency.pass)
scan-shift: $(foreach level,$(CHECK_LEVELS),scan-shift-$(level))
reset-check: $(foreach level,$(CHECK_LEVELS),reset-check-$(level))

# latency_run: netlist, log. The functional bench on a netlist, judged by its own verdict, and
# its measured latency, which must be the specification's exactly.
latency_run = status=0; timeout $(CHECK_TIMEOUT_S) $(call netlist_sim,$(1),$(LATENCY_BENCH),tb_crieff_sd,\
    $(LATENCY_RUN) +period_ns=$(PERIOD_NS)) > $(2) 2>&1 || status=$$?; \
    scripts/bench_verdict.sh $(2) $$status && latency=$$(sed -n 's/^FIGURE latency_cycles //p' $(2)) && \
    if [ "$$latency" = $(LATENCY_CYCLES) ]; then echo "PASS latency: $$latency cycles in the bench's $(LATENCY_RUN) run"; \
    else echo "FAIL latency: '$$latency' cycles, not $(LATENCY_CYCLES)"; false; fi

# run_check: log, command, check name, further words for the verdict
run_check = status=0; timeout $(CHECK_TIMEOUT_S) $(2) > $(1) 2>&1 || status=$$?; $(VERDICT) $(4) $(1) $$status '$(3)'

# PER LEVEL
define level_checks
.PHONY: scan-shift-$(1) reset-check-$(1)
scan-shift-$(1): $(BUILD_CHECKS)/$(1)/scan_shift.pass
reset-check-$(1): $(BUILD_CHECKS)/$(1)/reset_check.pass

$(BUILD_CHECKS)/$(1)/chains.txt: $(call check_netlist,$(1)) $(CHECK_SCRIPTS) $(CHECK_RULES)
	mkdir -p $$(@D)
	$$(call run_check,$$(@D)/scan_trace.log,$(PYTHON) scripts/scan_trace.py $$< --top $(DESIGN_TOP) \
	    --table $$@ --report $$(@D)/scan_trace.rpt,scan trace) || { cat $$(@D)/scan_trace.log; exit 1; }

$(BUILD_CHECKS)/$(1)/scan_shift.pass: $(BUILD_CHECKS)/$(1)/chains.txt $(call check_netlist,$(1)) $(SCAN_BENCH) \
    $(CHECK_SCRIPTS) $(CHECK_RULES)
	$$(call run_check,$$(@D)/scan_shift.log,$$(call netlist_sim,$(call check_netlist,$(1)),$(SCAN_BENCH),scan_shift_tb,\
	    +chains=$$< +scan_period_ns=$(SCAN_PERIOD_NS)),scan shift) > $$@ || { cat $$@; rm -f $$@; exit 1; }
	cat $$@

$(BUILD_CHECKS)/$(1)/latency.pass: $(call check_netlist,$(1)) $(LATENCY_BENCH) scripts/bench_verdict.sh $(CHECK_RULES)
	mkdir -p $$(@D)
	{ $$(call latency_run,$$<,$$(@D)/latency.log); } > $$@.tmp || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	cat $$@

$(BUILD_CHECKS)/$(1)/reset_check.pass: $(call check_netlist,$(1)) $(RESET_BENCH) $(CHECK_SCRIPTS) $(CHECK_RULES)
	mkdir -p $$(@D)
	$$(call run_check,$$(@D)/reset_check.log,$$(call netlist_sim,$$<,$(RESET_BENCH),reset_check_tb,\
	    +period_ns=$(PERIOD_NS)),reset check) > $$@ || { cat $$@; rm -f $$@; exit 1; }
	cat $$@
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call level_checks,$(level))))

# RTL
reset-check-rtl: $(BUILD_CHECKS)/rtl/reset_check.pass

$(BUILD_CHECKS)/rtl/reset_check.pass: design.json $(DESIGN_FILES) $(KIT_MODELS) $(RESET_BENCH) $(CHECK_SCRIPTS) $(CHECK_RULES)
	mkdir -p $(@D)
	$(call run_check,$(@D)/reset_check.log,$(call rtl_check_sim,$(RESET_BENCH),reset_check_tb,\
	    +period_ns=$(PERIOD_NS)),reset check) > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@

# BAD INPUTS
# Each copy of revision A's netlist carries one planted fault, and each check that should see it
# must fail and name it. The scan copies are simulated against the chain table of the good
# netlist, so that the simulation is seen to fail on its own and not only through the trace.
MUTANT_LEVEL := crieff_sd
MUTANT_NETLIST := $(call check_netlist,$(MUTANT_LEVEL))
MUTANT_TABLE := $(BUILD_CHECKS)/$(MUTANT_LEVEL)/chains.txt
MUTANT_DIR := $(BUILD_CHECKS)/mutants
MUTANT_CHAIN := 5
MUTANT_OTHER_CHAIN := 6
MUTANT_KINDS := scan-tie scan-skip scan-inverter scan-swap reset-lost
MUTANT_INPUTS := $(MUTANT_NETLIST) $(MUTANT_TABLE) scripts/netlist_mutant.py $(SCAN_BENCH) $(RESET_BENCH) \
    $(CHECK_SCRIPTS) $(CHECK_RULES)

netlist-checks-mutants: $(foreach kind,$(MUTANT_KINDS),$(MUTANT_DIR)/$(kind).pass)

# mutant_copy: kind; mutant_trace: kind, further words for the verdict;
# mutant_scan: kind, chain table, further words; mutant_reset: kind, further words
mutant_copy = mkdir -p $(MUTANT_DIR) && $(PYTHON) scripts/netlist_mutant.py $(MUTANT_NETLIST) $(MUTANT_DIR)/$(1).v \
    --top $(DESIGN_TOP) --kind $(1) --chain $(MUTANT_CHAIN) --other-chain $(MUTANT_OTHER_CHAIN) > $@.tmp
mutant_trace = $(call run_check,$(MUTANT_DIR)/$(1).trace.log,$(PYTHON) scripts/scan_trace.py $(MUTANT_DIR)/$(1).v \
    --top $(DESIGN_TOP) --table $(MUTANT_DIR)/$(1).chains.txt --report $(MUTANT_DIR)/$(1).trace.rpt,scan trace,$(2)) >> $@.tmp
mutant_scan = $(call run_check,$(MUTANT_DIR)/$(1).scan$(4).log,$(call netlist_sim,$(MUTANT_DIR)/$(1).v,$(SCAN_BENCH),\
    scan_shift_tb,+chains=$(2) +scan_period_ns=$(SCAN_PERIOD_NS)),scan shift,$(3)) >> $@.tmp
mutant_reset = $(call run_check,$(MUTANT_DIR)/$(1).reset.log,$(call netlist_sim,$(MUTANT_DIR)/$(1).v,$(RESET_BENCH),\
    reset_check_tb,+period_ns=$(PERIOD_NS)),reset check,$(2)) >> $@.tmp
mutant_done = mv $@.tmp $@ && rm -f $(MUTANT_DIR)/$(1).v && cat $@

chain_named = --expect-fail 'chain $(1) \(scan_out\[$(1)\]'
ALL_BITS_WRONG = chain $(MUTANT_CHAIN) \(scan_out\[$(MUTANT_CHAIN)\]$(comma) length [0-9]+$(comma) inverted 0\): ([0-9]+) of \1 bits wrong
SWAPPED_HEAD = chain $(MUTANT_CHAIN): begins at scan_in\[$(MUTANT_OTHER_CHAIN)\]

$(MUTANT_DIR)/scan-tie.pass: $(MUTANT_INPUTS)
	$(call mutant_copy,scan-tie)
	$(call mutant_trace,scan-tie,--expect-fail 'chain $(MUTANT_CHAIN): .* driven by sg13g2_tielo') || { cat $@.tmp; exit 1; }
	$(call mutant_scan,scan-tie,$(MUTANT_TABLE),$(call chain_named,$(MUTANT_CHAIN))) || { cat $@.tmp; exit 1; }
	$(call mutant_done,scan-tie)

$(MUTANT_DIR)/scan-skip.pass: $(MUTANT_INPUTS)
	$(call mutant_copy,scan-skip)
	$(call mutant_trace,scan-skip,--expect-fail '1 scan flops on no chain') || { cat $@.tmp; exit 1; }
	$(call mutant_scan,scan-skip,$(MUTANT_TABLE),$(call chain_named,$(MUTANT_CHAIN))) || { cat $@.tmp; exit 1; }
	$(call mutant_done,scan-skip)

# An added inverter is a legal inverting link to the trace, which must count it; only the table
# of the good netlist, whose chain does not invert, shows it as a fault, with every bit wrong.
$(MUTANT_DIR)/scan-inverter.pass: $(MUTANT_INPUTS)
	$(call mutant_copy,scan-inverter)
	$(call mutant_trace,scan-inverter) || { cat $@.tmp; exit 1; }
	grep -qx '$(MUTANT_CHAIN) [0-9]* 1' $(MUTANT_DIR)/scan-inverter.chains.txt \
	    || { echo "FAIL scan trace: the added inverter on chain $(MUTANT_CHAIN) was not counted"; exit 1; }
	$(call mutant_scan,scan-inverter,$(MUTANT_DIR)/scan-inverter.chains.txt,,.own) || { cat $@.tmp; exit 1; }
	$(call mutant_scan,scan-inverter,$(MUTANT_TABLE),--expect-fail '$(ALL_BITS_WRONG)') || { cat $@.tmp; exit 1; }
	$(call mutant_done,scan-inverter)

$(MUTANT_DIR)/scan-swap.pass: $(MUTANT_INPUTS)
	$(call mutant_copy,scan-swap)
	$(call mutant_trace,scan-swap,--expect-fail '$(SWAPPED_HEAD)') || { cat $@.tmp; exit 1; }
	$(call mutant_scan,scan-swap,$(MUTANT_TABLE),$(call chain_named,$(MUTANT_CHAIN))) || { cat $@.tmp; exit 1; }
	grep -q 'chain $(MUTANT_OTHER_CHAIN) (scan_out\[$(MUTANT_OTHER_CHAIN)\]' $(MUTANT_DIR)/scan-swap.scan.log \
	    || { echo "FAIL scan shift: chain $(MUTANT_OTHER_CHAIN) of the swapped pair passed"; exit 1; }
	$(call mutant_done,scan-swap)

# The lost reset must also fail the latency check, whose bench then sees no valid output.
$(MUTANT_DIR)/reset-lost.pass: $(MUTANT_INPUTS) $(LATENCY_BENCH) scripts/bench_verdict.sh
	$(call mutant_copy,reset-lost)
	$(call mutant_reset,reset-lost,--expect-fail 'm_axis_tvalid is unknown') || { cat $@.tmp; exit 1; }
	if { $(call latency_run,$(MUTANT_DIR)/reset-lost.v,$(MUTANT_DIR)/reset-lost.latency.log); } > $(MUTANT_DIR)/reset-lost.latency.out; then \
	  echo "FAIL latency: the lost reset went unseen"; exit 1; fi
	echo "FAILED AS EXPECTED latency: $$(head -n 1 $(MUTANT_DIR)/reset-lost.latency.out)" >> $@.tmp
	$(call mutant_done,reset-lost)
