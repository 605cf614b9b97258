# Project checks beyond the sign-off command

include tools/check_tools.mk

CHECKS_DIR = build/checks$(LAYOUT_PATH)
CHECK_NETLIST ?= $(WORK)/placed.v
CHECK_LAYOUT ?= $(WORK)/placed.def
# The chains are stitched after the first global placement and ordered again after the clock tree, so a netlist
# from the tree on is checked against the order in the tree's log.
CHECK_STITCH_LOG ?= $(LOGS)/3_1_place_gp_skip_io.log $(if $(filter $(WORK)/placed.v,$(CHECK_NETLIST)),,$(LOGS)/4_1_cts.log)
CHECK_RTL ?= $(RTL_FILES)
CHECK_SECONDS ?= 120
KIT_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS = $(sort $(wildcard models/*.v))

# Checks that sign-off runs beside the sign-off command
PROJECT_CHECKS = check-scan check-reset check-cells check-clocks check-spares check-spef check-liberty

.PHONY: checks $(PROJECT_CHECKS) check-models trial-synthesis test-check-spares test-check-liberty check-dropin test-check-dropin check-same-netlist test-check-floorplan

checks: $(PROJECT_CHECKS)

check-models:
	@test -n "$(KIT_CELL_MODELS)" || { echo "FAIL no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; false; }
	@test -n "$(MACRO_MODELS)" || { echo "FAIL no macro models in models/"; false; }

# Scan shift through every chain of a placed or routed netlist
check-scan: check-models
	@echo "check-scan: $(CHECK_NETLIST)"
	python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) --stitch-log $(CHECK_STITCH_LOG) --out $(CHECKS_DIR)/scan
	printf '%s\n' $(KIT_CELL_MODELS) $(MACRO_MODELS) $(CHECKS_DIR)/scan/netlist.v tests/scan/scan_shift_tb.sv \
	  > $(CHECKS_DIR)/scan/files.f
	timeout $(CHECK_SECONDS) $(CHECK_SIM_NETLIST) $(CHECKS_DIR)/scan/files.f scan_shift_tb $(CHECKS_DIR)/scan \
	  $$(cat $(CHECKS_DIR)/scan/chains.args) > $(CHECKS_DIR)/scan/sim.log 2>&1; \
	  status=$$?; grep -v "warning" $(CHECKS_DIR)/scan/sim.log; \
	  [ $$status = 0 ] && grep -qx "SCAN PASS" $(CHECKS_DIR)/scan/sim.log

# Control outputs after both resets, from an unknown state
check-reset: check-models
	@echo "check-reset: $(words $(CHECK_RTL)) RTL files"
	@mkdir -p $(CHECKS_DIR)/reset
	printf '%s\n' $(KIT_CELL_MODELS) $(CHECK_RTL) $(MACRO_MODELS) tests/reset/reset_x_tb.sv > $(CHECKS_DIR)/reset/files.f
	timeout $(CHECK_SECONDS) $(CHECK_SIM) $(CHECKS_DIR)/reset/files.f reset_x_tb $(CHECKS_DIR)/reset \
	  > $(CHECKS_DIR)/reset/sim.log 2>&1; \
	  status=$$?; grep -v "warning" $(CHECKS_DIR)/reset/sim.log; \
	  [ $$status = 0 ] && grep -qx "RESET PASS" $(CHECKS_DIR)/reset/sim.log

# Cell counts against the estimate, and the SLVT share of a layout or netlist
CHECK_SYNTH ?= $(WORK)/synth/synth.v

check-cells:
	python3 scripts/check_cells.py $(CHECK_LAYOUT) $(if $(wildcard $(CHECK_SYNTH)),--synth $(CHECK_SYNTH)) $(if $(GRADE),--grade $(GRADE))

# Trial synthesis of the array alone at two and four antenna rows, and of one compressor
TRIAL_DIR = $(CHECKS_DIR)/trial
TRIAL_SDC = tests/cases/trial/unit.sdc

trial-synthesis:
	$(call run_unit_synthesis,$(RTL_FILES),prec_array,ANTENNA_ROWS=2,$(TRIAL_SDC),$(TRIAL_DIR)/array_2)
	$(call run_unit_synthesis,$(RTL_FILES),prec_array,ANTENNA_ROWS=4,$(TRIAL_SDC),$(TRIAL_DIR)/array_4)
	$(call run_unit_synthesis,$(RTL_FILES),prec_compressor,INDEX=0,$(TRIAL_SDC),$(TRIAL_DIR)/compressor)

# Clock arrival and skew at the port registers of a layout after the tree, at SS
CLOCK_RUN ?= $(RUN)
CLOCK_LAYOUT ?= build/$(CLOCK_RUN)$(LAYOUT_PATH)/final/pyrope_prec.def
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_LAYOUT)).spef)
CLOCK_BAR_PERCENT ?= 5
CLOCK_BAR_PS ?= 30
CLOCK_DIR = build/clocks/$(CLOCK_RUN)$(LAYOUT_SUFFIX)

check-clocks:
	@mkdir -p $(CLOCK_DIR)
	@echo "check-clocks: $(CLOCK_LAYOUT)"
	@CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(FUNC_SDC) CLOCK_LIBS="$(SYNTH_LIBS)" \
	  CLOCK_BAR_PERCENT=$(CLOCK_BAR_PERCENT) CLOCK_BAR_PS=$(CLOCK_BAR_PS) CLOCK_REPORT=$(CLOCK_DIR)/clocks.txt \
	  timeout $(CHECK_SECONDS) $(PNR_SCRIPT) scripts/clock_report.tcl > $(CLOCK_DIR)/clocks.log 2>&1; \
	  status=$$?; \
	  awk '/^Clock /{table=1} table || /^check-clocks:/{print} /^check-clocks: (pass|FAIL)/{table=0}' $(CLOCK_DIR)/clocks.log; \
	  if ! tail -1 $(CLOCK_DIR)/clocks.log | grep -q "^check-clocks: \(pass\|FAIL\)"; then \
	    tail -5 $(CLOCK_DIR)/clocks.log; echo "check-clocks: FAIL no result (exit $$status)"; status=1; fi; \
	  [ $$status = 0 ] && tail -1 $(CLOCK_DIR)/clocks.log | grep -qx "check-clocks: pass"

# Hand-off SPEF against the sign-off command's extraction of the same layout, on the slack of every port and of the
# 1,000 worst setup and hold endpoints at SS and FF in the functional mode
SPEF_HANDOFF ?= $(WORK)/final/pyrope_prec.spef
SPEF_SIGNOFF ?= $(SIGNOFF_OUT)/parasitics
SPEF_LAYOUT ?= $(WORK)/final/pyrope_prec.def
SPEF_DIR = $(CHECKS_DIR)/spef

# Write the slacks of one parasitic source $(1) at corner $(2) with libraries $(3)
define spef_slacks
	CLOSURE_LAYOUT=$(abspath $(SPEF_LAYOUT)) CLOSURE_SPEF=$(abspath $(1)) CLOSURE_SDC=$(abspath $(FUNC_SDC)) \
	  CLOSURE_LIBS="$(3)" CLOSURE_REPORT=$(abspath $(SPEF_DIR)/$(4)_$(2).csv) \
	  $(PNR_SCRIPT) -threads 1 scripts/endpoint_slacks.tcl > $(SPEF_DIR)/$(4)_$(2).log 2>&1 &
endef

check-spef:
	@echo "check-spef: $(SPEF_HANDOFF) against $(SPEF_SIGNOFF)"
	@rm -rf $(SPEF_DIR) && mkdir -p $(SPEF_DIR)
	@$(call spef_slacks,$(SPEF_HANDOFF),SS,$(VIEW_LIBS_slow),handoff) \
	$(call spef_slacks,$(SPEF_SIGNOFF)/SS.spef,SS,$(VIEW_LIBS_slow),signoff) \
	$(call spef_slacks,$(SPEF_HANDOFF),FF,$(VIEW_LIBS_fast),handoff) \
	$(call spef_slacks,$(SPEF_SIGNOFF)/FF.spef,FF,$(VIEW_LIBS_fast),signoff) \
	wait
	@for log in $(SPEF_DIR)/*.log; do grep -q "^endpoint-slacks: wrote" $$log || { tail -5 $$log; exit 1; }; done
	python3 scripts/compare_slacks.py --count 1000 --limit 5 \
	  --corner SS=$(SPEF_DIR)/signoff_SS.csv,$(SPEF_DIR)/handoff_SS.csv \
	  --corner FF=$(SPEF_DIR)/signoff_FF.csv,$(SPEF_DIR)/handoff_FF.csv

# Spare cells of the final layout: count and area by kind, distance from logic to a complete cluster, ties and loads
SPARES_LAYOUT ?= $(WORK)/final/pyrope_prec.def
SPARES_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef

check-spares:
	@echo "check-spares: $(SPARES_LAYOUT)"
	python3 scripts/check_spares.py --def $(SPARES_LAYOUT) --lef-dir $(SPARES_LEF_DIR)

# The spare check on copies of the final layout with one fault each, every one of which it must fail
test-check-spares:
	python3 tests/spares/test_check_spares.py --def $(SPARES_LAYOUT) --lef-dir $(SPARES_LEF_DIR) --out $(CHECKS_DIR)/spares_faults

# Hand-off Liberty models against flat timing of the final layout, port by port at SS and FF in each mode
# Another layout of the run, such as a speed grade, is checked with LIBERTY_LAYOUT=build/$(RUN)/NAME, which holds its
# own views/ and final/.
LIBERTY_LAYOUT ?= $(WORK)
LIBERTY_VIEWS ?= $(LIBERTY_LAYOUT)/views
LIBERTY_NETLIST ?= $(LIBERTY_LAYOUT)/final/pyrope_prec.v
LIBERTY_SPEF ?= $(LIBERTY_LAYOUT)/final/pyrope_prec.spef
LIBERTY_LEF ?= $(LIBERTY_VIEWS)/pyrope_prec.lef
LIBERTY_MODES ?= $(VIEW_MODES)
LIBERTY_CORNERS ?= slow fast
$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(eval LIBERTY_MODEL_$(mode)_$(corner) ?= \
  $$(LIBERTY_VIEWS)/$(call view_model,$(mode),$(corner)).lib)))
LIBERTY_LIMIT_PS ?= 5
LIBERTY_LOAD_FACTOR ?= 4
LIBERTY_THREADS ?= 4
LIBERTY_SECONDS ?= 600
LIBERTY_DIR ?= $(CHECKS_DIR)/liberty
CORNER_NAME_slow = SS
CORNER_NAME_fast = FF

# Time the model in a wrapper (model) or the final netlist with its SPEF (flat), $(1), in mode $(2) at corner $(3),
# in the background
define liberty_session
	MODEL_SIDE=$(1) MODEL_LIBS="$(VIEW_LIBS_$(3))" MODEL_SDC=$(abspath $(LIBERTY_VIEWS)/pyrope_prec.$(2).$(3).sdc) \
	  MODEL_LIBERTY=$(abspath $(LIBERTY_MODEL_$(2)_$(3))) MODEL_LEF=$(abspath $(LIBERTY_LEF)) \
	  MODEL_NETLIST=$(abspath $(LIBERTY_NETLIST)) MODEL_SPEF=$(abspath $(LIBERTY_SPEF)) \
	  MODEL_LOAD_FACTOR=$(LIBERTY_LOAD_FACTOR) MODEL_REPORT=$(abspath $(LIBERTY_DIR)/$(1)_$(2)_$(3).csv) \
	  timeout $(LIBERTY_SECONDS) $(PNR_SCRIPT) -threads $(LIBERTY_THREADS) scripts/model_slacks.tcl \
	  > $(LIBERTY_DIR)/$(1)_$(2)_$(3).log 2>&1 &
endef

# Time both sides of mode $(1) at corner $(2) and compare them, adding what fails to $$reasons
define liberty_corner
	start=$$(date +%s); \
	$(call liberty_session,model,$(1),$(2)) \
	$(call liberty_session,flat,$(1),$(2)) \
	wait; \
	timed=yes; \
	for side in model flat; do \
	  if ! grep -q "^model-slacks: done" $(LIBERTY_DIR)/$${side}_$(1)_$(2).log; then \
	    timed=no; grep "^model-slacks: FAIL" $(LIBERTY_DIR)/$${side}_$(1)_$(2).log || tail -3 $(LIBERTY_DIR)/$${side}_$(1)_$(2).log; \
	    reasons="$$reasons; $(CORNER_NAME_$(2)) $(1) $$side timing did not finish"; \
	  fi; \
	done; \
	echo "check-liberty: $(CORNER_NAME_$(2)) $(1) timed in $$(( $$(date +%s) - start )) s"; \
	if [ $$timed = yes ]; then \
	  python3 scripts/compare_slacks.py --name "$(CORNER_NAME_$(2)) $(1)" --limit $(LIBERTY_LIMIT_PS) \
	    --load-factor $(LIBERTY_LOAD_FACTOR) $$header \
	    --ports judged=$(LIBERTY_DIR)/flat_$(1)_$(2)_1x.csv,$(LIBERTY_DIR)/model_$(1)_$(2)_1x.csv \
	    --ports information=$(LIBERTY_DIR)/flat_$(1)_$(2)_$(LIBERTY_LOAD_FACTOR)x.csv,$(LIBERTY_DIR)/model_$(1)_$(2)_$(LIBERTY_LOAD_FACTOR)x.csv \
	    > $(LIBERTY_DIR)/compare_$(1)_$(2).txt 2>&1; \
	  status=$$?; cat $(LIBERTY_DIR)/compare_$(1)_$(2).txt; header=; \
	  if [ $$status != 0 ]; then \
	    found=$$(sed -n 's/^compare-slacks: FAIL //p' $(LIBERTY_DIR)/compare_$(1)_$(2).txt | paste -sd ';' | sed 's/;/; /g'); \
	    reasons="$$reasons; $${found:-$(CORNER_NAME_$(2)) $(1) comparison failed (exit $$status)}"; \
	  fi; \
	fi;
endef

check-liberty:
	@rm -rf $(LIBERTY_DIR) && mkdir -p $(LIBERTY_DIR)
	@echo "check-liberty: $(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_MODEL_$(mode)_$(corner)))) against $(LIBERTY_NETLIST)"
	@reasons=; header=--header; \
	$(foreach mode,$(LIBERTY_MODES),$(foreach corner,$(LIBERTY_CORNERS),$(call liberty_corner,$(mode),$(corner)))) \
	if [ -z "$$reasons" ]; then echo "check-liberty: pass"; else echo "check-liberty: FAIL $${reasons#; }"; false; fi

# The Liberty check on a bad input in each mode, the FF model timed as the SS model, which it must fail on a hold
# difference. A hold difference is asked for because the resets, which have no hold check, already differ in setup.
define liberty_swapped
	echo "test-check-liberty: the FF $(1) model timed as SS"; \
	if $(MAKE) --no-print-directory check-liberty LIBERTY_MODES=$(1) LIBERTY_CORNERS=slow \
	    LIBERTY_MODEL_$(1)_slow=$(LIBERTY_MODEL_$(1)_fast) LIBERTY_DIR=$(CHECKS_DIR)/liberty_swapped_$(1) \
	    | tee $(CHECKS_DIR)/liberty_swapped_$(1).txt; then \
	  echo "test-check-liberty: FAIL the check passed the FF $(1) model timed as SS"; status=1; \
	elif grep -q "^check-liberty: FAIL .*hold of .* differs by" $(CHECKS_DIR)/liberty_swapped_$(1).txt; then \
	  echo "test-check-liberty: the check failed on the FF $(1) model timed as SS"; \
	else echo "test-check-liberty: FAIL the check failed on the $(1) model without a hold difference"; status=1; fi;
endef

test-check-liberty:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(foreach mode,$(VIEW_MODES),$(call liberty_swapped,$(mode))) \
	if [ $$status = 0 ]; then echo "test-check-liberty: pass, the check failed on every bad input"; else false; fi

# A grade's LEF and pin order against the product's in views/, byte for byte, so that it drops into the same place
DROPIN_VIEWS ?= $(VIEWS)
DROPIN_FILES = pyrope_prec.lef pyrope_prec.pins.csv

check-dropin:
	@echo "check-dropin: $(DROPIN_VIEWS) against views/"
	@for view in $(DROPIN_FILES); do \
	  test -s views/$$view || { echo "check-dropin: FAIL no views/$$view"; exit 1; }; \
	  test -s $(DROPIN_VIEWS)/$$view || { echo "check-dropin: FAIL no $(DROPIN_VIEWS)/$$view"; exit 1; }; \
	  cmp views/$$view $(DROPIN_VIEWS)/$$view || { echo "check-dropin: FAIL $$view differs"; exit 1; }; \
	  echo "$$view: equal"; \
	done
	@echo "check-dropin: pass"

# The drop-in check on copies of views/ with one pin moved in the LEF, which it must fail
test-check-dropin:
	rm -rf $(CHECKS_DIR)/dropin && mkdir -p $(CHECKS_DIR)/dropin
	cp $(addprefix views/,$(DROPIN_FILES)) $(CHECKS_DIR)/dropin/
	python3 tests/dropin/move_pin.py $(CHECKS_DIR)/dropin/pyrope_prec.lef
	if $(MAKE) --no-print-directory check-dropin DROPIN_VIEWS=$(CHECKS_DIR)/dropin; then \
	  echo "test-check-dropin: FAIL a moved pin passed"; false; \
	else echo "test-check-dropin: pass, the moved pin failed the check"; fi

# The derivative's synthesized netlist against the product's of the same build, which must be the same file
PRODUCT_SYNTH = build/$(RUN)/synth/synth.v

check-same-netlist:
	@for netlist in $(PRODUCT_SYNTH) $(WORK)/synth/synth.v; do \
	  test -s $$netlist || { echo "check-same-netlist: FAIL no $$netlist"; exit 1; }; \
	  sha256sum $$netlist; \
	done
	@cmp $(PRODUCT_SYNTH) $(WORK)/synth/synth.v || { echo "check-same-netlist: FAIL the netlists differ"; exit 1; }
	@echo "check-same-netlist: pass"

# The floorplan check on a copy of the placed layout with one section port moved to the left edge, which it
# must fail under the edge map of the product and of the derivative alike
FLOORPLAN_TEST_DIR = $(CHECKS_DIR)/floorplan

test-check-floorplan: $(WORK)/placed.def
	rm -rf $(FLOORPLAN_TEST_DIR) && mkdir -p $(FLOORPLAN_TEST_DIR)
	cp $(WORK)/placed.def $(FLOORPLAN_TEST_DIR)/placed.def
	python3 tests/floorplan/move_port.py $(FLOORPLAN_TEST_DIR)/placed.def "sec_tdata[0]"
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_TEST_DIR)/placed.def --config $(FLOW_CONFIG) \
	  $(if $(OUTLINE),--config $(OUTLINE_CONFIG) --outline $(OUTLINE)) > $(FLOORPLAN_TEST_DIR)/check.log; \
	  status=$$?; grep "FAIL" $(FLOORPLAN_TEST_DIR)/check.log; \
	  if [ $$status = 0 ]; then echo "test-check-floorplan: FAIL a port off its edge passed"; exit 1; fi; \
	  grep -q "^FAIL port sec_tdata\[0\] .* is not on the .* edge$$" $(FLOORPLAN_TEST_DIR)/check.log || \
	    { echo "test-check-floorplan: FAIL the check failed for another reason"; exit 1; }; \
	  echo "test-check-floorplan: pass, the port off its edge failed the check"
