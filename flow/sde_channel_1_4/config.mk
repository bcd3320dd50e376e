# Release 1.4 partition: the partition's own settings and scripts, on the 1.4 source copy, with the
# changes below as an overlay. The outline, pins, macro places and grid are the partition's.
CHANNEL_BUILD ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build/sde_channel_1_4)
include $(dir $(lastword $(MAKEFILE_LIST)))../sde_channel/config.mk

# SLEW AND LOAD REPAIR
# The first 1.4 layout routed the scan enable to 51 register pins at 446 ps at SS, against the
# 320 ps limit, after the repair at global routing had met it on its estimates. Repairs keep 20% in
# hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK GATES
# Gates far from their registers move to them before the tree is built (cts_setup.tcl).
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/sde_channel_1_4/cts_setup.tcl
