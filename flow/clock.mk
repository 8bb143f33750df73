# CLOCK TREE REPORTS
# One timing session for each level, corner and mode, with only that corner's Liberty and the
# extracted wires of the final layout. The func and shift parts of a level and corner are then
# joined into one report.
CLOCK_CORNERS := slow fast
CLOCK_MODES := func shift
CLOCK_THREADS := 1
# The level whose reports and layout the bad inputs are made from.
CLOCK_MUTANT_LEVEL := crieff_sd
CLOCK_SCRIPTS := scripts/clock_report.tcl constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl flow/clock.mk
CLOCK_LIBERTY_slow := $(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIBS_SLOW)
CLOCK_LIBERTY_fast := $(KIT_CELL_LIB_FAST) $(KIT_SRAM_LIBS_FAST)

# clock_session: level, corner, mode, DEF, SPEF, report
clock_session = env LEVEL=$(1) CORNER=$(2) MODE=$(3) DEF=$(4) SPEF=$(5) REPORT=$(6) CLOCK_THREADS=$(CLOCK_THREADS) \
  $(OPENROAD) -exit -no_splash scripts/clock_report.tcl

.PHONY: clock-report clock-report-cts clock-report-mutants clock-targets-mutants clock-sinks
clock-report: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/clock/targets.rpt)
clock-report-cts: $(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_BUILD)/$(level)/clock/cts_$(corner).rpt))

# clock_part: corner, mode
define clock_part
$(LAYOUT_BUILD)/%/clock/$(1)_$(2).rpt: $(LAYOUT_BUILD)/%/eco.odb $(CLOCK_SCRIPTS) $(CLOCK_LIBERTY_$(1))
	@mkdir -p $$(@D)
	@$$(call run_logged,$$(@D)/$(1)_$(2).log,$$(call clock_session,$$*,$(1),$(2),$$(<D)/eco.def,$$(<D)/eco.spef,$$@))
endef
$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(eval $(call clock_part,$(corner),$(mode)))))
.PRECIOUS: $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(LAYOUT_BUILD)/%/clock/$(corner)_$(mode).rpt))

# THE TREE BEFORE ROUTING
# The same sessions on the clock tree stage's placement, with estimated wires. Clock wires
# are priced as Metal5: on the release layout that read 0.13 ns under the routed mean
# register arrival, where the platform's clock wire values read 0.69 ns over it.
CLOCK_ESTIMATE_LAYER := Metal5

# clock_cts_part: corner, mode
define clock_cts_part
$(LAYOUT_BUILD)/%/clock/cts_$(1)_$(2).rpt: $(LAYOUT_BUILD)/%/cts.odb $(CLOCK_SCRIPTS) $(CLOCK_LIBERTY_$(1))
	@mkdir -p $$(@D)
	@$$(call run_logged,$$(@D)/cts_$(1)_$(2).log,env CLOCK_ESTIMATE_LAYER=$(CLOCK_ESTIMATE_LAYER) \
	  $$(call clock_session,$$*,$(1),$(2),$$(<D)/cts.def,,$$@))
endef
$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(eval $(call clock_cts_part,$(corner),$(mode)))))
.PRECIOUS: $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(LAYOUT_BUILD)/%/clock/cts_$(corner)_$(mode).rpt))

# clock_joined: prefix, corner
define clock_joined
$(LAYOUT_BUILD)/%/clock/$(1)$(2).rpt: $(foreach mode,$(CLOCK_MODES),$(LAYOUT_BUILD)/%/clock/$(1)$(2)_$(mode).rpt)
	@cat $$^ > $$@
	@echo "$$* $(1)$(2) corner:"
	@grep -E ' (insertion_ns|skew_ns|offset_ns|tree (buffers|levels)) ' $$@
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_joined,,$(corner))))
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_joined,cts_,$(corner))))
# The joined reports stay when the target check is all that asked for them.
.PRECIOUS: $(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_BUILD)/%/clock/$(corner).rpt $(LAYOUT_BUILD)/%/clock/cts_$(corner).rpt)

# TARGETS
# The routed tree of each level against the specification's targets (Clock tree): mean
# register insertion at the slow corner, register skew at both corners, the SRAM clock pins'
# band at the slow corner, for clk and scan_clk, and the buffer count. A miss fails unless the
# target's row in signoff/pending states a figure for the level at or above the layout's
# (scripts/clock_targets.py).
$(LAYOUT_BUILD)/%/clock/targets.rpt: $(LAYOUT_BUILD)/%/clock/slow.rpt $(LAYOUT_BUILD)/%/clock/fast.rpt \
  scripts/clock_targets.py signoff/pending
	@$(PYTHON) scripts/clock_targets.py --level $* --slow $(@D)/slow.rpt --fast $(@D)/fast.rpt \
	  --pending signoff/pending > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# Copies of revision A's reports with one figure over its target, or a line taken out or
# spoiled, against pending lists with and without the target's row, must each fail the check;
# the bad insertion within a row that covers it passes as open.
clock-targets-mutants: $(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_BUILD)/$(CLOCK_MUTANT_LEVEL)/clock/$(corner).rpt) \
  scripts/clock_targets.py scripts/clock_targets_mutants.sh
	@PYTHON=$(PYTHON) scripts/clock_targets_mutants.sh $(CLOCK_MUTANT_LEVEL) $(LAYOUT_BUILD)/$(CLOCK_MUTANT_LEVEL)/clock \
	  signoff/pending $(LAYOUT_BUILD)/$(CLOCK_MUTANT_LEVEL)/clock/target_mutants

# SINK MAP AND TREE PICTURE
# Where the clock gates and their registers stand before the tree, and the built tree
# over the unit colours.
CLOCK_PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(KIT_SRAM_LEFS)
clock-sinks: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level)/clock/sinks.tsv $(LAYOUT_BUILD)/$(level)/images/clock_tree.png)

$(LAYOUT_BUILD)/%/clock/sinks.tsv: $(LAYOUT_BUILD)/%/place_detail.odb scripts/clock_sinks.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/clock_sinks.py --def $(<D)/place_detail.def $(addprefix --lef ,$(CLOCK_PICTURE_LEFS)) --table $@

$(LAYOUT_BUILD)/%/images/clock_tree.png: $(LAYOUT_BUILD)/%/cts.odb scripts/clock_sinks.py
	@mkdir -p $(@D) $(<D)/clock
	@$(PYTHON) scripts/clock_sinks.py --def $(<D)/cts.def $(addprefix --lef ,$(CLOCK_PICTURE_LEFS)) \
	  --table $(<D)/clock/tree_sinks.tsv --picture $@ --title $*

# BAD LAYOUT
# Revision A's final DEF with one register's clock pin taken off its net. The session that
# passed on the good layout must stop on this copy and name exactly that pin. The copy is
# removed once it has been judged, since it is as large as the layout.
CLOCK_MUTANT_DIR := $(LAYOUT_BUILD)/$(CLOCK_MUTANT_LEVEL)/clock/mutants
CLOCK_MUTANT_MESSAGE := FAIL clock report $(CLOCK_MUTANT_LEVEL) slow func: no clock arrival of clk at 1 of

clock-report-mutants: $(CLOCK_MUTANT_DIR)/clock_pin.pass

$(CLOCK_MUTANT_DIR)/clock_pin.pass: $(LAYOUT_BUILD)/$(CLOCK_MUTANT_LEVEL)/clock/slow_func.rpt scripts/clock_mutant.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/clock_mutant.py $(LAYOUT_BUILD)/$(CLOCK_MUTANT_LEVEL)/eco.def $(@D)/clock_pin.def > $(@D)/clock_pin.taken
	@rm -f $(@D)/clock_pin.rpt
	@pin=$$(cut -d' ' -f1 $(@D)/clock_pin.taken); status=0; \
	  $(call clock_session,$(CLOCK_MUTANT_LEVEL),slow,func,$(@D)/clock_pin.def,$(LAYOUT_BUILD)/$(CLOCK_MUTANT_LEVEL)/eco.spef,$(@D)/clock_pin.rpt) \
	    > $(@D)/clock_pin.log 2>&1 || status=$$?; \
	  rm -f $(@D)/clock_pin.def; \
	  message=$$(grep -F '$(CLOCK_MUTANT_MESSAGE)' $(@D)/clock_pin.log | grep -F "$$pin" || true); \
	  if [ $$status -ne 0 ] && [ -n "$$message" ] && [ ! -e $(@D)/clock_pin.rpt ]; then \
	    echo "PASS clock_pin: exit $$status, $$message" > $@; \
	  else \
	    echo "FAIL clock_pin: exit $$status, no '$(CLOCK_MUTANT_MESSAGE) ... $$pin' in $(@D)/clock_pin.log"; \
	    tail -n 5 $(@D)/clock_pin.log; \
	    exit 1; \
	  fi
	@cat $@
