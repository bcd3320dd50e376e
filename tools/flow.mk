# Commands of the channel partition's synthesis (gatesyn) and layout (laypnr on the ORFS makefile).
# flow/sde_channel.mk includes this file again once it has set SDE_CHANNEL_*; the rules are made then,
# when SDE_CHANNEL_RESULTS exists, so that a build folder given on the command line gets them too.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
SDE_CHANNEL_THREADS ?= 8
SDE_CHANNEL_PNR_RUN = $(LAYPNR) -exit -threads $(SDE_CHANNEL_THREADS)

ifdef SDE_CHANNEL_RESULTS
ifndef SDE_CHANNEL_RULES
SDE_CHANNEL_RULES := 1

SDE_CHANNEL_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(SDE_CHANNEL_CONFIG) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(SDE_CHANNEL_THREADS) \
  DONT_USE_CELLS='$(SDE_CHANNEL_DONT_USE)' \
  -o $(SDE_CHANNEL_RESULTS)/1_2_yosys.v -o $(SDE_CHANNEL_RESULTS)/1_2_yosys.sdc

# synthesis
$(SDE_CHANNEL_BUILD)/synth.v: $(SDE_CHANNEL_RTL) $(SDE_CHANNEL_SDC) tools/gatesyn_channel.tcl
	mkdir -p $(SDE_CHANNEL_BUILD)/synth
	$(GATESYN) tools/gatesyn_channel.tcl $@ $(SDE_CHANNEL_BUILD)/synth $(SDE_CHANNEL_SDC) \
	  $(SDE_CHANNEL_THREADS) $(SDE_CHANNEL_RTL) > $(SDE_CHANNEL_BUILD)/synth/synth.log 2>&1

# layout stages; the netlist and SDC are copied in as the flow's own, and make is told (-o) never to
# remake them, so a new netlist or SDC clears the flow's results here instead
sde_channel-results: $(SDE_CHANNEL_BUILD)/synth.v
	mkdir -p $(SDE_CHANNEL_RESULTS)
	if ! cmp -s $(SDE_CHANNEL_BUILD)/synth.v $(SDE_CHANNEL_RESULTS)/1_2_yosys.v || \
	   ! cmp -s $(SDE_CHANNEL_SDC) $(SDE_CHANNEL_RESULTS)/1_2_yosys.sdc; then \
	  rm -f $(SDE_CHANNEL_RESULTS)/[1-6]_*; \
	  cp $(SDE_CHANNEL_BUILD)/synth.v $(SDE_CHANNEL_RESULTS)/1_2_yosys.v; \
	  cp $(SDE_CHANNEL_SDC) $(SDE_CHANNEL_RESULTS)/1_2_yosys.sdc; \
	fi

sde_channel-floorplan-run: sde_channel-stale
	$(SDE_CHANNEL_ORFS) floorplan > $(SDE_CHANNEL_BUILD)/floorplan.log 2>&1

sde_channel-place-run: sde_channel-stale
	$(SDE_CHANNEL_ORFS) place > $(SDE_CHANNEL_BUILD)/place.log 2>&1

sde_channel-cts-run: sde_channel-stale
	$(SDE_CHANNEL_ORFS) cts > $(SDE_CHANNEL_BUILD)/cts.log 2>&1

sde_channel-route-run: sde_channel-stale
	$(SDE_CHANNEL_ORFS) route > $(SDE_CHANNEL_BUILD)/route.log 2>&1

# the flow's final stage: fill cells are placed in routing, then the final report, its DEF and the
# GDS merged by KLayout
sde_channel-final-run: sde_channel-stale
	$(SDE_CHANNEL_ORFS) finish > $(SDE_CHANNEL_BUILD)/final.log 2>&1

# a DEF of a stage's database, since OpenROAD can't read the router's .odb
$(SDE_CHANNEL_BUILD)/%.def: $(SDE_CHANNEL_RESULTS)/%.odb
	STAGE_DB=$< STAGE_DEF=$@ $(LAYPNR) -exit -threads $(SDE_CHANNEL_THREADS) flow/sde_channel/write_def.tcl > $@.log 2>&1

# placed timing at the slow corner, in both modes
sde_channel-place-timing: $(SDE_CHANNEL_BUILD)/3_place.def
	for mode in func shift; do \
	  STAGE_DB=$(SDE_CHANNEL_RESULTS)/3_place.odb TIMING_SDC=flow/sdc/sde_channel_$$mode.sdc \
	  TIMING_REPORT=$(SDE_CHANNEL_BUILD)/place_timing_$$mode.txt \
	  $(LAYPNR) -exit -threads $(SDE_CHANNEL_THREADS) flow/sde_channel/report_timing.tcl > $(SDE_CHANNEL_BUILD)/place_timing_$$mode.log 2>&1 || exit 1; \
	done

# timing behind the clock tree, clocks propagated, and the tree's figures at both corners
sde_channel-cts-timing: $(SDE_CHANNEL_BUILD)/4_cts.def
	for mode in func shift; do \
	  CLOCK_TREE_BUILT=1 STAGE_DB=$(SDE_CHANNEL_RESULTS)/4_cts.odb TIMING_SDC=flow/sdc/sde_channel_$$mode.sdc \
	  TIMING_REPORT=$(SDE_CHANNEL_BUILD)/cts_timing_$$mode.txt \
	  $(LAYPNR) -exit -threads $(SDE_CHANNEL_THREADS) flow/sde_channel/report_timing.tcl > $(SDE_CHANNEL_BUILD)/cts_timing_$$mode.log 2>&1 || exit 1; \
	done
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner STAGE_DB=$(SDE_CHANNEL_RESULTS)/4_cts.odb TIMING_SDC=$(SDE_CHANNEL_SDC) \
	  CLOCK_REPORT=$(SDE_CHANNEL_BUILD)/cts_clock_$$corner.txt \
	  $(LAYPNR) -exit -threads $(SDE_CHANNEL_THREADS) flow/sde_channel/report_clock.tcl \
	    > $(SDE_CHANNEL_BUILD)/cts_clock_$$corner.log 2>&1 || exit 1; \
	done

# timing of the routed partition on its extracted parasitics, both modes and corners, and the tree's figures
sde_channel-final-timing:
	for mode in func shift; do for corner in slow fast; do \
	  CLOCK_TREE_BUILT=1 TIMING_CORNER=$$corner STAGE_DB=$(SDE_CHANNEL_RESULTS)/6_final.odb \
	  SPEF_FILE=$(SDE_CHANNEL_RESULTS)/6_final.spef TIMING_SDC=flow/sdc/sde_channel_$$mode.sdc \
	  TIMING_REPORT=$(SDE_CHANNEL_BUILD)/final_timing_$${mode}_$$corner.txt \
	  $(LAYPNR) -exit -threads $(SDE_CHANNEL_THREADS) flow/sde_channel/report_timing.tcl \
	    > $(SDE_CHANNEL_BUILD)/final_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner STAGE_DB=$(SDE_CHANNEL_RESULTS)/6_final.odb TIMING_SDC=$(SDE_CHANNEL_SDC) \
	  SPEF_FILE=$(SDE_CHANNEL_RESULTS)/6_final.spef CLOCK_REPORT=$(SDE_CHANNEL_BUILD)/final_clock_$$corner.txt \
	  $(LAYPNR) -exit -threads $(SDE_CHANNEL_THREADS) flow/sde_channel/report_clock.tcl \
	    > $(SDE_CHANNEL_BUILD)/final_clock_$$corner.log 2>&1 || exit 1; \
	done

# hand-off views of the routed partition: abstract and one timing view a corner, each in its own session
sde_channel-views-run: $(SDE_CHANNEL_BUILD)/views/sde_channel_views.sdc
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(SDE_CHANNEL_RESULTS)/6_final.odb VIEW_SDC=$< VIEW_DIR=$(SDE_CHANNEL_BUILD)/views \
	  VIEW_SPEF=$(SDE_CHANNEL_RESULTS)/6_final.spef \
	  $(LAYPNR) -exit -threads $(SDE_CHANNEL_THREADS) flow/sde_channel/write_views.tcl \
	    > $(SDE_CHANNEL_BUILD)/views/views_$$corner.log 2>&1 || exit 1; \
	done

endif
endif
