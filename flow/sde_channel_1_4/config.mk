# Release 1.4 partition: the partition's own settings and scripts, on the 1.4 source copy, with the
# changes below as an overlay. The outline, pins, macro places and grid are the partition's.
CHANNEL_BUILD ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build/sde_channel_1_4)
include $(dir $(lastword $(MAKEFILE_LIST)))../sde_channel/config.mk
