WUE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR = $(WUE_ROOT)/flow

export DESIGN_NAME = wue
export DESIGN_NICKNAME = wue
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(WUE_ROOT)/rtl/*.sv))
export SDC_FILE = $(WUE_ROOT)/constraints/wue.sdc
export WUE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1176

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                        $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
# Synthesis maps at the slow corner. Placement and later repair see the
# slow and fast corners together, with the macros' only view in both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt plan
# LVT comes first, so flops, clock buffers, ties and hold buffers are LVT.
# Logic is mapped over all three flavours, and leakage recovery later moves
# cells off the critical paths to RVT.
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# The stock adder map (FAx1, HAxp5) and the quick ABC pass of the generic
# script are left out, because both map the adders and 8x8 products too
# slowly for this period.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(FLOW_DIR)/synth.tcl

# floorplan
# Macro columns from the east edge: G odd, the gradient channel, G even, a
# gap, W and M odd, the weights and moments channel, W and M even. The west
# region takes the rest of the width.
export WUE_UTILIZATION = 0.54
export WUE_CORE_INSET = 2.16
export WUE_EAST_MARGIN = 5.0
export WUE_GRADIENT_CHANNEL = 33.0
export WUE_COLUMN_GAP = 4.0
export WUE_MEMORY_CHANNEL = 30.0
export WUE_STACK_GAP = 0.576
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# timing repair, in ps
# The tree and global route repair hold to 10 ps, and the routed stages to
# 5 ps on extracted parasitics. Macro inputs get 20 ps at every stage (see
# the constraints).
export HOLD_SLACK_MARGIN = 10
export WUE_HOLD_MARGIN = 5
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# clock tree
# The trunk rule of double spacing at minimum width is put on the tree after
# repair, so the builder applies none.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
