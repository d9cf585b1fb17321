# ============================================================================
# Makefile : implementation flow of the quotient builder
# ============================================================================

# Targets
#   make LEVEL-STAGE              one stage of a level, with the stages before it
#   make STAGE LEVEL=NAME         the same (make place LEVEL=mqb_engine)
#   make LEVEL                    a level through finish, its views and GDS
#   make LEVEL-views              abstract LEF and one Liberty view a corner
#   make LEVEL-gds                layout stream of the finished level
#   make LEVEL-frozen-start       outline and pins of release 1.2 that
#                                 sign-off holds the level to
#   make pictures LEVEL=NAME      PNG of the placed and routed layouts
#   make LEVEL-script FROM=STAGE SCRIPT=FILE [SCRIPT_ENV='NAME=VALUE ..']
#                                 runs a script on a stage's database
#   make clean-LEVEL              removes the level's build folder
#
# Levels are mqb_engine (the hardened engine) and mqb (the top). Stages run
# in the order synth, floorplan, place, cts, route, finish. Each stage writes
# build/LEVEL/STAGE.odb and STAGE.def (synthesis writes synth.v).
#
# A stage redoes its work when the content of its inputs changes, not their
# dates. Each stage has build/LEVEL/STAGE.hash, a list of checksums of its
# scripts, settings, constraints and the previous stage's database, which is
# rewritten only when a checksum differs. The stage's result depends on that
# file alone, so an edit to place.tcl reruns place and whatever its new
# database changes, and a touched file reruns nothing.

include tools/flow.mk

LEVEL          ?= mqb_engine
LEVELS         := mqb_engine mqb
STAGES         := synth floorplan place cts route finish
BUILD          := build

.DELETE_ON_ERROR:
.PHONY: all pictures FORCE $(STAGES) $(LEVELS) $(addprefix clean-,$(LEVELS)) $(addsuffix -script,$(LEVELS))

all: $(LEVELS)

# ============================================================================
# Kit
# ============================================================================

PLATFORM       := $(FLOW_HOME)/platforms/asap7
KIT_LIB        := $(PLATFORM)/lib/NLDM
FLOW_VTS       := LVT SLVT

# Liberty of one corner (SS, FF or TT) for the flavours in use
kit_liberty     = $(foreach vt,$(FLOW_VTS), \
                    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

TECH_LEF       := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEF       := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS       := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                  $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH   := $(PLATFORM)/KLayout/asap7.lyt
GDS_MERGE      := $(FLOW_HOME)/util/def2stream.py
RC_SCRIPT      := $(PLATFORM)/setRC.tcl
RCX_RULES      := $(PLATFORM)/rcx_patterns.rules
SLVT_LIMIT     := 28

# Flip-flops without a scan twin, latches, negative-edge and
# asynchronous-reset flops, and the half-size cells that crowd the pins
DONT_USE       := DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*

# ============================================================================
# Levels
# ============================================================================

# A level names its top module, its RTL in compile order, the views of its
# macros and hardened blocks at each corner, the modules that synthesis
# takes as black boxes, and the files that must exist first. Its layout
# settings stand in flow/LEVEL/config.tcl, with the variables that
# flow/mqb_engine/config.tcl sets, its grid in flow/LEVEL/floorplan.tcl,
# and its outline and pins, fixed at release 1.2, in
# flow/LEVEL/fixed_outline.tcl. Its constraints are constraints/LEVEL.func.sdc
# and constraints/LEVEL.shift.sdc.

# Engine, hardened once and placed ENGINES times at the top
mqb_engine_TOP        := mqb_engine
mqb_engine_RTL        := rtl/mqb_pkg.sv \
                         rtl/mqb_clock_gate.sv \
                         rtl/mqb_engine_loop.sv \
                         rtl/mqb_engine_post.sv \
                         rtl/mqb_engine.sv
mqb_engine_MACRO_LEF  :=
mqb_engine_MACRO_SS   :=
mqb_engine_MACRO_FF   :=
mqb_engine_MACRO_TT   :=
mqb_engine_MACRO_GDS  :=
mqb_engine_BLACKBOX   :=
mqb_engine_NEEDS      :=

# Top, which takes the engine by its views and the SRAMs by the kit's
# fakeram views. Its floorplan script is flow/mqb/floorplan.tcl.
MACRO_NAMES           := fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64
ENGINE_VIEWS          := $(BUILD)/mqb_engine/views
mqb_TOP               := mqb
mqb_RTL               := rtl/mqb_pkg.sv $(filter-out rtl/mqb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
mqb_MACRO_LEF         := $(foreach m,$(MACRO_NAMES),$(PLATFORM)/lef/$(m).lef) $(ENGINE_VIEWS)/mqb_engine.lef
mqb_MACRO_SS          := $(foreach m,$(MACRO_NAMES),$(KIT_LIB)/$(m).lib) $(ENGINE_VIEWS)/mqb_engine_slow.lib
mqb_MACRO_FF          := $(foreach m,$(MACRO_NAMES),$(KIT_LIB)/$(m).lib) $(ENGINE_VIEWS)/mqb_engine_fast.lib
mqb_MACRO_TT          := $(foreach m,$(MACRO_NAMES),$(KIT_LIB)/$(m).lib) $(ENGINE_VIEWS)/mqb_engine_typical.lib
mqb_MACRO_GDS         := $(BUILD)/mqb_engine/finish.gds
mqb_BLACKBOX          := mqb_engine
mqb_NEEDS             := $(ENGINE_VIEWS)/mqb_engine.lef

# Further inputs of a level's placement: the top's planned repeaters of the
# engines' broadcast buses
mqb_engine_PLACE      :=
mqb_PLACE             := flow/mqb/broadcast.tcl

# Further inputs of a level's floorplan: the outline and pins of release
# 1.2 and the script that reads them. The top's floorplan script sources
# the other scripts of its folder, and its utilization counts the engine's
# synthesized cells.
mqb_engine_FLOORPLAN  := flow/fixed.tcl flow/mqb_engine/fixed_outline.tcl
mqb_FLOORPLAN         := flow/fixed.tcl \
                         $(filter-out flow/mqb/floorplan.tcl flow/mqb/config.tcl $(mqb_PLACE),$(sort $(wildcard flow/mqb/*.tcl))) \
                         $(BUILD)/mqb_engine/synth.v

# ============================================================================
# Checksums
# ============================================================================

# Rewrites the target only when the checksums of the files in $(1), or the
# settings text in $(2), differ from those it holds.
define write_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(strip $(subst ',,$(2)))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $@ changed"; fi
endef

FORCE:

# ============================================================================
# Stage rules of one level
# ============================================================================

# Environment of a layout stage: $(1) level, $(2) stage, $(3) input
# database or netlist
stage_env = FLOW_LEVEL=$(call level_base,$(1)) \
            FLOW_STAGE=$(2) \
            FLOW_TOP='$($(1)_TOP)' \
            FLOW_BUILD=$(BUILD)/$(1) \
            FLOW_INPUT=$(3) \
            FLOW_TREE=$(if $(filter cts route finish,$(basename $(notdir $(3)))),1,0) \
            FLOW_CONFIG=$(call level_config,$(1)) \
            FLOW_SDC=$(call level_sdc,$(1),func) \
            FLOW_CORNERS='slow fast' \
            FLOW_TECH_LEF='$(TECH_LEF)' \
            FLOW_CELL_LEF='$(CELL_LEF) $($(1)_MACRO_LEF)' \
            FLOW_SLOW_LIBERTY='$(strip $(call kit_liberty,SS) $($(1)_MACRO_SS))' \
            FLOW_FAST_LIBERTY='$(strip $(call kit_liberty,FF) $($(1)_MACRO_FF))' \
            FLOW_TYPICAL_LIBERTY='$(strip $(call kit_liberty,TT) $($(1)_MACRO_TT))' \
            FLOW_PLATFORM=$(PLATFORM) \
            FLOW_DONT_USE='$(DONT_USE)' \
            FLOW_RC=$(RC_SCRIPT) \
            FLOW_RCX=$(RCX_RULES) \
            FLOW_SLVT_LIMIT=$(SLVT_LIMIT) \
            FLOW_HOOK=$(PNR_HOOK) \
            FLOW_THREADS=$(FLOW_THREADS)

# Runs one layout script: $(1) level, $(2) stage, $(3) input, $(4) script,
# $(5) settings that replace those of the stage environment
define run_layout
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1) $(2): $(4)"
	@start=$$(date +%s); \
	$(call stage_env,$(1),$(2),$(3)) $(5) $(PNR_COMMAND) $(4) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1) $(2): $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/reports/$(2).time
endef

LAYOUT_FILES := flow/setup.tcl flow/save.tcl flow/scan.tcl flow/spares.tcl flow/supply.tcl

# Views of a level's macros and hardened blocks, which its stages hash
level_views   = $(sort $($(1)_MACRO_LEF) $($(1)_MACRO_SS) $($(1)_MACRO_FF) $($(1)_MACRO_TT))

# Level whose settings and constraints a level takes, its own unless
# LEVEL_BASE names another, the settings file and a mode's constraints
level_base    = $(or $($(1)_BASE),$(1))
level_config  = flow/$(call level_base,$(1))/config.tcl
level_sdc     = constraints/$(call level_base,$(1)).$(2).sdc

# Every rule of a level built from its RTL
define level_rules
$(call synth_rules,$(1))
$(call stage_rules,$(1))
$(call result_rules,$(1))
endef

# Synthesis, and the start of sign-off's frozen check
define synth_rules

# Synthesis
$(BUILD)/$(1)/synth.hash: $($(1)_RTL) $(call level_sdc,$(1),func) $(TOOL_FILES) $($(1)_NEEDS) FORCE
	$$(call write_hash,$($(1)_RTL) $(call level_sdc,$(1),func) $(TOOL_FILES) $($(1)_NEEDS) $($(1)_MACRO_SS),$($(1)_TOP) $($(1)_BLACKBOX) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLVT_LIMIT))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports/synth
	@echo "$(1) synth"
	@start=$$$$(date +%s); \
	SYNTH_TOP=$($(1)_TOP) \
	SYNTH_RTL='$($(1)_RTL)' \
	SYNTH_BLACKBOX='$($(1)_BLACKBOX)' \
	SYNTH_SDC=$(call level_sdc,$(1),func) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIBERTY='$(strip $(call kit_liberty,SS) $($(1)_MACRO_SS))' \
	SYNTH_LEF='$(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEF)' \
	SYNTH_RC=$(RC_SCRIPT) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SLVT_LIMIT=$(SLVT_LIMIT) \
	SYNTH_NETLIST=$$@ \
	SYNTH_REPORTS=$(BUILD)/$(1)/reports/synth \
	$(SYNTH_COMMAND) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/synth.log; exit 1; }; \
	echo "$(1) synth: $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD)/$(1)/reports/synth.time
	@cat $(BUILD)/$(1)/reports/synth/vt.rpt

# Start of sign-off's frozen check: the synthesized netlist on the outline
# and pins of release 1.2, unplaced
$(BUILD)/$(1)/frozen_start.def: $(BUILD)/$(1)/synth.v flow/frozen_start.tcl flow/fixed.tcl flow/$(call level_base,$(1))/fixed_outline.tcl
	$$(call run_layout,$(1),frozen_start,$(BUILD)/$(1)/synth.v,flow/frozen_start.tcl,FLOW_START_DEF=$$@)

$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-frozen-start: $(BUILD)/$(1)/frozen_start.def

endef

# Floorplan and the database stages after it
define stage_rules

# Floorplan, grid, pins, taps and scan flip-flops
$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth.v flow/$(1)/floorplan.tcl $($(1)_FLOORPLAN) flow/$(1)/config.tcl constraints/$(1).func.sdc $(LAYOUT_FILES) $(TOOL_FILES) FORCE
	$$(call write_hash,$(BUILD)/$(1)/synth.v flow/$(1)/floorplan.tcl $($(1)_FLOORPLAN) flow/$(1)/config.tcl constraints/$(1).func.sdc $(LAYOUT_FILES) $(TOOL_FILES) $(call level_views,$(1)),$(call stage_env,$(1),floorplan,))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	$$(call run_layout,$(1),floorplan,$(BUILD)/$(1)/synth.v,flow/$(1)/floorplan.tcl)

# Placement, scan stitching, clock tree, routing and finishing
$(foreach stage,place cts route finish,$(call later_stage,$(1),$(stage)))

# Constraint check of shift mode, and the supply checks, on the routed
# database, which the route stage still adds cells to
$(call shift_check,$(1),route)

$(BUILD)/$(1)/reports/route/grid_VDD.rpt: $(BUILD)/$(1)/route.odb flow/supply_check.tcl flow/supply.tcl FORCE
	$$(call run_layout,$(1),supply_check_route,$(BUILD)/$(1)/route.odb,flow/supply_check.tcl,FLOW_CHECK_STAGE=route)

$(1)-route-supply-check: $(BUILD)/$(1)/reports/route/grid_VDD.rpt

$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb

endef

# Views, layout stream and checks of a level's finished database
define result_rules

# Hand-off views: one Liberty view a corner, each in a session of its own
# so that no corner's clock-to-output leaks into another's, then the
# abstract LEF
$(BUILD)/$(1)/views/views.hash: $(BUILD)/$(1)/finish.odb flow/views.tcl $(BUILD)/$(1)/constraints/$(1).func.views.sdc $(call level_config,$(1)) $(LAYOUT_FILES) $(TOOL_FILES) FORCE
	$$(call write_hash,$(BUILD)/$(1)/finish.odb flow/views.tcl $(BUILD)/$(1)/constraints/$(1).func.views.sdc $(call level_config,$(1)) $(LAYOUT_FILES) $(TOOL_FILES),$(call stage_env,$(1),views,))

$(BUILD)/$(1)/views/$($(1)_TOP).lef: $(BUILD)/$(1)/views/views.hash
	$(foreach corner,slow typical fast,$$(call run_layout,$(1),views_$(corner),$(BUILD)/$(1)/finish.odb,flow/views.tcl,FLOW_CORNERS=$(corner) FLOW_SDC=$(BUILD)/$(1)/constraints/$(1).func.views.sdc)
	)$$(call run_layout,$(1),views_lef,$(BUILD)/$(1)/finish.odb,flow/views.tcl,FLOW_CORNERS=slow FLOW_SDC=$(BUILD)/$(1)/constraints/$(1).func.views.sdc FLOW_VIEW=lef)

# Layout stream, the routed DEF merged with the cells' and blocks' GDS by
# KLayout, whose technology file lists the LEF files by their full paths.
# The kit's fakeram and fakeregfile macros have no GDS, so they stay empty.
$(BUILD)/$(1)/klayout.lyt: $(KLAYOUT_TECH)
	@mkdir -p $$(dir $$@)
	@sed -e '1a <!-- Generated by the Makefile from the kit'"'"'s asap7.lyt -->' \
	     -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEF),<lef-files>$(abspath $(lef))</lef-files>)|' $$< > $$@

$(BUILD)/$(1)/gds.hash: $(BUILD)/$(1)/finish.odb $(BUILD)/$(1)/klayout.lyt $($(1)_MACRO_GDS) FORCE
	$$(call write_hash,$(BUILD)/$(1)/finish.def $(BUILD)/$(1)/klayout.lyt $($(1)_MACRO_GDS) $(TOOL_FILES),$(CELL_GDS))

$(BUILD)/$(1)/finish.gds: $(BUILD)/$(1)/gds.hash
	@echo "$(1) gds"
	@GDS_ALLOW_EMPTY='fake.*' $(GDS_COMMAND) -rd design_name=$($(1)_TOP) \
	  -rd in_def=$(BUILD)/$(1)/finish.def \
	  -rd in_files='$(CELL_GDS) $($(1)_MACRO_GDS)' \
	  -rd seal_file= \
	  -rd out_file=$$@ \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	  -rd layer_map= \
	  -r $(GDS_MERGE) > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

# Constraints for timing views, without the driving cell
$(BUILD)/$(1)/constraints/$(1).func.views.sdc: $(call level_sdc,$(1),func)
	@mkdir -p $$(dir $$@)
	@{ echo "# Generated by the Makefile from $(call level_sdc,$(1),func), without set_driving_cell"; \
	   sed '/^set_driving_cell/d' $$<; } > $$@

# A script of one's own on a stage's database, for analysis, with
# settings such as FLOW_SDC=... in SCRIPT_ENV
$(1)-script:
	$$(call run_layout,$(1),script,$(BUILD)/$(1)/$$(FROM).odb,$$(SCRIPT),$$(SCRIPT_ENV))

# Constraint check of shift mode on the finished database, which the
# stages time in functional mode alone. It reruns on every call, as the
# routed one does.
$(call shift_check,$(1),finish)

$(1)-views: $(BUILD)/$(1)/views/$($(1)_TOP).lef
$(1)-gds: $(BUILD)/$(1)/finish.gds
$(1): $(1)-views $(1)-gds $(1)-finish-shift-check $(1)-frozen-start

clean-$(1):
	rm -rf $(BUILD)/$(1)

endef

# Rules of a database stage: $(1) level, $(2) stage, $(3) stage before it
define later_stage_text
$(BUILD)/$(1)/$(2).hash: $(BUILD)/$(1)/$(3).odb flow/$(2).tcl $($(1)_$(stage_inputs_$(2))) $(call level_config,$(1)) flow/$(1)/spares_used.txt $(call level_sdc,$(1),func) $(LAYOUT_FILES) $(TOOL_FILES) FORCE
	$$(call write_hash,$(BUILD)/$(1)/$(3).odb flow/$(2).tcl $($(1)_$(stage_inputs_$(2))) $(call level_config,$(1)) flow/$(1)/spares_used.txt $(call level_sdc,$(1),func) $(LAYOUT_FILES) $(TOOL_FILES) $(call level_views,$(1)),$(call stage_env,$(1),$(2),))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$(call run_layout,$(1),$(2),$(BUILD)/$(1)/$(3).odb,flow/$(2).tcl)

$(1)-$(2): $(BUILD)/$(1)/$(2).odb

endef

# Shift mode's constraint check of a stage: $(1) level, $(2) stage
define shift_check_text
$(BUILD)/$(1)/reports/$(2)/constraints_shift.rpt: $(BUILD)/$(1)/$(2).odb FORCE
	$$(call run_layout,$(1),shift_check_$(2),$(BUILD)/$(1)/$(2).odb,flow/check_mode.tcl,FLOW_SDC=$(call level_sdc,$(1),shift) FLOW_MODE=shift FLOW_CHECK_STAGE=$(2))

$(1)-$(2)-shift-check: $(BUILD)/$(1)/reports/$(2)/constraints_shift.rpt

endef
shift_check = $(call shift_check_text,$(1),$(2))

# Variable of a level that names a stage's further inputs
stage_inputs_place  := PLACE

stage_before_place  := floorplan
stage_before_cts    := place
stage_before_route  := cts
stage_before_finish := route
later_stage = $(call later_stage_text,$(1),$(2),$(stage_before_$(2)))

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Stage names alone work on LEVEL
$(STAGES): %: $(LEVEL)-%

# ============================================================================
# Pictures
# ============================================================================

PICTURE_STAGES     := place route finish
PICTURE_RESOLUTION := 0.05

pictures:
	@mkdir -p $(BUILD)/$(LEVEL)/pictures
	@for stage in $(PICTURE_STAGES); do \
	  if [ -f $(BUILD)/$(LEVEL)/$$stage.def ]; then \
	    echo "$(LEVEL) picture of $$stage"; \
	    PICTURE_DEF=$(BUILD)/$(LEVEL)/$$stage.def \
	    PICTURE_LEF='$(TECH_LEF) $(CELL_LEF) $($(LEVEL)_MACRO_LEF)' \
	    PICTURE_PNG=$(BUILD)/$(LEVEL)/pictures/$$stage.png \
	    PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	    $(PICTURE_COMMAND) flow/picture.tcl > $(BUILD)/$(LEVEL)/logs/picture_$$stage.log 2>&1 \
	      || { tail -n 20 $(BUILD)/$(LEVEL)/logs/picture_$$stage.log; exit 1; }; \
	  fi; \
	done

# ============================================================================
# Equivalence
# ============================================================================

# Targets
#   make LEVEL-equiv [STAGE=NAME] proves the netlist of the level's last
#                                 stage (finish by default) equal to its RTL,
#                                 and fails on any other result
#   make LEVEL-equiv-netlist      writes that netlist alone
#
# The netlist is written from build/LEVEL/STAGE.odb. The floorplan's scan
# flip-flops have open scan inputs until placement stitches them, so only
# place and later stages can be proved. The RTL is the file list of the
# level's design description. Scan outputs are left out on both sides, the
# netlist bridges the scan chains' lockup latches, and the scan enable is
# held low. Hardened blocks and SRAM macros are compared
# at their pins. Another netlist (a database, DEF or Verilog file) is
# proved with LEVEL_EQUIV_INPUT=FILE, and in another folder with
# LEVEL_EQUIV_WORK=DIR.

PYTHON                ?= /usr/bin/python3

include tools/equiv.mk

.PHONY: $(addsuffix -equiv,$(LEVELS)) $(addsuffix -equiv-netlist,$(LEVELS))

# Design descriptions, which list the RTL of each level
mqb_engine_DESIGN      := designs/mqb_engine.json
mqb_DESIGN             := design.json

# Clocks
mqb_engine_CLOCKS      := core_clk
mqb_CLOCKS             := core_clk fabric_clk

# Netlist to prove and the folder of the proof
EQUIV_STAGE            := $(if $(STAGE),$(STAGE),finish)
mqb_engine_EQUIV_INPUT ?= $(BUILD)/mqb_engine/$(EQUIV_STAGE).odb
mqb_EQUIV_INPUT        ?= $(BUILD)/mqb/$(EQUIV_STAGE).odb
mqb_engine_EQUIV_WORK  ?= $(BUILD)/mqb_engine/equiv
mqb_EQUIV_WORK         ?= $(BUILD)/mqb/equiv

# Test ports, and the chains' lockup latches, which the netlist bridges
EQUIV_HELD_LOW         := scan_en
EQUIV_LEFT_OUT         := scan_out
EQUIV_BRIDGED          := scan_lockup_*

# Cells without logic, left out of the netlist
PHYSICAL_CELLS         := TAPCELL* FILLER* DECAP*

# RTL files of a level's design description, with patterns expanded
design_files = $(or $($(1)_FILES),$(call design_listed,$(1)))
design_listed = $(shell $(PYTHON) -c 'import glob, json, sys; print(" ".join(name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern))))' $($(1)_DESIGN))

# Liberty of the kit's cells and SRAM macros at the slow corner. The views
# of hardened blocks stay out, since those blocks are boxes.
equiv_liberty = $(call kit_liberty,SS) $(filter $(KIT_LIB)/%,$($(1)_MACRO_SS))

# $(1) level, $(2) its work folder
define equiv_rules

# Netlist from the database, written by the router. Its checksums hold
# the input's content and name, so another input or a rebuilt database
# writes it anew.
$(2)/netlist.hash: $($(1)_EQUIV_INPUT) flow/netlist.tcl FORCE
	$$(call write_hash,$($(1)_EQUIV_INPUT) flow/netlist.tcl,$($(1)_EQUIV_INPUT) $(EQUIV_LEFT_OUT) $(EQUIV_BRIDGED) $(PHYSICAL_CELLS) $(TECH_LEF) $(CELL_LEF) $($(1)_MACRO_LEF))

$(2)/inputs/netlist.v: $(2)/netlist.hash
	@mkdir -p $(2)/inputs $(2)/logs
	@echo "$(1) equivalence netlist from $($(1)_EQUIV_INPUT)"
	@FLOW_INPUT=$($(1)_EQUIV_INPUT) \
	FLOW_TOP=$($(1)_TOP) \
	FLOW_TECH_LEF='$(TECH_LEF)' \
	FLOW_CELL_LEF='$(CELL_LEF) $($(1)_MACRO_LEF)' \
	FLOW_REMOVE_PORTS='$(EQUIV_LEFT_OUT)' \
	FLOW_BRIDGE_LATCHES='$(EQUIV_BRIDGED)' \
	FLOW_PHYSICAL_CELLS='$(PHYSICAL_CELLS)' \
	FLOW_NETLIST=$$@ \
	$(PNR_COMMAND) flow/netlist.tcl > $(2)/logs/netlist.log 2>&1 \
	  || { tail -n 20 $(2)/logs/netlist.log; rm -f $$@; exit 1; }

$(1)-equiv-netlist: $(2)/inputs/netlist.v

$(call equiv_tool_rules,$(1),$(2))
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level),$($(level)_EQUIV_WORK))))

# ============================================================================
# Register port repair, a metal-only change on release 1.3
# ============================================================================

# Targets
#   make eco-sources             the repaired design's RTL and benches in
#                                build/eco: release 1.3's with
#                                eco/mqb_rtl.patch and eco/mqb_bench.patch,
#                                its design description and its faults
#   make mqb_eco                 the repair on release 1.3's finished top
#                                (eco/mqb.tcl), with its views, GDS and
#                                shift check, in build/mqb_eco
#   make mqb_eco-synth           the repaired RTL synthesized, which
#                                sign-off compares the repaired layout with
#   make mqb_eco-equiv           the repaired layout proved equal to the
#                                repaired RTL
#
# The repair keeps every cell of release 1.3 in its place and connects, in
# metal alone, the spares that eco/mqb_spares_used.txt lists. Release 1.3's
# RTL and scripts stay as they are, so the repair starts from the database
# that make rebuilds from them. The faults of tests/faults are planted in
# the repaired copy, each from its version in eco/faults where one stands.

.PHONY: eco-sources mqb_eco mqb_eco-finish mqb_eco-synth mqb_eco-views mqb_eco-gds mqb_eco-frozen-start mqb_eco-script mqb_eco-equiv mqb_eco-equiv-netlist clean-mqb_eco

ECO             := $(BUILD)/eco
ECO_PATCHES     := eco/mqb_rtl.patch eco/mqb_bench.patch
ECO_COPIED      := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) design.json
ECO_FAULTS      := $(sort $(wildcard tests/faults/*.patch eco/faults/*.patch))

$(ECO)/sources.hash: $(ECO_COPIED) $(ECO_PATCHES) $(ECO_FAULTS) FORCE
	$(call write_hash,$(ECO_COPIED) $(ECO_PATCHES) $(ECO_FAULTS),$(ECO))

$(ECO)/design.json: $(ECO)/sources.hash
	@echo "repaired sources in $(ECO)"
	@rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/faults
	@mkdir -p $(ECO)/faults
	@cp -r rtl tb $(ECO)/
	@cp design.json $(ECO)/design.json.new
	@mv $(ECO)/design.json.new $(ECO)/design.json
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO) -p1 -s --no-backup-if-mismatch < $$patch || { rm -f $@; exit 1; }; \
	done
	@sed -i -e 's|"rtl/|"$(ECO)/rtl/|' -e 's|"tb/|"$(ECO)/tb/|' $@
	@for name in $(sort $(notdir $(ECO_FAULTS))); do \
	  fault=tests/faults/$$name; \
	  if [ -f eco/faults/$$name ]; then fault=eco/faults/$$name; fi; \
	  sed -E '/^(---|\+\+\+|diff) /s#([ab])/(rtl|tb)/#\1/$(ECO)/\2/#g' $$fault > $(ECO)/faults/$$name; \
	done

$(patsubst rtl/%,$(ECO)/rtl/%,$(mqb_RTL)): $(ECO)/design.json ;

eco-sources: $(ECO)/design.json

# The repaired top, a level that takes the top's settings, constraints,
# views and macros, and its RTL from the repaired copy
mqb_eco_BASE          := mqb
mqb_eco_TOP           := mqb
mqb_eco_RTL           := $(patsubst rtl/%,$(ECO)/rtl/%,$(mqb_RTL))
mqb_eco_MACRO_LEF     := $(mqb_MACRO_LEF)
mqb_eco_MACRO_SS      := $(mqb_MACRO_SS)
mqb_eco_MACRO_FF      := $(mqb_MACRO_FF)
mqb_eco_MACRO_TT      := $(mqb_MACRO_TT)
mqb_eco_MACRO_GDS     := $(mqb_MACRO_GDS)
mqb_eco_BLACKBOX      := $(mqb_BLACKBOX)
mqb_eco_NEEDS         := $(mqb_NEEDS)

# The repair on release 1.3's finished database
ECO_INPUTS      := $(BUILD)/mqb/finish.odb eco/mqb.tcl eco/mqb_spares_used.txt $(call level_config,mqb) $(call level_sdc,mqb,func) $(LAYOUT_FILES) $(TOOL_FILES)

$(BUILD)/mqb_eco/finish.hash: $(ECO_INPUTS) FORCE
	$(call write_hash,$(ECO_INPUTS) $(call level_views,mqb_eco),$(call stage_env,mqb_eco,finish,))

$(BUILD)/mqb_eco/finish.odb: $(BUILD)/mqb_eco/finish.hash
	$(call run_layout,mqb_eco,finish,$(BUILD)/mqb/finish.odb,eco/mqb.tcl,ECO_SPARES_USED=eco/mqb_spares_used.txt)

mqb_eco-finish: $(BUILD)/mqb_eco/finish.odb

$(eval $(call synth_rules,mqb_eco))
$(eval $(call result_rules,mqb_eco))

# Equivalence of the repaired layout with the repaired RTL
mqb_eco_DESIGN        := $(ECO)/design.json
mqb_eco_FILES         := $(patsubst rtl/%,$(ECO)/rtl/%,$(call design_files,mqb))
mqb_eco_CLOCKS        := $(mqb_CLOCKS)
mqb_eco_EQUIV_INPUT   ?= $(BUILD)/mqb_eco/$(EQUIV_STAGE).odb
mqb_eco_EQUIV_WORK    ?= $(BUILD)/mqb_eco/equiv

$(eval $(call equiv_rules,mqb_eco,$(mqb_eco_EQUIV_WORK)))

# ============================================================================
# Checks
# ============================================================================

# Targets
#   make LEVEL-floorplan-check   placed design against the floorplan and scan
#                                targets (the top's also needs the engine's)
#   make ci                      the checks of every landing (scripts/ci.sh)
#   make formal-mutants          unbounded proofs that the engine's surviving
#                                mutants 0 and 100 are equivalent at its
#                                ports, with mutant 17 as the failing control
#                                (tests/formal, results in build/formal)
#   make quot-bench              back-pressure bench of the quotient buffer on
#                                four seeds (results in build/quot_bench)

.PHONY: ci formal-mutants quot-bench $(addsuffix -floorplan-check,$(LEVELS))

FLOORPLAN_LEF := $(TECH_LEF) $(CELL_LEF) $(foreach m,$(MACRO_NAMES),$(PLATFORM)/lef/$(m).lef) $(ENGINE_VIEWS)/mqb_engine.lef

mqb_engine-floorplan-check: $(BUILD)/mqb_engine/place.odb
	$(PYTHON) scripts/check_floorplan.py --level mqb_engine --def $(BUILD)/mqb_engine/place.def \
	  --lef $(FLOORPLAN_LEF) --config flow/mqb_engine/config.tcl

mqb-floorplan-check: $(BUILD)/mqb/place.odb $(BUILD)/mqb_engine/place.odb
	$(PYTHON) scripts/check_floorplan.py --level mqb --def $(BUILD)/mqb/place.def \
	  --start-def $(BUILD)/mqb/floorplan.def --engine-start-def $(BUILD)/mqb_engine/floorplan.def \
	  --engine-def $(BUILD)/mqb_engine/place.def --lef $(FLOORPLAN_LEF) --config flow/mqb/config.tcl

ci:
	bash scripts/ci.sh

formal-mutants:
	FORMAL_OUT=$(BUILD)/formal bash tests/formal/run.sh

quot-bench:
	bash scripts/quot_bench.sh --work $(BUILD)/quot_bench

# ============================================================================
# Final netlists and hand-off views
# ============================================================================

# Targets
#   make LEVEL-netlist           the level's final netlist, scan ports kept
#   make handoff                 the top's views for chip integration in
#                                build/handoff: GDS, LEF, Liberty, netlists,
#                                SPEF of each corner, SDC and timing reports
#                                of each mode and corner, the loop report,
#                                notes and a manifest
#   make fourstate-netlist       the four-state reset run on both final netlists
#   make signoff                 every level rebuilt, signed off and checked
#   make release                 make signoff with the sign-off command's
#                                release bars, its figures compared with
#                                runs/signoff.csv
#
# The product's top is the repaired one, whose layout and RTL the
# hand-off, the four-state netlist run and flat timing take.
RESULT_TOP     := mqb_eco
RESULT_RTL     := $(ECO)/rtl

# The hand-off is written afresh each time, and make fails when any file
# of it cannot be written. Its timing is the flat timing below, run on the
# hand-off's own netlists, SPEF and flattened SDC, so a timing failure
# shows in its reports and summary and does not stop the hand-off.

.PHONY: handoff fourstate-netlist signoff release $(addsuffix -netlist,$(LEVELS))

define final_netlist_rules
$(BUILD)/$(1)/final.v: $(BUILD)/$(1)/finish.odb flow/netlist.tcl
	@echo "$(1) final netlist"
	@FLOW_INPUT=$(BUILD)/$(1)/finish.odb \
	FLOW_TOP=$($(1)_TOP) \
	FLOW_TECH_LEF='$(TECH_LEF)' \
	FLOW_CELL_LEF='$(CELL_LEF) $($(1)_MACRO_LEF)' \
	FLOW_REMOVE_PORTS= \
	FLOW_PHYSICAL_CELLS='$(PHYSICAL_CELLS)' \
	FLOW_NETLIST=$$@ \
	$(PNR_COMMAND) flow/netlist.tcl > $(BUILD)/$(1)/logs/final_netlist.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/final_netlist.log; rm -f $$@; exit 1; }

$(1)-netlist: $(BUILD)/$(1)/final.v
endef

$(foreach level,$(LEVELS) mqb_eco,$(eval $(call final_netlist_rules,$(level))))

HANDOFF        := $(BUILD)/handoff
HANDOFF_WORK   := $(BUILD)/handoff_timing
HANDOFF_VIEWS  := slow typical fast
HANDOFF_MODES  := func shift

# View name of each timing corner
view_SS        := slow
view_TT        := typical
view_FF        := fast

# SPEF of each corner: its name, the RC that it stands for and the model of
# the extraction rules that gives it. The kit's rules hold one model.
HANDOFF_SPEF       := slow maximum 0 typical typical 0 fast minimum 0
HANDOFF_SPEF_NOTE  := The kit's extraction rules hold one model, so the slow, typical and fast files carry the same nominal RC.

HANDOFF_SPEF_ENV   = FLOW_CORNERS=slow FLOW_SPEF_DIR=$(HANDOFF) FLOW_SPEF_CORNERS='$(HANDOFF_SPEF)' \
                     FLOW_SPEF_NOTE="$(HANDOFF_SPEF_NOTE)"

# Flat timing of the hand-off's own files
HANDOFF_TIMING  = FLAT_DIR=$(HANDOFF_WORK) \
                  FLAT_MODES='$(HANDOFF_MODES)' \
                  FLAT_TOP_NETLIST=$(HANDOFF)/mqb.v \
                  FLAT_ENGINE_NETLIST=$(HANDOFF)/mqb_engine.v \
                  FLAT_TOP_SOURCE=$(BUILD)/$(RESULT_TOP)/finish.odb \
                  FLAT_ENGINE_SOURCE=$(BUILD)/mqb_engine/finish.odb \
                  $(foreach corner,$(FLAT_CORNERS),FLAT_TOP_SPEF_$(corner)=$(HANDOFF)/mqb_$(view_$(corner)).spef \
                    FLAT_ENGINE_SPEF_$(corner)=$(HANDOFF)/mqb_engine_$(view_$(corner)).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLAT_CORNERS), \
                    FLAT_SDC_OUT_$(mode)_$(corner)=$(HANDOFF)/mqb_$(mode)_$(view_$(corner)).sdc))

handoff: $(RESULT_TOP) mqb_engine mqb_engine-netlist $(RESULT_TOP)-netlist
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF)/timing
	@echo "hand-off in $(HANDOFF)"
	@start=$$(date +%s); \
	cp $(BUILD)/$(RESULT_TOP)/finish.gds $(HANDOFF)/mqb.gds && \
	cp $(BUILD)/$(RESULT_TOP)/views/mqb.lef $(HANDOFF)/mqb.lef && \
	cp $(BUILD)/mqb_engine/views/mqb_engine.lef $(HANDOFF)/mqb_engine.lef && \
	$(foreach view,$(HANDOFF_VIEWS),cp $(BUILD)/$(RESULT_TOP)/views/mqb_$(view).lib $(HANDOFF)/mqb_$(view).lib && ) \
	cp $(BUILD)/$(RESULT_TOP)/final.v $(HANDOFF)/mqb.v && \
	cp $(BUILD)/mqb_engine/final.v $(HANDOFF)/mqb_engine.v \
	  && echo "hand-off copies: $$(( $$(date +%s) - start )) s"

	$(call run_layout,$(RESULT_TOP),handoff_spef,$(BUILD)/$(RESULT_TOP)/finish.odb,flow/handoff_spef.tcl,$(HANDOFF_SPEF_ENV))
	$(call run_layout,mqb_engine,handoff_spef,$(BUILD)/mqb_engine/finish.odb,flow/handoff_spef.tcl,$(HANDOFF_SPEF_ENV))
	@mkdir -p $(HANDOFF_WORK)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory flat-timing $(HANDOFF_TIMING) > $(HANDOFF_WORK)/make.log 2>&1; \
	echo "hand-off timing: $$(( $$(date +%s) - start )) s, $$(tail -n 1 $(HANDOFF_WORK)/summary.txt 2>/dev/null || echo 'no summary')"
	@cp $(HANDOFF_WORK)/summary.txt $(HANDOFF)/timing/summary.txt
	@cp $(HANDOFF_WORK)/loop_report.txt $(HANDOFF)/loop_report.txt
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  cp $(HANDOFF_WORK)/$(mode)/$(corner)/timing.rpt $(HANDOFF)/timing/mqb_$(mode)_$(view_$(corner)).rpt &&)) true
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --top mqb --engine mqb_engine \
	  --corners $(HANDOFF_VIEWS) --modes $(HANDOFF_MODES) --layout $(BUILD)/$(RESULT_TOP)/finish.odb

fourstate-netlist: $(RESULT_TOP)-netlist mqb_engine-netlist
	$(PYTHON) tools/fourstate.py --rtl $(RESULT_RTL) --netlist $(BUILD)/$(RESULT_TOP)/final.v --netlist $(BUILD)/mqb_engine/final.v \
	  --work $(BUILD)/fourstate_netlist

signoff:
	bash scripts/signoff.sh

release:
	SIGNOFF_FLAGS=--release bash scripts/signoff.sh

# ============================================================================
# Flat timing
# ============================================================================

# Targets
#   make flat-timing             the top timed flat with every engine copy,
#                                from each level's final netlist and SPEF, in
#                                each mode at each corner, with the reports,
#                                summary.txt, the clock arrival at each
#                                group of sinks and the worst loop path of
#                                each engine copy (loop_report.txt) in
#                                build/flat_timing
#
# The netlists are written from the levels' final DEF files with the scan
# ports kept, since OpenROAD cannot read the router's databases, and no
# stage is rebuilt. An earlier top is timed as a draft with, for example,
# FLAT_TOP_STAGE=place FLAT_TOP_SPEF=none. FLAT_CORE_PERIOD=PS replaces the
# core clock's period for a what-if run, and FLAT_SDC_DIR=DIR takes the
# modes' SDC files from another folder. FLAT_TOP_NETLIST and
# FLAT_ENGINE_NETLIST time given netlists instead, FLAT_TOP_SPEF_CORNER and
# FLAT_ENGINE_SPEF_CORNER give a corner its own SPEF, and
# FLAT_SDC_OUT_MODE_CORNER=FILE writes the mode's SDC flattened for that
# corner (scripts/handoff_sdc.tcl) and times that file. FLAT_SRAM_MASTERS
# gives the masters (or patterns) whose clock pins form the SRAM group of
# the clock arrival table, where each must match.

.PHONY: flat-timing

FLAT_DIR             ?= $(BUILD)/flat_timing
FLAT_TOP_STAGE       ?= finish
FLAT_TOP_DEF         ?= $(BUILD)/$(if $(filter finish,$(FLAT_TOP_STAGE)),$(RESULT_TOP),mqb)/$(FLAT_TOP_STAGE).def
FLAT_TOP_SPEF        ?= $(BUILD)/$(RESULT_TOP)/finish.spef
FLAT_ENGINE_DEF      ?= $(BUILD)/mqb_engine/finish.def
FLAT_ENGINE_SPEF     ?= $(BUILD)/mqb_engine/finish.spef
FLAT_MODES           ?= func shift
FLAT_CORNERS         ?= SS TT FF
FLAT_CORE_PERIOD     ?=
FLAT_TOP_NETLIST     ?=
FLAT_ENGINE_NETLIST  ?=
FLAT_TOP_SOURCE      ?= $(FLAT_TOP_DEF)
FLAT_ENGINE_SOURCE   ?= $(FLAT_ENGINE_DEF)
FLAT_SESSION_TIMEOUT := 3600
FLAT_ENGINE_CONFIG   := flow/mqb_engine/config.tcl
FLAT_SDC_DIR         ?= constraints
FLAT_SDC_HELPER      := /opt/signoff/sdc.tcl
FLAT_SRAM_MASTERS    ?= $(MACRO_NAMES)

# The port budgets count from the mean clock arrival at the top's own
# registers, as sign-off counts them with the engines as views. Timed flat,
# the committed SDC would take the engines' registers into that mean too
# (hold -6.0 ps at SS on a scan input of layout T14, where sign-off passes),
# so each mode is timed from its SDC flattened at each corner with the
# top's own mean.
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval FLAT_SDC_OUT_$(mode)_$(corner) ?= $$(FLAT_DIR)/sdc/mqb_$(mode)_$(view_$(corner)).sdc)))
FLAT_MACRO_LIBERTY   := $(foreach m,$(MACRO_NAMES),$(KIT_LIB)/$(m).lib)
FLAT_NETLIST_COMMAND  = openroad -no_init -no_splash -threads 1 -exit
FLAT_STA_COMMAND      = sta -no_init -no_splash -exit

# Netlist of $(1) from the DEF $(2). A netlist that cannot be written is
# left missing, and the script reports it.
define flat_netlist
	@FLOW_INPUT=$(2) \
	FLOW_TOP=$($(1)_TOP) \
	FLOW_TECH_LEF='$(TECH_LEF)' \
	FLOW_CELL_LEF='$(CELL_LEF) $($(1)_MACRO_LEF)' \
	FLOW_REMOVE_PORTS= \
	FLOW_PHYSICAL_CELLS='$(PHYSICAL_CELLS)' \
	FLOW_NETLIST=$(FLAT_DIR)/netlist/$(1).v \
	$(FLAT_NETLIST_COMMAND) flow/netlist.tcl > $(FLAT_DIR)/netlist/$(1).log 2>&1 \
	  || { echo "no netlist of $(1) from $(2) (log $(FLAT_DIR)/netlist/$(1).log)"; rm -f $(FLAT_DIR)/netlist/$(1).v; }
endef

flat-timing:
	@rm -rf $(FLAT_DIR)/netlist $(FLAT_DIR)/summary.txt $(FLAT_DIR)/loop_report.txt
	@mkdir -p $(FLAT_DIR)/netlist $(FLAT_DIR)/sdc
	$(if $(FLAT_ENGINE_NETLIST),,$(call flat_netlist,mqb_engine,$(FLAT_ENGINE_DEF)))
	$(if $(FLAT_TOP_NETLIST),,$(call flat_netlist,mqb,$(FLAT_TOP_DEF)))
	@FLAT_TIMING_DIR=$(FLAT_DIR) \
	FLAT_TIMING_TOP_STAGE=$(FLAT_TOP_STAGE) \
	FLAT_TIMING_TOP_SOURCE=$(FLAT_TOP_SOURCE) \
	FLAT_TIMING_ENGINE_SOURCE=$(FLAT_ENGINE_SOURCE) \
	FLAT_TIMING_TOP_NETLIST=$(or $(FLAT_TOP_NETLIST),$(FLAT_DIR)/netlist/mqb.v) \
	FLAT_TIMING_ENGINE_NETLIST=$(or $(FLAT_ENGINE_NETLIST),$(FLAT_DIR)/netlist/mqb_engine.v) \
	FLAT_TIMING_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_TIMING_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	$(foreach corner,$(FLAT_CORNERS),FLAT_TIMING_TOP_SPEF_$(corner)=$(FLAT_TOP_SPEF_$(corner)) \
	  FLAT_TIMING_ENGINE_SPEF_$(corner)=$(FLAT_ENGINE_SPEF_$(corner))) \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),FLAT_TIMING_SDC_OUT_$(mode)_$(corner)=$(FLAT_SDC_OUT_$(mode)_$(corner)))) \
	FLAT_TIMING_PACKAGE=rtl/mqb_pkg.sv \
	FLAT_TIMING_ENGINE_CONFIG=$(FLAT_ENGINE_CONFIG) \
	FLAT_TIMING_SRAM_MASTERS='$(FLAT_SRAM_MASTERS)' \
	FLAT_TIMING_SDC_DIR=$(FLAT_SDC_DIR) \
	FLAT_TIMING_SDC_HELPER=$(FLAT_SDC_HELPER) \
	FLAT_TIMING_MODES='$(FLAT_MODES)' \
	FLAT_TIMING_CORNERS='$(FLAT_CORNERS)' \
	$(foreach corner,$(FLAT_CORNERS),FLAT_TIMING_LIBERTY_$(corner)='$(strip $(call kit_liberty,$(corner)) $(FLAT_MACRO_LIBERTY))') \
	FLAT_TIMING_CLOCK_TREE=$(if $(filter cts route finish,$(FLAT_TOP_STAGE)),1,0) \
	FLAT_TIMING_CORE_PERIOD=$(FLAT_CORE_PERIOD) \
	FLAT_TIMING_JOBS=$(FLOW_THREADS) \
	FLAT_TIMING_SESSION_TIMEOUT=$(FLAT_SESSION_TIMEOUT) \
	$(FLAT_STA_COMMAND) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_timing.log 2>&1; \
	status=$$?; \
	if [ -f $(FLAT_DIR)/summary.txt ]; then cat $(FLAT_DIR)/summary.txt; else tail -n 20 $(FLAT_DIR)/flat_timing.log; fi; \
	exit $$status
