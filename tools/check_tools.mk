# Team tools for the project checks

# Synthesize unit $(2) of RTL $(1) with parameters $(3) and constraints $(4) into folder $(5)
define run_unit_synthesis
	mkdir -p $(5)
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_RTL="$(1)" SYNTH_TOP=$(2) SYNTH_PARAMETERS="$(3)" SYNTH_SDC=$(4) SYNTH_OUT=$(5) \
	$(SYNTH_TOOL) tools/synth_unit.tcl > $(5)/synth.log 2>&1 || (tail -20 $(5)/synth.log; false)
	grep -E "FLOW-040|synthesis:" $(5)/synth.log
endef

# Four-state simulation of RTL or of a gate netlist, from a file list
CHECK_SIM = tools/sim_check.sh
CHECK_SIM_NETLIST = tools/sim_check.sh --netlist
