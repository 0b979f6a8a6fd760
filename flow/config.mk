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
# The outline is frozen with the RTL, so that a later RTL change can't move it.
# floorplan_size.tcl gives the utilization that the synthesized area reaches in it.
export DIE_AREA = 0 0 316.764 211.14
export CORE_AREA = 2.16 2.16 314.604 208.98
export MACRO_CHANNEL = 12
export MACRO_HALO = 2
export MACRO_PLACE_HALO = 2 2
export MACRO_MOUTH = 6
# The core is about 77 um wider than the macro row. That width goes into the
# channel between the two vertex banks, where their shared write data and read
# multiplexers are placed between the pins, and the 256x32 column ends the row at
# the core's east edge. Left east of the row, it filled with logic whose wires
# crossed the column on M6 alone and overflowed above the vertex macros.
export MACRO_SPARE_CHANNEL = 4
# Channel 1 takes the pins of both staging macros, about three times as dense as
# those of a 256x128 macro, besides a reference macro's, so it is 16 um wider.
# At 18 um its wires still ran over the upper staging macro's pin edge above
# the adjusted capacity of the global route, and at 26 um, with the clock
# gates of release 1.1, one track over at 4 um from that edge.
export MACRO_CHANNEL_EXTRA = 1 16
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# Spare cell groups lie within this Manhattan distance of every row point, which
# leaves 6 um of the 40 um bound for a group's own spread and legalization.
export SPARE_RADIUS = 34
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl

# clock tree
# One tree from core_clk in LVT buffers, with clock wires estimated on M5
# (cts.tcl). The skew bound keeps every port register within 5% of the period
# of the mean arrival; tools/tools.mk turns it into the tree builder's option.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_SKEW_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# The macros' clock gates hang on taps that bring each macro's clock pin ahead
# of the registers feeding it by the 50 ps input hold and the 8 ps hold
# uncertainty, rounded up, at the fast corner.
export MACRO_CLOCK_LEAD = 60
export MACRO_TAP_REACH = 60
export MACRO_TAP_TRIES = 10
export MACRO_CLOCK_GATE = ICGx5_ASAP7_75t_L

# Timing is repaired in post_cts.tcl, once the constraints are read again behind the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5

# global route
# The platform's adjustment of 0.25 on M2 to M7 and clock layers M4 to M7 stand,
# as in the congestion trial. The route stops on overflow, and route.tcl gives
# spare slack back for leakage.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# detailed route and fill
# Fill cells only: decap cells placed after routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# ECO on the routed design, in the step that would add metal fill, which the
# flow leaves out. Its repairs are routed and filled again in the same session.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_SETUP_MARGIN = 0
# Hold repair keeps only to the endpoints that miss its margin, so the ECO aims
# 6 ps past zero: the wires that it routes again read up to 3.3 ps less hold
# slack in the final extraction than in its own estimate (a scan shift endpoint
# repaired to +3.1 ps read -0.2 ps, and one repaired to +4 ps read +1.1 ps).
export ECO_HOLD_MARGIN = 6

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
