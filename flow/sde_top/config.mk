TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/sde_top
TOP_VIEWS ?= $(TOP_BUILD)/views

# DESIGN
export DESIGN_NAME = sde_top
export DESIGN_NICKNAME = sde_top
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth.v
export SDC_FILE = $(TOP_ROOT)/flow/sdc/sde_top_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# LIBRARIES
# Setup is timed at SS. LVT comes first, so the flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(TOP_VIEWS)/sde_channel.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/sde_channel_slow.lib

# Setup is repaired at SS and hold at both SS and FF, each corner with the partition's view of
# that corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/sde_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/sde_channel_fast.lib

# FLOORPLAN
# Die, core and regions follow from the partition's abstract (floorplan.py).
export TOP_FLOORPLAN_NUMBERS = $(TOP_BUILD)/floorplan_numbers.tcl
include $(TOP_BUILD)/floorplan.mk
export FOOTPRINT_TCL = $(TOP_ROOT)/flow/sde_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/sde_top/partitions.tcl
export PDN_TCL = $(TOP_ROOT)/flow/sde_top/pdn.tcl
export TOP_SUPPLY_PLAN = $(TOP_ROOT)/flow/sde_top/supply_plan.tcl

# SCAN
# Every top flop but the reset synchronizers becomes a scan flop after the floorplan, and the
# chains are stitched by location after global placement (scan_swap.tcl, scan_stitch.tcl).
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/sde_top/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/sde_top/scan_stitch.tcl

# Rows stop 10 um from the partitions' sides and 5 um from their spine edges, so the channels
# and the die margins stay free of cells and the top's logic sits in the spine and the strip.
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 5

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# PINS
# The flow places the pins again after global placement, inside the same edge regions, so it
# gets the same layers as the floorplan's first placement.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# STATIONS
# Station and unit registers are fenced along the spine and in the east strip before global
# placement (stations.tcl).
export PRE_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/sde_top/stations.tcl

# PORTS
# After the placement repair, each channel scan net gets one buffer beside its partition pin, and
# every port that meets logic gets a buffer (ports.tcl). Later repairs keep the port buffers.
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_ROOT)/flow/sde_top/ports.tcl
export SKIP_BUFFER_REMOVAL = 1

# CLOCK TREE
# clock_trunk.tcl builds the trunk, the H-tree to the partition pins and one delay-matched tap a
# column for the top's registers. The builder then makes trees only under those taps and on
# clk_fabric, and clock_taps.tcl trims the taps, reads the constraints again and repairs timing.
# Tap tree leaves drive at most 20 pins within 20 um. With larger clusters the tap tree of the east
# column came to 41.8 ps of skew, and one station's flops on two leaves lay 56 ps apart, against
# the 30 ps that the registers of one interface may spread.
export PRE_CTS_TCL = $(TOP_ROOT)/flow/sde_top/clock_trunk.tcl
export CTS_ARGS = -clk_nets {clk_core_tap_0 clk_core_tap_1 clk_core_tap_2 clk_core_tap_3 clk_core_tap_4 clk_fabric} \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -root_buf BUFx12_ASAP7_75t_L -max_skew 30 -apply_ndr none \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
                  -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/sde_top/clock_taps.tcl
export TOP_CLOCK_REPORT = $(TOP_BUILD)/clock_report.txt
export TOP_VIEWS

# TIMING REPAIR
# Hold is repaired with 10 ps in hand at both corners. On the routed layout the flow's timer read
# hold up to 7.7 ps better than sign-off's over the worst 400 endpoints at FF (runs/ records the
# gap), and the hold ECO on the routed layout repairs what is left with the same margin.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/sde_top/global_route.tcl

# GDS
# The partition's own GDS is merged in once it exists; until then its cells are left empty. The
# kit's RAMs have no layout, so the partition's RAM cells stay empty in either case.
export ADDITIONAL_GDS = $(wildcard $(TOP_ROOT)/build/sde_channel/final.gds)
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fakeram.*,fakeram.*|sde_channel)

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/sde_top/layer_rc.tcl
