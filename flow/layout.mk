# LEVELS AND INPUTS
# Both levels lay out the one synthesized netlist of crieff_sd.
LAYOUT_LEVELS := crieff_sd crieff_sd_revb
LAYOUT_TOP := crieff_sd
LAYOUT_BUILD ?= build
LAYOUT_THREADS ?= $(or $(THREADS),3)
SYNTH_NETLIST ?= build/crieff_sd/synth/crieff_sd.v
SYNTH_SDC ?= build/crieff_sd/synth/crieff_sd.sdc
OPENROAD ?= openroad

# FLOORPLAN
# Die and core in um (west, south, east, north), from the frozen netlist at 52% starting
# utilization in revision A, 1.6 times wider than tall, and at 58% in revision B, which keeps
# A's width and lowers the north edge.
DIE_AREA_crieff_sd := 0 0 2754.24 1723.68
CORE_AREA_crieff_sd := 10.08 11.34 2744.16 1712.34
DIE_AREA_crieff_sd_revb := 0 0 2754.24 1546.02
CORE_AREA_crieff_sd_revb := 10.08 11.34 2744.16 1534.68
SIGNAL_LAYERS := Metal2-Metal5

# MACROS
# MACRO_HALO is 10 sites across and 2 rows along. The kit's SRAMs carry NWell out to their
# edges, so neighbours must stand at least 1.8 um apart (rule NW.b1); MACRO_SPACING gives 2 um.
MACRO_CHANNEL := 80
MACRO_SPACING := 2.0
MACRO_HALO := 4.8 7.56
MACRO_CHANNEL_DENSITY := 40
BANK_WEST_CORRIDOR := 60
BANK_MIDDLE_CORRIDOR := 60
BANK_EAST_STRIP := 40

# PINS
# Bands are in um from the die's south edge.
# The west band must lie in both revisions' middle band between the buffer banks. With the
# K = 6 netlist that band runs from 647 to 899 um in revision B, so the 68 west pins take
# 670 to 880 um, about 3.1 um apart, in both revisions.
WEST_PIN_BAND := 670 880
EAST_PIN_BAND := 500 1200
IO_HOR_LAYER := Metal3
IO_VER_LAYER := Metal2
CONTROL_PIN_PITCH := 10

# SCAN
SCAN_CHAINS := 16
SCAN_BAND_HEIGHT := 40

# PLACEMENT
PLACE_DENSITY := 0.60
PLACE_STAGES := place_global place_stitch place_repair place_detail

# CLOCK TREE
# The skew bound covers the tree builder's own skew and its reserve for routing, within the
# register skew of 0.25 ns. The SRAM clock offset is derived in the plan (Clock tree, SRAM
# clock offset), at the slow corner.
CLOCK_MAX_SKEW := 0.12
CLOCK_CLUSTER_DIAMETER := 300
# 1 builds the tree again above the gates once each gate stands at the middle of its first
# loads (flow/route.tcl); 0 builds it once. The trials of 1 (runs/clock_tree.rst, Gates beside
# their first loads) met some clock targets but raised revision A's power over its target and
# revision B's first global route over its row, so the layouts keep 0.
CLOCK_GATES_TO_LOADS := 0
# Cells of the tree and of its leaves (empty: the tree builder sizes the leaves by load). The
# trials of smaller leaf cells (runs/clock_tree.rst, Power trials) are these variables set on
# make's command line.
CLOCK_TREE_BUFFERS := sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
CLOCK_LEAF_BUFFER :=
# Slew that the tree aims at on register clock pins at the slow corner, for each level; unset
# or 0, the tree builder's own aim from the libraries (92.5 ps). Revision A's tree at 0.18 ns
# has 1,942 buffers where the libraries' aim gave 2,177, because leaves then drive full
# clusters of 8; the slow corner's 0.18 ns is about 0.11 ns at the typical corner, where
# sign-off allows 0.15 ns. In revision B the same aim raised skew and the count, so B keeps
# the libraries' aim (runs/clock_tree.rst, Power trials).
CLOCK_MAX_SLEW_crieff_sd := 0.18
# Slew limits, in ns at the slow corner, under which the tree's leaf and trunk buffers go to
# smaller cells after the tree is built, with no register arriving outside the tree's own
# range brought inward by CLOCK_DOWNSIZE_MARGIN (ns) (flow/clock_downsize.tcl); 0 leaves the
# tree builder's sizes. The tree builder left leaves and trunk at about 0.05 ns, a third of
# the 0.15 ns that these limits allow, which is about 0.09 ns at the typical corner, where
# sign-off allows 0.15 ns (runs/clock_tree.rst, Power trial: smaller clock buffers). In
# revision A the margin-free version routed with a register skew of 0.255 ns, over the
# 0.25 ns target, and a margin of 0.02 ns kept it at 0.233 ns; revision B's range at the
# clock tree stage is 0.107 ns wide against A's 0.169, its margin-free version routed at
# 0.228 ns, and a 0.02 ns margin there kept most buffers at their size (6% less power in
# the estimate against 19%), so B has none.
CLOCK_DOWNSIZE_LEAF_SLEW := 0.15
CLOCK_DOWNSIZE_TRUNK_SLEW := 0.15
CLOCK_DOWNSIZE_MARGIN := 0
CLOCK_DOWNSIZE_MARGIN_crieff_sd := 0.02
SRAM_CLOCK_OFFSET := -0.5
SRAM_CLOCK_TRIM := 0.03
# On the first routed tree the SRAM pins stood 0.04 ns further ahead than the clock tree
# stage's estimate put them; on revision A's tree at the 0.18 ns slew aim they stood 0.07
# ns further ahead.
SRAM_CLOCK_ROUTED_SHIFT := 0.04
SRAM_CLOCK_ROUTED_SHIFT_crieff_sd := 0.07

# ENVIRONMENT OF A LEVEL
layout_dir = $(LAYOUT_BUILD)/$(1)
layout_env = env LAYOUT_THREADS=$(LAYOUT_THREADS) LEVEL=$(1) TOP=$(LAYOUT_TOP) PNR_HOOKS=$(PNR_HOOKS) \
  NETLIST=$(SYNTH_NETLIST) SDC=$(SYNTH_SDC) \
  RESULTS_DIR=$(call layout_dir,$(1)) REPORTS_DIR=$(call layout_dir,$(1))/reports \
  DIE_AREA="$(DIE_AREA_$(1))" CORE_AREA="$(CORE_AREA_$(1))" SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
  MACRO_CHANNEL=$(MACRO_CHANNEL) MACRO_SPACING=$(MACRO_SPACING) MACRO_HALO="$(MACRO_HALO)" \
  MACRO_CHANNEL_DENSITY=$(MACRO_CHANNEL_DENSITY) BANK_WEST_CORRIDOR=$(BANK_WEST_CORRIDOR) BANK_MIDDLE_CORRIDOR=$(BANK_MIDDLE_CORRIDOR) BANK_EAST_STRIP=$(BANK_EAST_STRIP) \
  WEST_PIN_BAND="$(WEST_PIN_BAND)" EAST_PIN_BAND="$(EAST_PIN_BAND)" \
  IO_HOR_LAYER=$(IO_HOR_LAYER) IO_VER_LAYER=$(IO_VER_LAYER) CONTROL_PIN_PITCH=$(CONTROL_PIN_PITCH) \
  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BAND_HEIGHT=$(SCAN_BAND_HEIGHT) PLACE_DENSITY=$(PLACE_DENSITY)
# The level's own settings are read when the rule runs ($* is the level).
clock_env = CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_CLUSTER_DIAMETER=$(CLOCK_CLUSTER_DIAMETER) \
  CLOCK_GATES_TO_LOADS=$(CLOCK_GATES_TO_LOADS) \
  CLOCK_TREE_BUFFERS="$(CLOCK_TREE_BUFFERS)" CLOCK_LEAF_BUFFER="$(CLOCK_LEAF_BUFFER)" \
  CLOCK_MAX_SLEW=$$(or $$(CLOCK_MAX_SLEW_$$*),0) \
  CLOCK_DOWNSIZE_LEAF_SLEW=$(CLOCK_DOWNSIZE_LEAF_SLEW) CLOCK_DOWNSIZE_TRUNK_SLEW=$(CLOCK_DOWNSIZE_TRUNK_SLEW) \
  CLOCK_DOWNSIZE_MARGIN=$$(or $$(CLOCK_DOWNSIZE_MARGIN_$$*),$(CLOCK_DOWNSIZE_MARGIN)) \
  SRAM_CLOCK_OFFSET=$(SRAM_CLOCK_OFFSET) SRAM_CLOCK_TRIM=$(SRAM_CLOCK_TRIM) \
  SRAM_CLOCK_ROUTED_SHIFT=$$(or $$(SRAM_CLOCK_ROUTED_SHIFT_$$*),$(SRAM_CLOCK_ROUTED_SHIFT))

# A failed step shows the end of its log.
run_logged = $(2) > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }
pnr_logged = $(call pnr_run,$(2),$(1)) > /dev/null 2>&1 || { tail -n 40 $(1); exit 1; }

# TARGETS
.PHONY: floorplan place check-floorplan check-floorplan-mutants layout-images
floorplan: $(foreach level,$(LAYOUT_LEVELS),$(call layout_dir,$(level))/floorplan.odb)
place: $(foreach level,$(LAYOUT_LEVELS),$(call layout_dir,$(level))/place_detail.odb)
check-floorplan: $(foreach level,$(LAYOUT_LEVELS),check-floorplan-$(level))
layout-images: $(foreach level,$(LAYOUT_LEVELS),layout-images-$(level))

# STAGE STAMPS
# A stage is redone when the content of its scripts, its settings or the netlist changes, not
# their dates: each stage reads a stamp that is rewritten only then. The netlist and its SDC
# are order-only, since synthesis may write them again unchanged.
# stage_stamp: stage, scripts
define stage_stamp
$(LAYOUT_BUILD)/%/stamps/$(1).stamp: FORCE | $(SYNTH_NETLIST) $(SYNTH_SDC)
	$$(call stamp,$(SYNTH_NETLIST) $(SYNTH_SDC) $(2),$(1) $$(call layout_env,$$*))
endef
LAYOUT_STAGES := floorplan place_global place_stitch place_repair place_detail cts route_global route_detail eco
.PRECIOUS: $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_BUILD)/%/stamps/$(stage).stamp)

# FLOORPLAN STAGE
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/pdn.tcl
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_SCRIPTS)))

$(LAYOUT_BUILD)/%/floorplan.odb: $(LAYOUT_BUILD)/%/stamps/floorplan.stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@$(call layout_env,$*) $(call pnr_logged,$(@D)/logs/floorplan.log,flow/floorplan.tcl)

# PLACEMENT STAGES
# Each stage starts from the database of the one before it.
define place_stage
$(eval $(call stage_stamp,$(1),flow/setup.tcl flow/place.tcl $(3)))
$(LAYOUT_BUILD)/%/$(1).odb: $(LAYOUT_BUILD)/%/$(2).odb $(LAYOUT_BUILD)/%/stamps/$(1).stamp
	@$$(call layout_env,$$*) PLACE_STAGE=$(1) START_DB=$$< $$(call pnr_logged,$$(@D)/logs/$(1).log,flow/place.tcl)
endef
$(eval $(call place_stage,place_global,floorplan,))
$(eval $(call place_stage,place_stitch,place_global,flow/scan_stitch.tcl))
$(eval $(call place_stage,place_repair,place_stitch,))
$(eval $(call place_stage,place_detail,place_repair,))
.PRECIOUS: $(foreach stage,floorplan $(PLACE_STAGES),$(LAYOUT_BUILD)/%/$(stage).odb)

# CLOCK TREE AND ROUTING STAGES
ROUTE_STAGES := cts route_global route_detail
define route_stage
$(LAYOUT_BUILD)/%/stamps/$(1).stamp: FORCE | $(SYNTH_NETLIST) $(SYNTH_SDC)
	$$(call stamp,$(SYNTH_NETLIST) $(SYNTH_SDC) flow/setup.tcl flow/route.tcl $(3),$(1) $$(call layout_env,$$*) $(4))
$(LAYOUT_BUILD)/%/$(1).odb: $(LAYOUT_BUILD)/%/$(2).odb $(LAYOUT_BUILD)/%/stamps/$(1).stamp
	@$$(call layout_env,$$*) $(4) ROUTE_STAGE=$(1) START_DB=$$< $$(call pnr_logged,$$(@D)/logs/$(1).log,flow/route.tcl)
endef
# The clock tree and global route stages take the tree's scripts and settings.
$(eval $(call route_stage,cts,place_detail,flow/clock_gates.tcl flow/clock_downsize.tcl flow/clock_srams.tcl flow/clock_sram_trim.tcl $(PNR_HOOKS),$(clock_env)))
$(eval $(call route_stage,route_global,cts,flow/clock_sram_trim.tcl,$(clock_env)))
$(eval $(call route_stage,route_detail,route_global))
.PRECIOUS: $(foreach stage,$(ROUTE_STAGES),$(LAYOUT_BUILD)/%/$(stage).odb)

# ECO ON THE ROUTED DESIGN
$(eval $(call stage_stamp,eco,flow/setup.tcl flow/eco.tcl $(PNR_HOOKS)))
$(LAYOUT_BUILD)/%/eco.odb: $(LAYOUT_BUILD)/%/route_detail.odb $(LAYOUT_BUILD)/%/stamps/eco.stamp
	@$(call layout_env,$*) START_DB=$< $(call pnr_logged,$(@D)/logs/eco.log,flow/eco.tcl)
.PRECIOUS: $(LAYOUT_BUILD)/%/eco.odb

.PHONY: route final
route: $(foreach level,$(LAYOUT_LEVELS),$(call layout_dir,$(level))/eco.odb)
final: $(foreach level,$(LAYOUT_LEVELS),$(foreach view,def v gds,$(call layout_dir,$(level))/final.$(view)))

# FINAL VIEWS
# The ECO stage's DEF and netlist, and the GDS merged from the DEF with the kit's cell and
# SRAM layouts on the platform's stream map.
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach master,$(KIT_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(master).gds)
STREAM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(KIT_SRAM_LEFS)
STREAM_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(LAYOUT_BUILD)/%/final.def: $(LAYOUT_BUILD)/%/eco.odb
	cp $(@D)/eco.def $@

$(LAYOUT_BUILD)/%/final.v: $(LAYOUT_BUILD)/%/eco.odb
	cp $(@D)/eco.v $@

$(LAYOUT_BUILD)/%/final.gds: $(LAYOUT_BUILD)/%/final.def scripts/gds_merge.py
	@$(call run_logged,$(@D)/logs/gds_merge.log,$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $< \
	  --map $(STREAM_MAP) $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --top $(LAYOUT_TOP) --out $@)
	@tail -n 1 $(@D)/logs/gds_merge.log

# ROUTED LAYOUT CHECK
# Constraints, macros, supplies, unrouted nets, router DRC markers and slack, on the DEF after
# the ECO. A negative slack passes only down to the worst setup and hold slack that the level's
# routed slack row in signoff/pending states ("LEVEL_route_slack  setup S hold H").
.PHONY: check-route
check-route: $(foreach level,$(LAYOUT_LEVELS),check-route-$(level))
check-route-%: $(LAYOUT_BUILD)/%/eco.odb scripts/check_route.tcl scripts/pending_slack.tcl signoff/pending
	@$(call run_logged,$(call layout_dir,$*)/logs/check_route.log,env LEVEL=$* \
	  DEF=$(call layout_dir,$*)/eco.def SDC=$(SYNTH_SDC) DRC_REPORT=$(call layout_dir,$*)/reports/eco_drc.rpt \
	  $(OPENROAD) -exit -no_splash scripts/check_route.tcl)
	@grep -E '^(PASS|FAIL)|ROUTE CHECK' $(call layout_dir,$*)/logs/check_route.log

# Slack under a row's figures, rows without figures and no row must each fail the slack rule.
.PHONY: check-route-mutants
check-route-mutants: scripts/pending_slack.tcl scripts/pending_slack_mutants.sh
	@scripts/pending_slack_mutants.sh $(BUILD)/checks/route_slack_mutants

# FLOORPLAN AND SCAN CHECK ON THE ROUTED LAYOUT
# The same check on each revision's final DEF, where revision B is held to revision A's
# final pins, and the routes to the signal layers.
.PHONY: check-layout
check-layout: $(foreach level,$(LAYOUT_LEVELS),check-layout-$(level))
check-layout-%: $(LAYOUT_BUILD)/%/final.def $(LAYOUT_BUILD)/crieff_sd/final.def
	@$(call run_logged,$(call layout_dir,$*)/logs/check_layout.log,$(call layout_env,$*) \
	  DEF=$(call layout_dir,$*)/final.def REFERENCE_DEF=$(call layout_dir,crieff_sd)/final.def \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl)
	@tail -n 3 $(call layout_dir,$*)/logs/check_layout.log

# FLOORPLAN AND SCAN CHECK
# Revision B is also held to revision A's width and west and east pins.
check-floorplan-%: $(LAYOUT_BUILD)/%/place_detail.odb $(LAYOUT_BUILD)/crieff_sd/place_detail.odb
	@$(call run_logged,$(call layout_dir,$*)/logs/check_floorplan.log,$(call layout_env,$*) \
	  DEF=$(call layout_dir,$*)/place_detail.def REFERENCE_DEF=$(call layout_dir,crieff_sd)/place_detail.def \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl)
	@tail -n 3 $(call layout_dir,$*)/logs/check_floorplan.log

# CHECK AGAINST BAD LAYOUTS
# Changed copies of revision A's placed layout, each of which the check must fail.
check-floorplan-mutants: $(LAYOUT_BUILD)/crieff_sd/place_detail.odb
	@$(call layout_env,crieff_sd) OPENROAD=$(OPENROAD) \
	  scripts/check_floorplan.sh $(call layout_dir,crieff_sd)/place_detail.def $(call layout_dir,crieff_sd)/check_mutants

# PICTURES
layout-images-%: $(LAYOUT_BUILD)/%/floorplan.odb $(LAYOUT_BUILD)/%/place_detail.odb $(LAYOUT_BUILD)/%/final.def
	@mkdir -p $(call layout_dir,$*)/images
	@for stage in floorplan place_detail final; do \
	  $(call run_logged,$(call layout_dir,$*)/logs/images_$$stage.log,env QT_QPA_PLATFORM=offscreen \
	    PDK_ROOT=$(PDK_ROOT) DEF=$(call layout_dir,$*)/$$stage.def \
	    IMAGE_PREFIX=$(call layout_dir,$*)/images/$$stage $(OPENROAD) -gui scripts/layout_images.tcl); \
	done

# UNIT PICTURE
# The placed layout with each unit's cells in a colour of their own, small enough to commit.
.PHONY: unit-pictures
unit-pictures: $(foreach level,$(LAYOUT_LEVELS),$(call layout_dir,$(level))/images/units.png)

$(LAYOUT_BUILD)/%/images/units.png: $(LAYOUT_BUILD)/%/place_detail.odb scripts/unit_picture.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/unit_picture.py --def $(<D)/place_detail.def --out $@ --width 900 \
	  $(addprefix --lef ,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(KIT_SRAM_LEFS))

# DESIGN REVIEW FIGURES
# Slow-corner timing of the engines' enumeration loop and the LLR unit's minimum, placed
# (estimated wires) and routed (extracted wires), for each revision.
.PHONY: findings
findings: $(foreach level,$(LAYOUT_LEVELS),$(call layout_dir,$(level))/reports/findings.rpt \
  $(call layout_dir,$(level))/reports/channel_overflow.rpt)

# FIRST GLOBAL ROUTE
# Overflow of the route_global stage's first global route, in all and inside each bank channel
# and the 100 um east of it. Overflow fails unless finding 11's row in signoff/pending states
# figures for the level at or above the layout's; the row's figures are "LEVEL overflow N channels N exits N".
.PHONY: check-congestion check-congestion-mutants
check-congestion: $(foreach level,$(LAYOUT_LEVELS),$(call layout_dir,$(level))/reports/channel_overflow.rpt)

$(LAYOUT_BUILD)/%/reports/channel_overflow.rpt: $(LAYOUT_BUILD)/%/route_global.odb scripts/channel_overflow.py signoff/pending
	@$(PYTHON) scripts/channel_overflow.py --def $(@D)/../route_global.def --congestion $(@D)/route_global_congestion.rpt \
	  --log $(@D)/../logs/route_global.log --pending signoff/pending --key design_review_finding_11 --level $* > $@.tmp \
	  || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# A report with one overflowing gcell edge inside a channel, checked against pending lists
# without the row, with figures under it or for another level only, and a stage log whose total
# disagrees with its report, must each fail the check; a row that covers the marker passes it.
check-congestion-mutants: $(LAYOUT_BUILD)/crieff_sd/route_global.odb $(LAYOUT_BUILD)/crieff_sd/reports/channel_overflow.rpt \
  scripts/channel_overflow.py scripts/check_congestion_mutants.sh
	@scripts/check_congestion_mutants.sh $(call layout_dir,crieff_sd) $(call layout_dir,crieff_sd)/congestion_mutants

$(LAYOUT_BUILD)/%/reports/findings.rpt: $(LAYOUT_BUILD)/%/place_detail.odb $(LAYOUT_BUILD)/%/eco.odb scripts/report_findings.tcl
	@$(call run_logged,$(@D)/../logs/findings_placed.log,env STAGE=placed DEF=$(@D)/../place_detail.def \
	  SDC=$(SYNTH_SDC) $(OPENROAD) -exit -no_splash scripts/report_findings.tcl)
	@$(call run_logged,$(@D)/../logs/findings_routed.log,env STAGE=routed DEF=$(@D)/../eco.def \
	  SPEF=$(@D)/../eco.spef SDC=$(SYNTH_SDC) $(OPENROAD) -exit -no_splash scripts/report_findings.tcl)
	@grep -h 'slow corner' $(@D)/../logs/findings_placed.log $(@D)/../logs/findings_routed.log > $@
	@cat $@
