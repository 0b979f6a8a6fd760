# Flow settings of sbvh_builder

export PLATFORM = asap7
export DESIGN_NAME = sbvh_builder
export DESIGN_NICKNAME = sbvh_builder

FLOW_DIR = $(SBVH_ROOT)/flow
MACRO_DIR_LEF = $(PLATFORM_DIR)/lef
MACRO_DIR_LIB = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeram_256x128 fakeram7_256x32 fakeram7_64x256

# synthesis
# The netlist comes from the project's own synthesis step, and the slow corner is
# the one that it and the flow's first timing read.
export VERILOG_FILES = $(SBVH_RTL_FILES)
export SDC_FILE = $(SBVH_ROOT)/constraints/func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(MACRO_DIR_LEF)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(MACRO_DIR_LIB)/$(m).lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The die comes from the synthesized area (floorplan_size.tcl), as DIE_AREA and CORE_AREA.
-include $(SBVH_FLOORPLAN_SIZE)
export MACRO_CHANNEL = 12
export MACRO_HALO = 2
export MACRO_PLACE_HALO = 2 2
export MACRO_MOUTH = 6
export MACRO_ARRANGEMENT ?= south_row
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers; M8 and M9 carry only the chip grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
