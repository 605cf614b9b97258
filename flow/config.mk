# Pyrope-PREC layout settings

export FLOW_DIR ?= $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR ?= $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = pyrope_prec
export DESIGN_NICKNAME = pyrope_prec
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Corners
# Every step times and repairs at SS and FF. The SRAMs have only a typical view, which stands in at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(FLOW_DIR)/dont_use.mk
override export DONT_USE_CELLS := $(DONT_USE)

# Macros
MACRO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
MACRO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeram_256x128.lef \
                         $(MACRO_LEF_DIR)/fakeram7_256x256.lef \
                         $(MACRO_LEF_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeram_256x128.lib \
                         $(MACRO_LIB_DIR)/fakeram7_256x256.lib \
                         $(MACRO_LIB_DIR)/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The L outline is derived in the floorplan document from the synthesis of the four-row design
export DIE_AREA = 0 0 275.94 0 275.94 108.54 165.78 108.54 165.78 197.1 0 197.1
export CORE_AREA = 1.08 1.08 274.86 1.08 274.86 107.46 164.7 107.46 164.7 196.02 1.08 196.02
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export REMOVE_ABC_BUFFERS = 0

# Macro placement, taps and power grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Shortest row piece that can hold a spare cluster, the scan flop with an endcap at each end rounded up
export MIN_ROW_PIECE = 2.0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_pre.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_pre.tcl
# Port buffers are moved beside their pins and spare cells go in after global placement. The flow clears
# MACRO_PLACE_HALO after the floorplan, so the spare stage reads the halo under a name of its own.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export SPARE_MACRO_HALO = $(MACRO_PLACE_HALO)
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 1

# Clock tree, routing and the final stages, each hashed with its own stage
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

# Speed grade, whose settings replace the product's above
ifneq ($(GRADE),)
include $(FLOW_DIR)/grade_$(GRADE).mk
endif

# Rectangular derivative, whose outline and settings replace the product's above
ifneq ($(OUTLINE),)
include $(FLOW_DIR)/outline_$(OUTLINE).mk
endif
