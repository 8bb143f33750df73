# CLOCK NETWORK POWER
# The power of clk's network at the typical corner from the sign-off workload's activity, in
# parts (tree buffers and inverters, clock gates, clock multiplexer, register and SRAM clock
# pins) beside the whole design's, in one timing session for each level. A level reads a
# sign-off run folder, by default its own whole run; CLOCK_POWER_RUN_<level> points it at
# another. The report is redone when the content of the run's inputs, the scripts or the
# libraries changes, or the folder read.
CLOCK_POWER_THREADS := 2
CLOCK_POWER_SCRIPTS := scripts/clock_power.tcl constraints/func.sdc /opt/signoff/sdc.tcl flow/clock_power.mk
CLOCK_POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_SRAM_LIBS_TYPICAL)
$(foreach level,$(LAYOUT_LEVELS),$(eval CLOCK_POWER_RUN_$(level) ?= $(LAYOUT_BUILD)/$(level)/signoff/full))

# clock_power_inputs: run folder. A missing input is left to the session, which names it.
clock_power_inputs = $(wildcard $(addprefix $(1)/,layout/final.odb parasitics/typ_1p20V_25C.spef activity/activity.tcl))
# clock_power_session: level, run folder, report, activity file (empty: the run's own)
clock_power_session = env LEVEL=$(1) RUN=$(2) REPORT=$(3) ACTIVITY=$(4) CLOCK_POWER_THREADS=$(CLOCK_POWER_THREADS) \
  $(OPENROAD) -exit -no_splash -threads $(CLOCK_POWER_THREADS) scripts/clock_power.tcl

.PHONY: clock-power clock-power-mutants
clock-power: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/clock/power.rpt)

# clock_power_level: level
define clock_power_level
$(LAYOUT_BUILD)/$(1)/clock/power.stamp: FORCE
	$$(call stamp,$$(call clock_power_inputs,$$(CLOCK_POWER_RUN_$(1))) $(CLOCK_POWER_SCRIPTS) $(CLOCK_POWER_LIBERTY),$$(call clock_power_session,$(1),$$(CLOCK_POWER_RUN_$(1)),power.rpt,))

$(LAYOUT_BUILD)/$(1)/clock/power.rpt: $(LAYOUT_BUILD)/$(1)/clock/power.stamp
	@mkdir -p $$(@D)
	@$$(call run_logged,$$(@D)/power.log,$$(call clock_power_session,$(1),$$(CLOCK_POWER_RUN_$(1)),$$@,))
	@grep '^clock_power ' $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call clock_power_level,$(level))))

# BAD ACTIVITY
# Copies of revision A's activity file with one entry taken out: the clk port's, and the clock
# multiplexer's output pin, which the tree walk reaches. The session that passed on the whole
# file must stop on each copy with its message, name the entry and write no report.
CLOCK_POWER_MUTANT_LEVEL := crieff_sd
CLOCK_POWER_MUTANT_DIR := $(LAYOUT_BUILD)/$(CLOCK_POWER_MUTANT_LEVEL)/clock/power_mutants
CLOCK_POWER_MUTANT_RUN = $(CLOCK_POWER_RUN_$(CLOCK_POWER_MUTANT_LEVEL))
CLOCK_POWER_MUTANTS := no_clock_port no_mux_output
CLOCK_POWER_MUTANT_ENTRY_no_clock_port := clk
CLOCK_POWER_MUTANT_MESSAGE_no_clock_port := sets no activity on the clock port
CLOCK_POWER_MUTANT_ENTRY_no_mux_output := u_clock_mux.u_cell.X
CLOCK_POWER_MUTANT_MESSAGE_no_mux_output := no activity from the workload at 1 of

clock-power-mutants: $(foreach mutant,$(CLOCK_POWER_MUTANTS),$(CLOCK_POWER_MUTANT_DIR)/$(mutant).pass)

$(CLOCK_POWER_MUTANT_DIR)/%.pass: $(LAYOUT_BUILD)/$(CLOCK_POWER_MUTANT_LEVEL)/clock/power.rpt scripts/clock_power_mutant.sh
	@scripts/clock_power_mutant.sh $(@D) $* '$(CLOCK_POWER_MUTANT_ENTRY_$*)' '$(CLOCK_POWER_MUTANT_MESSAGE_$*)' \
	  $(CLOCK_POWER_MUTANT_RUN)/activity/activity.tcl -- \
	  $(call clock_power_session,$(CLOCK_POWER_MUTANT_LEVEL),$(CLOCK_POWER_MUTANT_RUN),$(@D)/$*.rpt,$(@D)/$*.tcl)

# ESTIMATE AT THE CLOCK TREE STAGE
# Ranks versions of the tree before routing (scripts/clock_power_estimate.tcl): the tree's
# buffers and clock gates at the typical corner, with estimated wires and every clock net at
# the clock's rate. It is an estimate for comparing trees, not a sign-off figure.
CLOCK_POWER_ESTIMATE_SCRIPTS := scripts/clock_power_estimate.tcl constraints/func.sdc /opt/signoff/sdc.tcl flow/clock_power.mk
.PHONY: clock-power-estimate
clock-power-estimate: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/clock/power_estimate.rpt)

$(LAYOUT_BUILD)/%/clock/power_estimate.rpt: $(LAYOUT_BUILD)/%/cts.odb $(CLOCK_POWER_ESTIMATE_SCRIPTS) $(CLOCK_POWER_LIBERTY)
	@mkdir -p $(@D)
	@$(call run_logged,$(@D)/power_estimate.log,env LEVEL=$* DEF=$(<D)/cts.def REPORT=$@ CLOCK_ESTIMATE_LAYER=$(CLOCK_ESTIMATE_LAYER) \
	  $(OPENROAD) -exit -no_splash -threads $(CLOCK_POWER_THREADS) scripts/clock_power_estimate.tcl)
	@grep '^clock_power_estimate .* part ' $@
