# Team tools: synthesis, layout and equivalence

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= /usr/local/bin/laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy
OPENROAD_TOOL ?= openroad
TOOL_THREADS ?= 8

# Libraries at SS in every flavour, macros last because the first library sets the units
KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                    SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIBS)/asap7sc7p5t_,$(subst %,$(vt),$(SYNTH_CELL_GROUPS)))) \
             $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram7_256x256.lib $(KIT_LIBS)/fakeregfile_128x64.lib
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_SCRIPT = tools/synth.tcl

# Synthesize RTL $(1) with constraints $(2) into folder $(3), which gets synth.v, stages/ and reports
define run_synthesis
	mkdir -p $(3)
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_RTL="$(1)" SYNTH_SDC="$(2)" SYNTH_OUT="$(3)" \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(3)/synth.log 2>&1 || (tail -20 $(3)/synth.log; false)
	grep -E "FLOW-040|PROOF-001" $(3)/synth.log
endef

# Layout tool for the stock flow, and for one-off scripts on its databases
ORFS_TOOLS = OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(TOOL_THREADS)
PNR_SCRIPT = $(PNR_TOOL) -exit -no_init
OPENROAD_SCRIPT = QT_QPA_PLATFORM=offscreen $(OPENROAD_TOOL) -exit -no_init

# Timer of the closure reports and the headroom, which is the one that the sign-off command runs
CLOSURE_SCRIPT = $(OPENROAD_SCRIPT)

# Messages of the layout tool's timer for a constraint that matches nothing
CONSTRAINT_MESSAGES = STA-03[0-9][0-9]

# Messages of the layout tool's global router that the overflow report reads
ROUTER_MESSAGES = --route-message GRT-9038 --overflow-message GRT-9010 --area-message GRT-9011 --table-message GRT-0096

# Scripts that need the GUI's commands (highlights, labels) run it offscreen.
# The GUI returns 0 after "exit 1", so such a script must fail with a Tcl error.
OPENROAD_GUI_SCRIPT = QT_QPA_PLATFORM=offscreen $(OPENROAD_TOOL) -gui -exit -no_init

# Prove netlist $(2) equal to RTL $(1) in folder $(3), with the synthesis stages of folder $(4) as hints
# The checker refuses inputs behind a symbolic link or in its own folder, so it runs in the real folder with the inputs one below.
EQUIV_LIBS = $(SYNTH_LIBS)
define run_equivalence
	rm -rf $(3) && mkdir -p $(3)/inputs
	cp $(2) $(3)/inputs/netlist_full.v
	python3 scripts/drop_ports.py $(3)/inputs/netlist_full.v $(3)/inputs/netlist.v scan_out
	$(SYNTH_TOOL) ref --top pyrope_prec $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(3)/inputs/ref.findings -o $(3)/inputs/ref.v $(1) > $(3)/ref.log 2>&1 || (tail -20 $(3)/ref.log; false)
	cp -r $(4) $(3)/inputs/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']" \
	  "verilog_design1_top: 'pyrope_prec'" \
	  "verilog_design2_top: 'pyrope_prec'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'fabric_clk']" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['inputs/stages']" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" \
	  > $(3)/job.yaml
	cd "$$(realpath $(3))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

comma := ,
space := $(subst ,, )

# Short name of the equivalence target
.PHONY: eqcheck
eqcheck: equivalence

# Versions of the team tools
.PHONY: tools-check
tools-check:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version
