# HAND-OFF VIEWS
# Each timing session runs on one thread, so that make -j4 views keeps to four threads.
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_THREADS := 1
VIEW_REFERENCE := $(firstword $(LAYOUT_LEVELS))
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# RC CORNERS
# The router extracts one nominal set of wires. Sign-off times its slow corner with that
# capacitance times 1.12 and its fast corner times 0.88 (max and min RC, about 11% from
# nominal on IHP), resistance unchanged, so the corner SPEF files are scaled copies.
VIEW_CAP_SCALE_slow := 1.12
VIEW_CAP_SCALE_fast := 0.88

views_dir = $(LAYOUT_BUILD)/$(1)/views
# The final layout is taken as built: its files are named by their full path, which the layout
# rules don't match, so that views follow a new layout but never start a layout build.
final_layout = $(abspath $(LAYOUT_BUILD))/$(1)/final
view_env = env LEVEL=$(1) TOP=$(LAYOUT_TOP) VIEW_THREADS=$(VIEW_THREADS) DEF=$(LAYOUT_BUILD)/$(1)/final.def \
  WORK_DIR=$(call views_dir,$(1))/work
view_models = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call views_dir,$(1))/$(1)_$(mode)_$(corner).lib))
view_files = $(addprefix $(call views_dir,$(1))/$(1),.gds .v .lef _pins.csv $(VIEW_MODES:%=_%.sdc) $(VIEW_CORNERS:%=_%.spef)) \
  $(call view_models,$(1)) $(call views_dir,$(1))/signoff/summary.txt
view_figures = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call views_dir,$(1))/check/$(mode)_$(corner).txt))
committed_views = $(addprefix $(call views_dir,$(1))/$(1),.lef _pins.csv) $(call view_models,$(1))

.PHONY: views views-release check-views check-views-mutants update-views
views: $(foreach level,$(LAYOUT_LEVELS),views-$(level))
check-views: $(foreach level,$(LAYOUT_LEVELS),check-views-$(level))

# RULES OF ONE LEVEL
define level_views
.PHONY: views-$(1)
views-$(1): $(call view_files,$(1))

$(call views_dir,$(1))/$(1).gds: $(call final_layout,$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(call views_dir,$(1))/$(1).v: $(call final_layout,$(1)).v
	@mkdir -p $$(@D)
	cp $$< $$@

# ABSTRACT AND PIN FILE
$(call views_dir,$(1))/$(1).lef $(call views_dir,$(1))/$(1)_pins.csv &: $(call final_layout,$(1)).def flow/views.tcl
	@mkdir -p $(call views_dir,$(1))/logs $(call views_dir,$(1))/work
	@$$(call run_logged,$(call views_dir,$(1))/logs/abstract.log,$(call view_env,$(1)) VIEW_STEP=abstract \
	  OUT_LEF=$(call views_dir,$(1))/$(1).lef OUT_PINS=$(call views_dir,$(1))/$(1)_pins.csv \
	  $(OPENROAD) -exit -no_splash flow/views.tcl)
	@echo "views: $(1) abstract and pin file"

# WIRES AT EACH RC CORNER
$(call views_dir,$(1))/$(1)_typical.spef: $(call final_layout,$(1)).def
	@mkdir -p $$(@D)
	cp $(LAYOUT_BUILD)/$(1)/eco.spef $$@

$(call views_dir,$(1))/$(1)_%.spef: $(call final_layout,$(1)).def scripts/scale_spef.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/scale_spef.py $(LAYOUT_BUILD)/$(1)/eco.spef $$@ --factor $$(VIEW_CAP_SCALE_$$*)

# STANDALONE CONSTRAINTS
$(call views_dir,$(1))/$(1)_%.sdc: constraints/%.sdc $(SIGNOFF_SDC_HELPER) $(VIEW_CORNERS:%=$(call views_dir,$(1))/$(1)_%.spef) \
  $(call final_layout,$(1)).def flow/views.tcl
	@mkdir -p $(call views_dir,$(1))/logs $(call views_dir,$(1))/work
	@$$(call run_logged,$(call views_dir,$(1))/logs/constraints_$$*.log,$(call view_env,$(1)) VIEW_STEP=constraints \
	  SDC=$$< SPEFS="$(VIEW_CORNERS:%=$(call views_dir,$(1))/$(1)_%.spef)" OUT_SDC=$$@ \
	  $(OPENROAD) -exit -no_splash flow/views.tcl)
	@echo "views: $(1) $$* constraints"

# TIMING MODELS
$(foreach mode,$(VIEW_MODES),$(call views_dir,$(1))/$(1)_$(mode)_%.lib: $(call views_dir,$(1))/$(1)_$(mode).sdc \
  $(call views_dir,$(1))/$(1)_%.spef $(call final_layout,$(1)).def flow/views.tcl
	@$$(call run_logged,$(call views_dir,$(1))/logs/model_$(mode)_$$*.log,$(call view_env,$(1)) VIEW_STEP=model \
	  MODE=$(mode) CORNER=$$* SDC=$(call views_dir,$(1))/$(1)_$(mode).sdc SPEF=$(call views_dir,$(1))/$(1)_$$*.spef \
	  OUT_LIB=$$@ $(OPENROAD) -exit -no_splash flow/views.tcl)
	@echo "views: $(1) $(mode) model at the $$* corner"
)

# SIGN-OFF REPORT
# The summary of this revision's whole run, where there is one, or a line that says so.
$(call views_dir,$(1))/signoff/summary.txt: $(call final_layout,$(1)).def $(call final_layout,$(1)).gds scripts/signoff_summary.py FORCE
	@$(PYTHON) scripts/signoff_summary.py --level $(1) --run $(LAYOUT_BUILD)/$(1)/signoff/full \
	  --layout $(LAYOUT_BUILD)/$(1)/final.def $(LAYOUT_BUILD)/$(1)/final.gds --out $$(@D)

# CHECK FIGURES
# The block's own port timing at each mode and corner, for the check of the models.
$(foreach mode,$(VIEW_MODES),$(call views_dir,$(1))/check/$(mode)_%.txt: $(call views_dir,$(1))/$(1)_$(mode).sdc \
  $(call views_dir,$(1))/$(1)_%.spef $(call final_layout,$(1)).def scripts/check_views.tcl
	@mkdir -p $$(@D)
	@$$(call run_logged,$$(@D)/$(mode)_$$*.log,env MODE=$(mode) CORNER=$$* DEF=$(LAYOUT_BUILD)/$(1)/final.def \
	  SDC=$(call views_dir,$(1))/$(1)_$(mode).sdc SPEF=$(call views_dir,$(1))/$(1)_$$*.spef WORK_DIR=$$(@D) OUT=$$@ \
	  $(OPENROAD) -exit -no_splash scripts/check_views.tcl)
)

# VIEW CHECK
# Every part runs, and the level fails if any part fails or can't run.
.PHONY: check-views-$(1)
check-views-$(1): $(call view_files,$(1)) $(call view_figures,$(1)) scripts/check_views.py \
  $(if $(filter-out $(VIEW_REFERENCE),$(1)),$(call views_dir,$(VIEW_REFERENCE))/$(VIEW_REFERENCE)_pins.csv)
	@status=0; { \
	  $(PYTHON) scripts/check_views.py lef --def $(LAYOUT_BUILD)/$(1)/final.def --lef $(call views_dir,$(1))/$(1).lef || status=1; \
	  $(PYTHON) scripts/check_views.py pins --def $(LAYOUT_BUILD)/$(1)/final.def --pins $(call views_dir,$(1))/$(1)_pins.csv || status=1; \
	  $(if $(filter-out $(VIEW_REFERENCE),$(1)),$(PYTHON) scripts/check_views.py revision \
	    --reference $(call views_dir,$(VIEW_REFERENCE))/$(VIEW_REFERENCE)_pins.csv --pins $(call views_dir,$(1))/$(1)_pins.csv || status=1;) \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(PYTHON) scripts/check_views.py liberty \
	    --lib $(call views_dir,$(1))/$(1)_$(mode)_$(corner).lib --figures $(call views_dir,$(1))/check/$(mode)_$(corner).txt \
	    --level $(1) --mode $(mode) --corner $(corner) --top $(LAYOUT_TOP) || status=1;)) \
	} > $(call views_dir,$(1))/check/check.log 2>&1; \
	grep -E '^(PASS|FAIL)' $(call views_dir,$(1))/check/check.log; \
	if [ $$$$status -ne 0 ]; then echo "FAIL views of $(1)"; exit 1; fi; \
	echo "PASS views of $(1)"
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_views,$(level))))

# RELEASE
# As views, and each revision must have a whole sign-off run that passed on this final DEF and GDS.
views-release: views
	@for level in $(LAYOUT_LEVELS); do \
	  $(PYTHON) scripts/signoff_summary.py --release --level $$level --run $(LAYOUT_BUILD)/$$level/signoff/full \
	    --layout $(LAYOUT_BUILD)/$$level/final.def $(LAYOUT_BUILD)/$$level/final.gds \
	    --out $(LAYOUT_BUILD)/$$level/views/signoff || exit 1; \
	done

# BAD VIEWS
# Changed copies of revision A's views, each of which the check must fail.
check-views-mutants: $(addprefix $(call views_dir,$(VIEW_REFERENCE))/$(VIEW_REFERENCE),.lef _pins.csv _func_slow.lib) \
  $(call views_dir,$(VIEW_REFERENCE))/check/func_slow.txt \
  $(call views_dir,$(lastword $(LAYOUT_LEVELS)))/$(lastword $(LAYOUT_LEVELS))_pins.csv scripts/check_views.py scripts/check_views_mutants.sh
	@PYTHON=$(PYTHON) scripts/check_views_mutants.sh $(VIEW_REFERENCE) $(LAYOUT_TOP) $(LAYOUT_BUILD)/$(VIEW_REFERENCE)/final.def \
	  $(call views_dir,$(VIEW_REFERENCE)) $(call views_dir,$(lastword $(LAYOUT_LEVELS)))/$(lastword $(LAYOUT_LEVELS))_pins.csv \
	  $(call views_dir,$(VIEW_REFERENCE))/mutants

# COMMITTED COPIES
# The abstract, the timing models and the pin file of each revision, which sign-off's rebuilt
# check holds to the built ones.
update-views: $(foreach level,$(LAYOUT_LEVELS),$(call committed_views,$(level)))
	@for level in $(LAYOUT_LEVELS); do mkdir -p views/$$level; done
	@$(foreach level,$(LAYOUT_LEVELS),cp -v $(call committed_views,$(level)) views/$(level)/;)

# RESET PATHS
# Setup and hold from the rst_n pin to the registers that take it (rst_n_q and the east port
# registers), at the slow and fast corners, on the final layouts with the views' SPEF.
.PHONY: reset-paths
reset-paths: $(foreach level,$(LAYOUT_LEVELS),$(foreach corner,slow fast,$(LAYOUT_BUILD)/$(level)/reports/reset_path_$(corner).rpt))
$(LAYOUT_BUILD)/%/reports/reset_path_slow.rpt $(LAYOUT_BUILD)/%/reports/reset_path_fast.rpt: views-% scripts/reset_path.tcl
	@mkdir -p $(@D)
	@for corner in slow fast; do env LEVEL=$* CORNER=$$corner $(OPENROAD) -exit -no_splash scripts/reset_path.tcl \
	  > $(@D)/reset_path_$$corner.rpt 2>&1 || exit 1; grep -A5 '^Endpoint' $(@D)/reset_path_$$corner.rpt | sed "s/^/$* $$corner: /"; done
