# Tool commands for the top level (sde_top); flow/sde_top.mk names only these variables.
# GATESYN and LAYPNR are shared with the channel's include (tools/flow.mk).
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
TOP_THREADS ?= 4

# synthesis: NETLIST REPORT_DIR SDC THREADS PARTITION_LIB RTL_FILES..
TOP_SYNTH_SCRIPT = tools/top_gatesyn.tcl
TOP_SYNTH_RUN = $(GATESYN) $(TOP_SYNTH_SCRIPT)

# place and route, on the OpenROAD flow scripts
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(LAYPNR)
TOP_PNR_RUN = $(LAYPNR) -exit -no_init -threads $(TOP_THREADS)

# repair commands of the trigger delay ECO, with laypnr's own options
ECO_REPAIR_TCL = tools/trig_delay_repair.tcl

# pictures: the place and route tool draws none, so OpenROAD renders them offscreen
TOP_IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
