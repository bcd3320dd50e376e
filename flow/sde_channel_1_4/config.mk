# Release 1.4 partition: the partition's own settings and scripts, on the 1.4 source copy, with the
# changes below as an overlay. The outline, pins, macro places and grid are the partition's.
CHANNEL_BUILD ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build/sde_channel_1_4)
include $(dir $(lastword $(MAKEFILE_LIST)))../sde_channel/config.mk

# PORT REGISTERS
# The top's tree was balanced against release 1.3's clock arrival at the port registers. They take
# their release 1.3 places before global placement, leave the tree that the builder makes, and get
# leaves of their own fed where the arrival at both corners comes nearest to release 1.3's
# (port_targets.tcl measures it on the released partition's tree).
export PORT_TARGETS_DIR = $(CHANNEL_BUILD)/port_targets
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/sde_channel_1_4/place_ports.tcl
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/sde_channel_1_4/cts_setup.tcl
export PORT_TREE_TCL = $(PROJECT_ROOT)/flow/sde_channel_1_4/port_tree.tcl
# Routing moved the released partition's port registers by -5.1 ps (SS) and -2.3 ps (FF) from their
# arrivals at this stage, and the 1.4 leaves by -0.2 and +1.0 ps (run ch14-port-2), so the leaves aim
# that much earlier.
export PORT_TREE_BIAS = slow -4.9 fast -3.3
