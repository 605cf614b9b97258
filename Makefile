# Pyrope-PREC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

RUN ?= flow
WORK := build/$(RUN)
STAMPS := $(WORK)/stamps
RESULTS := $(WORK)/results/asap7/pyrope_prec/base
LOGS := $(WORK)/logs/asap7/pyrope_prec/base
REPORTS := $(WORK)/reports/asap7/pyrope_prec/base

RTL_FILES := rtl/prec_pkg.sv $(filter-out rtl/prec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
FLOW_CONFIG := flow/config.mk
FLOOR_SCRIPTS := flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
        WORK_HOME=$(abspath $(WORK)) $(ORFS_TOOLS)

.PHONY: all synth floorplan place equivalence early check-floorplan picture ci-flow clean-flow FORCE

all: place equivalence check-floorplan

# Content stamps: a stage reruns only when the hash of its inputs changes, whatever the dates say
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Synthesis
$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(WORK)/synth/synth.v: $(STAMPS)/synth.hash
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	$(call run_synthesis,$(RTL_FILES),$(FUNC_SDC),$(WORK)/synth)

synth: $(WORK)/synth/synth.v

# Floorplan: outline, pins, scan flops, macros, taps and power grid
$(STAMPS)/floorplan.hash: $(WORK)/synth/synth.v FORCE
	$(call stamp,$(WORK)/synth/synth.v $(FUNC_SDC) $(FLOW_CONFIG) $(FLOOR_SCRIPTS),$(ORFS_TOOLS))

$(WORK)/floorplan.done: $(STAMPS)/floorplan.hash
	@mkdir -p $(RESULTS)
	cp $(WORK)/synth/synth.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	touch $@

floorplan: $(WORK)/floorplan.done

# Placement: first global placement, scan stitching, global and detailed placement
$(STAMPS)/place.hash: $(WORK)/floorplan.done FORCE
	$(call stamp,$(STAMPS)/floorplan.hash $(FLOW_CONFIG) $(PLACE_SCRIPTS) flow/export.tcl flow/check_placed.tcl,$(ORFS_TOOLS))

$(WORK)/placed.def: $(STAMPS)/place.hash
	$(FLOW) do-place
	RESULTS_DIR=$(abspath $(RESULTS)) OUT_DIR=$(abspath $(WORK)) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) \
	  SDC=$(abspath $(FUNC_SDC)) $(PNR_SCRIPT) flow/export.tcl > $(WORK)/export.log 2>&1 || (tail -20 $(WORK)/export.log; false)
	RESULTS_DIR=$(abspath $(RESULTS)) OUT_DIR=$(abspath $(WORK)) \
	  LIBS="$(SYNTH_LIBS)" SDC=$(abspath $(FUNC_SDC)) $(PNR_SCRIPT) flow/check_placed.tcl > $(WORK)/check_placed.log 2>&1 || (tail -30 $(WORK)/check_placed.log; false)
	! grep -E "STA-03[0-9][0-9]|not found" $(WORK)/check_placed.log
	grep "^placed:" $(WORK)/check_placed.log

place: $(WORK)/placed.def

# Equivalence of the placed netlist with the RTL
$(WORK)/equivalence/passed: $(WORK)/placed.def
	$(call run_equivalence,$(RTL_FILES),$(WORK)/placed.v,$(WORK)/equivalence,$(WORK)/synth/stages)
	touch $@

equivalence: $(WORK)/equivalence/passed

# Constraints and taps by the sign-off command, on the placed layout
early: $(WORK)/placed.def
	signoff run signoff/pyrope_prec.toml --early $(WORK)/placed.def

# Floorplan and scan targets of the placed layout
check-floorplan: $(WORK)/placed.def
	python3 scripts/check_floorplan.py --def $(WORK)/placed.def --config $(FLOW_CONFIG)

# Picture of the placed layout
picture: $(WORK)/placed.def
	DEF=$(abspath $(WORK)/placed.def) IMAGE=$(abspath $(WORK)/placed.png) $(OPENROAD_SCRIPT) flow/picture.tcl > $(WORK)/picture.log 2>&1
	@echo "picture: $(WORK)/placed.png"

# Everything that continuous integration runs on the layout
ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

clean-flow:
	rm -rf $(WORK)

# Tests that continuous integration runs: model, lock, testbench and mutants, then the layout through placement
FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: test test-model test-function

test-model:
	python3 tests/test_model.py

test-function:
	signoff lock
	signoff run signoff/pyrope_prec.toml --only $(FUNCTION_CHECKS) -j 8 --out build/signoff/function

test: test-model test-function ci-flow
include checks.mk
