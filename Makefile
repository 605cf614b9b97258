# Pyrope-PREC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/dont_use.mk

RUN ?= flow

# Speed grade: GRADE=1125 builds the 1.125 GHz layout of the same RTL and floorplan in build/$(RUN)/1125,
# with the settings of flow/grade_1125.mk. Without GRADE the product is built.
GRADE ?=
GRADE_CONFIG := $(if $(GRADE),flow/grade_$(GRADE).mk)
ifneq ($(GRADE),)
include $(GRADE_CONFIG)
endif

# Rectangular derivative: OUTLINE=rect builds the same RTL on the rectangle of flow/outline_rect.mk in
# build/$(RUN)/rect, beside the product's layout
OUTLINE ?=
OUTLINE_CONFIG := $(if $(OUTLINE),flow/outline_$(OUTLINE).mk)
ifneq ($(and $(GRADE),$(OUTLINE)),)
$(error GRADE and OUTLINE select different layouts and cannot be given together)
endif

# Folder and name suffixes of the layout that GRADE or OUTLINE selects
LAYOUT_PATH := $(if $(GRADE),/$(GRADE))$(if $(OUTLINE),/$(OUTLINE))
LAYOUT_SUFFIX := $(if $(GRADE),_$(GRADE))$(if $(OUTLINE),_$(OUTLINE))
WORK := build/$(RUN)$(LAYOUT_PATH)
STAMPS := $(WORK)/stamps
RESULTS := $(WORK)/results/asap7/pyrope_prec/base
LOGS := $(WORK)/logs/asap7/pyrope_prec/base
REPORTS := $(WORK)/reports/asap7/pyrope_prec/base

RTL_FILES := rtl/prec_pkg.sv $(filter-out rtl/prec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
FLOW_CONFIG := flow/config.mk
FLOW_SETTINGS := $(FLOW_CONFIG) $(GRADE_CONFIG) $(OUTLINE_CONFIG)
FLOOR_SCRIPTS := flow/dont_use.mk flow/pins.tcl flow/macros.tcl flow/array_regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl flow/floorplan_post.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/place_pre.tcl flow/place_post.tcl flow/port_buffers.tcl flow/spares.tcl
CTS_SCRIPTS := flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/hold_margin.tcl flow/scan_order.tcl
ROUTE_SCRIPTS := flow/route.mk flow/vt_recover.tcl
FINAL_SCRIPTS := flow/final_pre.tcl flow/extract.tcl
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
        WORK_HOME=$(abspath $(WORK)) GRADE=$(GRADE) OUTLINE=$(OUTLINE) $(ORFS_TOOLS)

.PHONY: all synth floorplan place placed-risks cts grt route eco eco-plant eco-pass eco-metal eco-metal-change eco-metal-trial final release-views gds views signoff equivalence early check-floorplan picture picture-final closure-report closure-step closure-headroom closure-headroom-at ci-flow clean-flow FORCE

all: place equivalence check-floorplan

# Content stamps: a stage reruns only when the hash of its inputs changes, whatever the dates say
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Write stage $(1) of the flow as $(WORK)/$(2).def and $(2).v
define export_stage
	RESULTS_DIR=$(abspath $(RESULTS)) OUT_DIR=$(abspath $(WORK)) EXPORT_STAGE=$(1) EXPORT_NAME=$(2) \
	  $(PNR_SCRIPT) flow/export.tcl > $(WORK)/export_$(2).log 2>&1 || (tail -20 $(WORK)/export_$(2).log; false)
endef

# Synthesis
$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(GRADE_CONFIG),$(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(WORK)/synth/synth.v: $(STAMPS)/synth.hash
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	$(call run_synthesis,$(RTL_FILES),$(FUNC_SDC),$(WORK)/synth)

synth: $(WORK)/synth/synth.v

# Floorplan: outline, pins, scan flops, macros, taps and power grid
$(STAMPS)/floorplan.hash: $(WORK)/synth/synth.v FORCE
	$(call stamp,$(WORK)/synth/synth.v $(FUNC_SDC) $(FLOW_SETTINGS) $(FLOOR_SCRIPTS),$(ORFS_TOOLS))

$(WORK)/floorplan.done: $(STAMPS)/floorplan.hash
	@mkdir -p $(RESULTS)
	cp $(WORK)/synth/synth.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	touch $@

floorplan: $(WORK)/floorplan.done

# Placement: first global placement, scan stitching, global and detailed placement
$(STAMPS)/place.hash: $(WORK)/floorplan.done FORCE
	$(call stamp,$(STAMPS)/floorplan.hash $(FLOW_SETTINGS) $(PLACE_SCRIPTS) flow/export.tcl flow/check_placed.tcl,$(ORFS_TOOLS))

$(WORK)/placed.def: $(STAMPS)/place.hash
	$(FLOW) do-place
	$(call export_stage,3_place,placed)
	RESULTS_DIR=$(abspath $(RESULTS)) OUT_DIR=$(abspath $(WORK)) \
	  LIBS="$(SYNTH_LIBS)" SDC=$(abspath $(FUNC_SDC)) $(PNR_SCRIPT) flow/check_placed.tcl > $(WORK)/check_placed.log 2>&1 || (tail -30 $(WORK)/check_placed.log; false)
	! grep -E "$(CONSTRAINT_MESSAGES)|not found" $(WORK)/check_placed.log
	grep "^placed:" $(WORK)/check_placed.log

place: $(WORK)/placed.def

# Clock tree, with the SRAM clocks on the register tree, then setup and hold repair at both corners
$(STAMPS)/cts.hash: $(WORK)/placed.def FORCE
	$(call stamp,$(STAMPS)/place.hash $(CTS_SCRIPTS),$(ORFS_TOOLS))

$(WORK)/cts.def: $(STAMPS)/cts.hash
	$(FLOW) do-cts
	$(call export_stage,4_cts,cts)

cts: $(WORK)/cts.def

# Global routing with repair at both corners and antenna repair
$(STAMPS)/grt.hash: $(WORK)/cts.def FORCE
	$(call stamp,$(STAMPS)/cts.hash $(ROUTE_SCRIPTS),$(ORFS_TOOLS))

$(WORK)/grt.def: $(STAMPS)/grt.hash
	$(FLOW) do-5_1_grt
	$(call export_stage,5_1_grt,grt)

grt: $(WORK)/grt.def

# Detailed routing, antenna repair and filler cells
$(WORK)/routed.def: $(WORK)/grt.def
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route.sdc
	$(call export_stage,5_3_fillcell,routed)

route: $(WORK)/routed.def

# ECO on the routed design: each mode timed on extracted parasitics at both corners, what fails repaired and routed again
ECO_SCRIPTS := flow/eco.tcl flow/hold_margin.tcl flow/dont_use.mk flow/extract.tcl
ECO_DIR := $(WORK)/eco
ECO_HOLD_MARGIN := $(lastword $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/cts.mk $(GRADE_CONFIG)))
ECO_INPUT ?= $(RESULTS)/5_3_fillcell.odb
ECO_ENV = ECO_DONT_USE="$(DONT_USE)" ECO_SLOW_LIBS="$(SYNTH_LIBS)" ECO_FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
          ECO_REPORTS=$(abspath $(ECO_DIR)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
          RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
          ECO_EXTRACT="$(EXTRACT_ENV) $(OPENROAD_SCRIPT) -threads 1 $(abspath flow/extract.tcl)"

# Run the ECO pass of mode $(1) from database $(2) into $(3), with repair $(4) (1) or timing alone (0)
define eco_pass
	@echo "eco: $(1) pass on $(notdir $(2))"
	@$(ECO_ENV) ECO_MODE=$(1) ECO_SDC=$(abspath constraints/$(1).sdc) ECO_INPUT=$(abspath $(2)) ECO_OUTPUT=$(abspath $(3)) \
	  ECO_REPAIR=$(4) $(PNR_SCRIPT) -threads $(TOOL_THREADS) flow/eco.tcl > $(ECO_DIR)/$(1)_$(4).log 2>&1; \
	  status=$$?; grep "^eco " $(ECO_DIR)/$(1)_$(4).log; \
	  [ $$status = 0 ] || { tail -5 $(ECO_DIR)/$(1)_$(4).log; false; }
endef

$(STAMPS)/eco.hash: $(WORK)/routed.def FORCE
	$(call stamp,$(STAMPS)/grt.hash $(WORK)/routed.def $(ECO_SCRIPTS) constraints/func.sdc constraints/shift.sdc,$(ORFS_TOOLS) $(ECO_HOLD_MARGIN))

$(ECO_DIR)/done: $(STAMPS)/eco.hash
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	$(call eco_pass,func,$(ECO_INPUT),$(ECO_DIR)/func.odb,1)
	$(call eco_pass,shift,$(ECO_DIR)/func.odb,$(ECO_DIR)/shift.odb,1)
	@grep -q "^eco shift: nothing fails" $(ECO_DIR)/shift_1.log || \
	  $(MAKE) --no-print-directory eco-pass ECO_DIR=$(ECO_DIR) ECO_MODE_PASS=func ECO_PASS_REPAIR=0 \
	    ECO_PASS_INPUT=$(ECO_DIR)/shift.odb ECO_PASS_OUTPUT=$(ECO_DIR)/check.odb
	cp $(ECO_DIR)/shift.odb $(RESULTS)/5_route.odb
	touch $@

eco: $(ECO_DIR)/done

# ECO trial on a bad input: the worst path of a routed design planted slow and fixed, so that the ECO must fail
# The routed design after the ECO stage, so that the planted path is the only violation
PLANT_FROM ?= build/flow/results/asap7/pyrope_prec/base/5_route.odb
PLANT_DIR = build/eco_plant

eco-plant:
	rm -rf $(PLANT_DIR) && mkdir -p $(PLANT_DIR)/eco
	$(ECO_ENV) PLANT_INPUT=$(abspath $(PLANT_FROM)) PLANT_SDC=$(abspath constraints/func.sdc) PLANT_OUTPUT=$(abspath $(PLANT_DIR)/planted.odb) \
	  $(PNR_SCRIPT) -threads $(TOOL_THREADS) tests/eco/plant_slow_path.tcl > $(PLANT_DIR)/plant.log 2>&1 || (tail -20 $(PLANT_DIR)/plant.log; false)
	grep "^plant:" $(PLANT_DIR)/plant.log
	if $(MAKE) --no-print-directory eco-pass ECO_DIR=$(PLANT_DIR)/eco ECO_MODE_PASS=func \
	     ECO_PASS_INPUT=$(PLANT_DIR)/planted.odb ECO_PASS_OUTPUT=$(PLANT_DIR)/eco/func.odb; then \
	  echo "eco-plant: FAIL the ECO passed a planted violation"; false; \
	else echo "eco-plant: pass, the ECO stopped on the planted violation"; fi

# One ECO pass, for the stage above and for trials
ECO_PASS_REPAIR ?= 1

eco-pass:
	$(call eco_pass,$(ECO_MODE_PASS),$(ECO_PASS_INPUT),$(ECO_PASS_OUTPUT),$(ECO_PASS_REPAIR))

# Extract routed DEF $(1) into SPEF $(2) with the platform's rules and via resistances, as sign-off does
# The layout tool's own extraction read 10% more wire capacitance than sign-off's on the same DEF (run j01_extraction),
# so the hand-off SPEF and the ECO stage take this one. The date line is cleared, so that a rebuild gives the same file.
EXTRACT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EXTRACT_UNITS_LIB=$(KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

define extract_layout
	$(EXTRACT_ENV) EXTRACT_DEF=$(abspath $(1)) EXTRACT_SPEF=$(abspath $(2)) \
	  $(OPENROAD_SCRIPT) -threads 1 flow/extract.tcl > $(2).log 2>&1 || (tail -20 $(2).log; false)
	sed -i 's/^\*DATE .*/*DATE ""/' $(2)
	@grep "^extract: " $(2).log
endef

# Python with the klayout module, for the GDS and the pictures
PYTHON_EXE ?= python3

# Metal-only ECO on the final database of a release: spare gates rewired by a patch file, only the touched nets
# routed again, and a new final database, DEF, netlist and GDS in a folder of its own
METAL_RELEASE ?= $(WORK)
METAL_DIR ?= $(WORK)/eco_metal
METAL_ECO ?= $(METAL_DIR)/metal.eco
METAL_THREADS ?= 4
METAL_RESULTS = $(METAL_DIR)/results/asap7/pyrope_prec/eco_metal
METAL_LAYERS = METAL_SIGNAL_LAYERS=$(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' $(FLOW_CONFIG))-$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(FLOW_CONFIG)) \
               METAL_CLOCK_LAYERS=$(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER *?= //p' $(FLOW_HOME)/platforms/asap7/config.mk)-$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(FLOW_CONFIG))
METAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
             WORK_HOME=$(abspath $(METAL_DIR)) FLOW_VARIANT=eco_metal $(ORFS_TOOLS)

eco-metal:
	@echo "eco-metal: $(METAL_ECO) on $(METAL_RELEASE)"
	rm -rf $(METAL_DIR)/results $(METAL_DIR)/objects $(METAL_DIR)/logs $(METAL_DIR)/final
	mkdir -p $(METAL_RESULTS) $(METAL_DIR)/final $(subst /results/,/logs/,$(METAL_RESULTS)) $(subst /results/,/reports/,$(METAL_RESULTS))
	$(METAL_LAYERS) METAL_INPUT=$(abspath $(METAL_RELEASE)/results/asap7/pyrope_prec/base/6_final.odb) \
	  METAL_ECO=$(abspath $(METAL_ECO)) METAL_RESULTS=$(abspath $(METAL_RESULTS)) \
	  $(PNR_SCRIPT) -threads $(METAL_THREADS) flow/eco_metal.tcl > $(METAL_DIR)/eco_metal.log 2>&1; \
	  status=$$?; grep "^eco-metal" $(METAL_DIR)/eco_metal.log; \
	  [ $$status = 0 ] && grep -q "^eco-metal: wrote" $(METAL_DIR)/eco_metal.log || { tail -5 $(METAL_DIR)/eco_metal.log; false; }
	cp $(METAL_RELEASE)/final/pyrope_prec.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW) do-gds > $(METAL_DIR)/gds.log 2>&1 || (tail -20 $(METAL_DIR)/gds.log; false)
	for view in def v sdc; do cp $(METAL_RESULTS)/6_final.$$view $(METAL_DIR)/final/pyrope_prec.$$view; done
	$(PYTHON_EXE) scripts/gds_rewrite.py --input $(METAL_RESULTS)/6_final.gds --output $(METAL_DIR)/final/pyrope_prec.gds
	@echo "eco-metal: final database, DEF, netlist and GDS in $(METAL_DIR)"

# Functional change by metal-only ECO: the RTL patch applied to a copy and synthesized, the cone file mapped onto
# the nearest free spares, the ECO run on the release database and the patched layout proved equal to the patched RTL
METAL_RTL_PATCH ?= tests/eco/metal_trial.patch
METAL_CONE ?= tests/eco/metal_trial.cone
METAL_RTL = $(addprefix $(METAL_DIR)/,$(RTL_FILES))

eco-metal-change:
	rm -rf $(METAL_DIR) && mkdir -p $(METAL_DIR)/rtl $(METAL_DIR)/release
	date +%s > $(METAL_DIR)/started
	cp $(RTL_FILES) $(METAL_DIR)/rtl/
	patch -p1 -d $(METAL_DIR) < $(METAL_RTL_PATCH)
	cp $(METAL_RELEASE)/final/pyrope_prec.def $(METAL_DIR)/release/pyrope_prec.def
	@echo "eco-metal-change: synthesis of the patched RTL"
	$(call run_synthesis,$(METAL_RTL),$(FUNC_SDC),$(METAL_DIR)/synth)
	python3 scripts/eco_spares.py --cone $(METAL_CONE) --def $(METAL_DIR)/release/pyrope_prec.def --out $(METAL_ECO)
	$(MAKE) --no-print-directory eco-metal METAL_ECO=$(METAL_ECO) METAL_RELEASE=$(METAL_RELEASE) METAL_DIR=$(METAL_DIR)
	@echo "eco-metal-change: equivalence of the patched layout with the patched RTL"
	$(call run_equivalence,$(METAL_RTL),$(METAL_DIR)/final/pyrope_prec.v,$(METAL_DIR)/equivalence,$(METAL_DIR)/synth/stages)
	@echo "eco-metal-change: pass in $$(( $$(date +%s) - $$(cat $(METAL_DIR)/started) )) s"

# Trial of the procedure on the planted change of tests/eco/, which is never released
eco-metal-trial:
	$(MAKE) --no-print-directory eco-metal-change METAL_RTL_PATCH=tests/eco/metal_trial.patch METAL_CONE=tests/eco/metal_trial.cone

# Final database, extraction and the merged GDS, copied under the design's name for the sign-off command
$(STAMPS)/final.hash: $(ECO_DIR)/done FORCE
	$(call stamp,$(STAMPS)/eco.hash $(RESULTS)/5_route.odb $(FINAL_SCRIPTS),$(ORFS_TOOLS))

# The GDS is written again without time stamps, so that a rebuild of the same layout gives the same SHA-256.
$(WORK)/final/pyrope_prec.gds: $(STAMPS)/final.hash
	$(FLOW) do-finish
	$(FLOW) do-gds
	mkdir -p $(WORK)/final
	for view in def v sdc; do cp $(RESULTS)/6_final.$$view $(WORK)/final/pyrope_prec.$$view; done
	$(call extract_layout,$(WORK)/final/pyrope_prec.def,$(WORK)/final/pyrope_prec.spef)
	$(PYTHON_EXE) scripts/gds_rewrite.py --input $(RESULTS)/6_final.gds --output $@

final gds: $(WORK)/final/pyrope_prec.gds

# Hand-off views: GDS, LEF, netlist, SPEF, SS and FF Liberty of each mode, constraints and pin order
# The constraints views carry the port delays that sign-off resolves against the tree, as numbers for each corner.
VIEWS := $(WORK)/views
VIEW_MODES := func shift
SDC_VIEWS := $(foreach mode,$(VIEW_MODES),pyrope_prec.$(mode).slow.sdc pyrope_prec.$(mode).fast.sdc)
VIEW_LIBS_slow := $(SYNTH_LIBS)
VIEW_LIBS_fast := $(subst _SS_,_FF_,$(SYNTH_LIBS))

# Name of the Liberty model and library of mode $(1) at corner $(2), where the functional models keep their release names
view_model = pyrope_prec_$(if $(filter-out func,$(1)),$(1)_)$(2)
LIB_VIEWS := $(foreach mode,$(VIEW_MODES),$(call view_model,$(mode),slow).lib $(call view_model,$(mode),fast).lib)

$(VIEWS)/pyrope_prec.pins.csv: $(WORK)/final/pyrope_prec.gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for view in gds v spef; do cp $(WORK)/final/pyrope_prec.$$view $(VIEWS)/; done
	$(foreach mode,$(VIEW_MODES),grep -v "^set_driving_cell" constraints/$(mode).sdc > $(VIEWS)/views_$(mode).sdc;)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,VIEW_MODEL=$(call view_model,$(mode),$(corner)) \
	  VIEW_LIBS="$(VIEW_LIBS_$(corner))" VIEW_SDC=$(abspath $(VIEWS)/views_$(mode).sdc) \
	  RESULTS_DIR=$(abspath $(RESULTS)) VIEWS_DIR=$(abspath $(VIEWS)) VIEW_SPEF=$(abspath $(WORK)/final/pyrope_prec.spef) \
	  $(PNR_SCRIPT) flow/views.tcl > $(VIEWS)/$(call view_model,$(mode),$(corner)).log 2>&1 \
	  || { tail -20 $(VIEWS)/$(call view_model,$(mode),$(corner)).log; exit 1; };))
	rm $(VIEWS)/views_*.sdc
	$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,python3 scripts/liberty_shift.py \
	  --lib $(VIEWS)/$(call view_model,$(mode),$(corner)).lib --arcs $(VIEWS)/$(call view_model,$(mode),$(corner)).arcs || exit 1;))
	rm $(VIEWS)/*.arcs
	$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,python3 scripts/liberty_derate.py \
	  --lib $(VIEWS)/$(call view_model,$(mode),$(corner)).lib --sdc constraints/$(mode).sdc || exit 1;))
	$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,VIEW_CORNER=$(corner) VIEW_LIBS="$(VIEW_LIBS_$(corner))" \
	  VIEW_SDC=$(abspath constraints/$(mode).sdc) VIEW_ARRIVALS=$(abspath $(VIEWS)/$(mode)_$(corner).arrivals) \
	  RESULTS_DIR=$(abspath $(RESULTS)) VIEW_SPEF=$(abspath $(WORK)/final/pyrope_prec.spef) \
	  $(PNR_SCRIPT) flow/views_sdc.tcl > $(VIEWS)/$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(VIEWS)/$(mode)_$(corner).log; exit 1; };))
	grep -h "^views: " $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(mode)_slow.log $(VIEWS)/$(mode)_fast.log)
	$(foreach mode,$(VIEW_MODES),python3 scripts/sdc_view.py --sdc constraints/$(mode).sdc \
	  --arrivals slow=$(VIEWS)/$(mode)_slow.arrivals --arrivals fast=$(VIEWS)/$(mode)_fast.arrivals \
	  --out $(VIEWS)/pyrope_prec.$(mode) || exit 1;)
	rm $(VIEWS)/*.arrivals
	RESULTS_DIR=$(abspath $(RESULTS)) VIEWS_DIR=$(abspath $(VIEWS)) \
	  $(PNR_SCRIPT) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1 || (tail -20 $(VIEWS)/abstract.log; false)
	sed -i '/generated-by: /d' $(VIEWS)/pyrope_prec.lef $(addprefix $(VIEWS)/,$(LIB_VIEWS))
	cd $(VIEWS) && sha256sum $(HANDOFF_VIEWS) $(BUILT_VIEWS) > SHA256SUMS
	@echo "views: $$(ls $(VIEWS) | grep -v log | tr '\n' ' ')"
	@cat $(VIEWS)/SHA256SUMS

views: $(VIEWS)/pyrope_prec.pins.csv

# Copy the hand-off views of a signed-off run into views/, where the sign-off command compares them with each rebuild
HANDOFF_VIEWS = pyrope_prec.lef $(LIB_VIEWS) pyrope_prec.pins.csv $(SDC_VIEWS)
BUILT_VIEWS = pyrope_prec.v pyrope_prec.gds pyrope_prec.spef

# A grade's own views are its timing models and constraints, since its LEF and pin order are the product's.
GRADE_VIEWS = $(LIB_VIEWS) $(SDC_VIEWS)
RELEASE_VIEWS_DIR = views$(LAYOUT_PATH)
RELEASE_VIEWS = $(if $(GRADE),$(GRADE_VIEWS),$(HANDOFF_VIEWS))

release-views: $(VIEWS)/pyrope_prec.pins.csv
	mkdir -p $(RELEASE_VIEWS_DIR)
	rm -f $(RELEASE_VIEWS_DIR)/pyrope_prec.*.sdc
	cp $(addprefix $(VIEWS)/,$(RELEASE_VIEWS)) $(RELEASE_VIEWS_DIR)/
	@ls -l $(addprefix $(RELEASE_VIEWS_DIR)/,$(RELEASE_VIEWS))

# Sign-off: the routed design and its views from this checkout, the whole command run, then the project's own checks
SIGNOFF_CONFIG := signoff/pyrope_prec$(LAYOUT_SUFFIX).toml
SIGNOFF_OUT ?= build/signoff/$(RUN)$(LAYOUT_SUFFIX)
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = check-floorplan $(PROJECT_CHECKS) $(if $(GRADE),check-dropin) $(if $(OUTLINE),check-same-netlist test-check-floorplan)

signoff:
	$(MAKE) --no-print-directory final views
	signoff run $(SIGNOFF_CONFIG) -D run=$(RUN) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); \
	status=$$?; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(WORK)/final/pyrope_prec.v \
	    CHECK_LAYOUT=$(WORK)/final/pyrope_prec.def || status=1; \
	done; \
	exit $$status

# Equivalence of the placed netlist with the RTL
$(WORK)/equivalence/passed: $(WORK)/placed.def
	$(call run_equivalence,$(RTL_FILES),$(WORK)/placed.v,$(WORK)/equivalence,$(WORK)/synth/stages)
	touch $@

equivalence: $(WORK)/equivalence/passed

# Constraints and taps by the sign-off command, on the placed layout
early: $(WORK)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(WORK)/placed.def

# Floorplan and scan targets of the placed layout
check-floorplan: $(WORK)/placed.def
	python3 scripts/check_floorplan.py --def $(WORK)/placed.def --config $(FLOW_CONFIG) \
	  $(if $(OUTLINE),--config $(OUTLINE_CONFIG) --outline $(OUTLINE))

# Pictures of the placed and the routed layout, reduced to a small palette
define draw_picture
	DEF=$(abspath $(1)) IMAGE=$(abspath $(2)) $(OPENROAD_GUI_SCRIPT) flow/picture.tcl > $(3) 2>&1 || (tail -5 $(3); false)
	$(PYTHON_EXE) scripts/picture_palette.py $(2) $(2) >> $(3)
	@echo "picture: $(2)"
endef

picture: $(WORK)/placed.def
	$(call draw_picture,$(WORK)/placed.def,$(WORK)/placed.png,$(WORK)/picture.log)

picture-final: $(WORK)/final/pyrope_prec.gds
	$(call draw_picture,$(WORK)/final/pyrope_prec.def,$(WORK)/final.png,$(WORK)/picture_final.log)

# Closure record by class: setup paths at SS, also at a shorter period, hold buffers at FF, cell growth and the
# global routing overflow of a finished run
CLOSURE_WORK ?= $(WORK)
CLOSURE_DIR ?= $(WORK)/closure
CLOSURE_PERIOD ?= 894.0
CLOSURE_REPORTS = $(CLOSURE_WORK)/reports/asap7/pyrope_prec/base
CLOSURE_MACROS = fakeram_256x128 fakeram7_256x256 fakeregfile_128x64
CLOSURE_LEFS = $(foreach name,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
               $(CLOSURE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
# The flow's SPEF by default, or the sign-off command's extraction of each corner (CLOSURE_SPEF at SS, CLOSURE_HOLD_SPEF at FF)
CLOSURE_SPEF ?= $(CLOSURE_WORK)/final/pyrope_prec.spef
CLOSURE_HOLD_SPEF ?= $(CLOSURE_SPEF)
CLOSURE_LAYOUT = CLOSURE_LAYOUT=$(CLOSURE_WORK)/final/pyrope_prec.def CLOSURE_SDC=$(FUNC_SDC)

# Run closure script $(1) with libraries $(2) into report $(3), and more settings $(4)
define closure_timing
	@rm -f $(CLOSURE_DIR)/$(3).txt
	@echo "$(1): $(3)"
	@$(CLOSURE_LAYOUT) CLOSURE_LIBS="$(2)" CLOSURE_REPORT=$(CLOSURE_DIR)/$(3).txt $(4) \
	  $(CLOSURE_SCRIPT) -threads $(TOOL_THREADS) scripts/$(1).tcl > $(CLOSURE_DIR)/$(3).log 2>&1; \
	  status=$$?; grep "^closure-" $(CLOSURE_DIR)/$(3).log; \
	  [ $$status = 0 ] && grep -q "^closure-.*: wrote" $(CLOSURE_DIR)/$(3).log || { tail -5 $(CLOSURE_DIR)/$(3).log; false; }
endef

# The router writes a congestion report only for a route that ends over capacity, so the reports are taken where they exist
closure-report:
	@mkdir -p $(CLOSURE_DIR)
	@echo "closure_cells: cells"
	@python3 scripts/closure_cells.py --synth $(CLOSURE_WORK)/synth/synth.v \
	  $(foreach stage,placed cts grt routed,--stage $(stage)=$(CLOSURE_WORK)/$(stage).def) \
	  --stage final=$(CLOSURE_WORK)/final/pyrope_prec.def $(addprefix --lef ,$(CLOSURE_LEFS)) \
	  --report $(CLOSURE_DIR)/cells.txt > $(CLOSURE_DIR)/cells.log || { tail -5 $(CLOSURE_DIR)/cells.log; false; }
	@grep "^closure-\|^Reconciliation" $(CLOSURE_DIR)/cells.log
	$(call closure_timing,closure_setup,$(VIEW_LIBS_slow),setup,CLOSURE_SPEF=$(CLOSURE_SPEF))
	$(call closure_timing,closure_setup,$(VIEW_LIBS_slow),setup_$(CLOSURE_PERIOD),CLOSURE_SPEF=$(CLOSURE_SPEF) CLOSURE_PERIOD=$(CLOSURE_PERIOD))
	$(call closure_timing,closure_hold,$(VIEW_LIBS_fast),hold,CLOSURE_SPEF=$(CLOSURE_HOLD_SPEF))
	@echo "closure_overflow: overflow"
	@python3 scripts/closure_overflow.py --log $(CLOSURE_WORK)/logs/asap7/pyrope_prec/base/5_1_grt.log \
	  $(addprefix --congestion ,$(wildcard $(addprefix $(CLOSURE_REPORTS)/,congestion.rpt congestion_post_repair_timing.rpt))) \
	  --guide $(CLOSURE_WORK)/results/asap7/pyrope_prec/base/route.guide --def $(CLOSURE_WORK)/grt.def \
	  $(foreach name,$(CLOSURE_MACROS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(name).lef) \
	  --report $(CLOSURE_DIR)/overflow.txt $(ROUTER_MESSAGES) > $(CLOSURE_DIR)/overflow.log || { tail -5 $(CLOSURE_DIR)/overflow.log; false; }
	@grep "^closure-" $(CLOSURE_DIR)/overflow.log
	@$(MAKE) --no-print-directory closure-step
	@echo "closure-report: $$(ls $(CLOSURE_DIR)/*.txt | tr '\n' ' ')"

# Shortest core period at which setup at SS still passes on the final layout, without repair: the worst slack at
# the layout's own period gives the first guess, rounded up to 0.1 ps, which must pass while 0.1 ps less must fail
CLOSURE_OWN_PERIOD = $(if $(CORE_PERIOD_PS),$(CORE_PERIOD_PS),941.0)

# Worst setup slack of closure report $(1)
closure_worst = $$(sed -n 's/^closure-setup: worst slack \(-\{0,1\}[0-9.]*\) ps .*/\1/p' $(CLOSURE_DIR)/$(1).log)

closure-headroom:
	@mkdir -p $(CLOSURE_DIR)
	$(call closure_timing,closure_setup,$(VIEW_LIBS_slow),headroom_own,CLOSURE_SPEF=$(CLOSURE_SPEF) CLOSURE_PERIOD=$(CLOSURE_OWN_PERIOD))
	@worst=$(call closure_worst,headroom_own); test -n "$$worst" || { echo "closure-headroom: FAIL no worst slack"; exit 1; }; \
	shortest=$$(python3 -c "import math; print(f'{math.ceil(round(($(CLOSURE_OWN_PERIOD) - $$worst) * 10, 6)) / 10:.1f}')"); \
	shorter=$$(python3 -c "print(f'{$$shortest - 0.1:.1f}')"); \
	$(MAKE) --no-print-directory closure-headroom-at HEADROOM_PERIOD=$$shortest HEADROOM_NAME=headroom_pass && \
	$(MAKE) --no-print-directory closure-headroom-at HEADROOM_PERIOD=$$shorter HEADROOM_NAME=headroom_fail && \
	pass=$$(sed -n 's/^closure-setup: worst slack \(-\{0,1\}[0-9.]*\) ps .*/\1/p' $(CLOSURE_DIR)/headroom_pass.log); \
	fail=$$(sed -n 's/^closure-setup: worst slack \(-\{0,1\}[0-9.]*\) ps .*/\1/p' $(CLOSURE_DIR)/headroom_fail.log); \
	python3 -c "import sys; sys.exit(0 if $$pass >= 0 > $$fail else 1)" || \
	  { echo "closure-headroom: FAIL $$pass ps at $$shortest ps and $$fail ps at $$shorter ps do not bracket zero"; exit 1; }; \
	echo "closure-headroom: shortest period $$shortest ps ($$pass ps), $$worst ps at $(CLOSURE_OWN_PERIOD) ps"; \
	grep "^closure-setup: worst slack" $(CLOSURE_DIR)/headroom_pass.log

closure-headroom-at:
	@mkdir -p $(CLOSURE_DIR)
	$(call closure_timing,closure_setup,$(VIEW_LIBS_slow),$(HEADROOM_NAME),CLOSURE_SPEF=$(CLOSURE_SPEF) CLOSURE_PERIOD=$(HEADROOM_PERIOD))

# Loss of slack from the global-route estimates, on which the last repairs aim, to the extraction of the final layout,
# over the 1,000 worst setup and hold endpoints of the estimate at SS and FF. The hold margin of the flow must cover it.
# The estimates are timed as the repairs see them, and the extraction as sign-off times it.
CLOSURE_GRT_DB = $(CLOSURE_WORK)/results/asap7/pyrope_prec/base/5_1_grt.odb

# Write the slacks of corner $(1) with libraries $(2) from the estimates (estimate) or the extraction (extracted)
define closure_slacks
	CLOSURE_SDC=$(abspath $(FUNC_SDC)) CLOSURE_LIBS="$(2)" CLOSURE_REPORT=$(abspath $(CLOSURE_DIR)/$(3)_$(1).csv) \
	  $(if $(filter estimate,$(3)),SLACKS_ESTIMATE_DB=$(abspath $(CLOSURE_GRT_DB)),CLOSURE_LAYOUT=$(abspath $(CLOSURE_WORK)/final/pyrope_prec.def) \
	  CLOSURE_SPEF=$(abspath $(CLOSURE_SPEF))) $(if $(filter estimate,$(3)),$(PNR_SCRIPT),$(CLOSURE_SCRIPT)) -threads 1 \
	  scripts/endpoint_slacks.tcl > $(CLOSURE_DIR)/$(3)_$(1).log 2>&1 &
endef

closure-step:
	@mkdir -p $(CLOSURE_DIR)
	@echo "closure_step: $(notdir $(CLOSURE_GRT_DB)) against $(CLOSURE_SPEF)"
	@$(call closure_slacks,SS,$(VIEW_LIBS_slow),estimate) \
	$(call closure_slacks,FF,$(VIEW_LIBS_fast),estimate) \
	$(call closure_slacks,SS,$(VIEW_LIBS_slow),extracted) \
	$(call closure_slacks,FF,$(VIEW_LIBS_fast),extracted) \
	wait
	@for log in $(foreach kind,estimate extracted,$(foreach corner,SS FF,$(CLOSURE_DIR)/$(kind)_$(corner).log)); do \
	  grep -q "^endpoint-slacks: wrote" $$log || { tail -5 $$log; exit 1; }; done
	@python3 scripts/compare_slacks.py --step --count 1000 \
	  --corner SS=$(CLOSURE_DIR)/estimate_SS.csv,$(CLOSURE_DIR)/extracted_SS.csv \
	  --corner FF=$(CLOSURE_DIR)/estimate_FF.csv,$(CLOSURE_DIR)/extracted_FF.csv | tee $(CLOSURE_DIR)/step.txt
	@rm -f $(CLOSURE_DIR)/*.csv

# Everything that continuous integration runs on the layout
ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory test-check-floorplan

clean-flow:
	rm -rf $(WORK)

# Tests that continuous integration runs: model, lock, testbench, coverage and mutants, then the layout through placement
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test test-model test-configs test-function test-stall-coverage test-readback-reset test-random-start

test-model:
	python3 tests/test_model.py

# Sign-off configurations of the product, its speed grade, the derivative and the ECO trial, read without running a check
SIGNOFF_CONFIGS = signoff/pyrope_prec.toml signoff/pyrope_prec_1125.toml signoff/pyrope_prec_rect.toml \
                  signoff/pyrope_prec_eco_trial.toml

test-configs:
	for config in $(SIGNOFF_CONFIGS); do echo "validate: $$config"; signoff validate $$config || exit 1; done

test-function:
	signoff lock
	signoff run signoff/pyrope_prec.toml --only $(FUNCTION_CHECKS) -j 8 --out build/signoff/function

# Stall sweep with the coverage probe that the sign-off bench leaves out
test-stall-coverage:
	tests/run_bench.sh test=backpressure,seed=1

# Core resets in the compressors' readback, the sign-off configuration's extra bench
test-readback-reset:
	tests/run_bench.sh --bench pyrope_prec_readback_tb

# Reset runs, with their sweeps over the transfers between the clocks, in the four-state
# simulator, each from several random start states
START_SEEDS ?= 1 2 3 4 5 6 7 8
test-random-start:
	for seed in $(START_SEEDS); do \
	  RANDOM_START=$$seed tests/run_bench.sh --sim test=core_reset test=fabric_reset test=both_resets || exit 1; \
	  RANDOM_START=$$seed tests/run_bench.sh --sim --bench pyrope_prec_readback_tb || exit 1; \
	done

test: test-model test-configs test-check-dropin test-function test-stall-coverage test-readback-reset \
      test-random-start ci-flow
include checks.mk

# Placed timing of the two known risks, the layer word into the sixteen multipliers and the stall
placed-risks: $(WORK)/placed.def
	RESULTS_DIR=$(abspath $(RESULTS)) LIBS="$(SYNTH_LIBS)" SDC=$(abspath $(FUNC_SDC)) \
	  $(PNR_SCRIPT) scripts/placed_risks.tcl > $(WORK)/placed_risks.log 2>&1; \
	  status=$$?; grep "^placed-risks" $(WORK)/placed_risks.log; \
	  [ $$status = 0 ] && grep -q "^placed-risks: done" $(WORK)/placed_risks.log || { tail -5 $(WORK)/placed_risks.log; false; }
