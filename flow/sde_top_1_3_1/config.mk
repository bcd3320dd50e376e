# Release 1.3.1 top: the top's own settings and scripts, with the released top's pins. pins.tcl
# places every pin where the released layout has it (make seq-pins writes it from that layout).
include $(dir $(lastword $(MAKEFILE_LIST)))../sde_top/config.mk
export TOP_PIN_PLACEMENT = $(TOP_ROOT)/flow/sde_top_1_3_1/pins.tcl
