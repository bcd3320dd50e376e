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

# FLOORPLAN
# Die, core and regions follow from the partition's abstract (floorplan.py).
export TOP_FLOORPLAN_NUMBERS = $(TOP_BUILD)/floorplan_numbers.tcl
include $(TOP_BUILD)/floorplan.mk
export FOOTPRINT_TCL = $(TOP_ROOT)/flow/sde_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/sde_top/partitions.tcl
export PDN_TCL = $(TOP_ROOT)/flow/sde_top/pdn.tcl

# Rows stop 10 um from the partitions' sides and 5 um from their spine edges, so the channels
# and the die margins stay free of cells and the top's logic sits in the spine and the strip.
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 5

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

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

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/sde_top/layer_rc.tcl
