PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHANNEL_FLOW := $(PROJECT_ROOT)/flow/sde_channel
CHANNEL_BUILD ?= $(PROJECT_ROOT)/build/sde_channel

# DESIGN
export DESIGN_NAME = sde_channel
export DESIGN_NICKNAME = sde_channel
export PLATFORM = asap7
export WORK_HOME = $(CHANNEL_BUILD)/flow
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/sde_channel_func.sdc
export CHANNEL_SDC = $(SDC_FILE)

# LIBRARIES
# Flops take LVT from the first entry. Setup is repaired at the slow corner and hold at both; the
# macros have one view, which both corners read.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(CHANNEL_BUILD)/synth.v

# FLOORPLAN
# Outline of 150 x 140 um: the six-engine netlist with scan flops and 16 % layout growth, plus the
# macros, at 62 % of the core (outline.py gives it from a netlist).
export DIE_AREA = 0 0 150.0 140.0
export CORE_AREA = 1.08 1.08 148.92 138.92
export FOOTPRINT_TCL = $(CHANNEL_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CHANNEL_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(CHANNEL_FLOW)/regions.tcl

# A row halo of 4 um fills the 8 um pin channel of each bank pair, so no short rows stay there.
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CHANNEL_FLOW)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5

# PLACEMENT
# At 0.68 the logic beside the east side of the bank block came to one global-route edge over capacity;
# at 0.62, the utilization itself, it routed without overflow.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CHANNEL_FLOW)/place_repair.tcl
export SKIP_REPORT_METRICS = 1


# CLOCK TREE
# One tree from clk_core with LVT buffers, on which the insertion budget rests. A skew bound of 0 asks
# the builder for a balanced tree with no skew on purpose. At 40 ps its own reserve for routing took
# up the whole bound, and the tree's skew went from 30 to 67 ps with small changes of placement.
# Leaves drive at most 40 pins within 20 um and are all BUFx16f. Where the builder chose BUFx4 and
# BUFx8 leaves, ten engine leaf nets reached 66 ps at the slow corner, against the report's 60 ps.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_buffer BUFx16f_ASAP7_75t_L \
                  -max_skew 0 -max_slew 50 \
                  -sink_clustering_size 40 -sink_clustering_max_diameter 20 -apply_ndr none
export PRE_CTS_TCL = $(CHANNEL_FLOW)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHANNEL_FLOW)/cts_ports.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/route_finish.tcl

# TIMING REPAIR
# Hold is repaired with 15 ps in hand at both corners, for the routed parasitics and flat timing.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15
