include tools/top_flow.mk

TOP_BUILD := build/sde_top
TOP_VIEWS := $(TOP_BUILD)/views
TOP_WORK := $(abspath $(TOP_BUILD)/orfs)
TOP_RESULTS := $(TOP_WORK)/results/asap7/sde_top/base
TOP_CONFIG := $(abspath flow/sde_top/config.mk)
TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_FUNC_SDC := flow/sdc/sde_top_func.sdc
TOP_ORFS_CALL = $(TOP_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*" \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Partition views: the channel's abstract and one timing view a corner, each written in its own
# session from a copy of the channel's SDC without its driving cells. The channel's latest
# database is copied first, so that its own runs cannot change it while the views are written.
TOP_PARTITION_RESULTS := build/sde_channel/flow/results/asap7/sde_channel/base
TOP_PARTITION_DB ?= $(lastword $(wildcard $(addprefix $(TOP_PARTITION_RESULTS)/,2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
TOP_CORNERS := slow typical fast

.PHONY: sde_top-bumps sde_top-bumps-check sde_top-synth sde_top-views sde_top-floorplan sde_top-place sde_top-defs sde_top-images sde_top-hops sde_top-timing \
	sde_top-cts sde_top-route sde_top-final sde_top-eco sde_top-hold-gap sde_top-clock-report sde_top-pictures

# SYNTHESIS
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_FUNC_SDC) $(TOP_SYNTH_SCRIPT) $(wildcard $(TOP_VIEWS)/sde_channel_slow.lib)
	mkdir -p $(TOP_BUILD)/synth
	$(TOP_SYNTH_RUN) $@ $(TOP_BUILD)/synth $(TOP_FUNC_SDC) $(TOP_THREADS) \
		$(or $(wildcard $(TOP_VIEWS)/sde_channel_slow.lib),none) $(TOP_RTL) > $(TOP_BUILD)/synth/synth.log 2>&1

sde_top-synth: $(TOP_BUILD)/synth.v
	@grep -h "cells, .* registers" $(TOP_BUILD)/synth/synth.log

# PARTITION VIEWS
$(TOP_BUILD)/channel_views.sdc: flow/sdc/sde_channel_func.sdc
	mkdir -p $(TOP_BUILD)
	grep -v set_driving_cell $< > $@

sde_top-views: $(TOP_BUILD)/channel_views.sdc
	mkdir -p $(TOP_VIEWS) $(TOP_BUILD)/partition_db
	rm -f $(TOP_BUILD)/partition_db/*.odb
	cp $(TOP_PARTITION_DB) $(TOP_BUILD)/partition_db/
	echo "$(TOP_PARTITION_DB)" > $(TOP_VIEWS)/source.txt
	for corner in $(TOP_CORNERS); do \
		TOP_VIEW_CORNER=$$corner TOP_VIEW_DB=$(TOP_BUILD)/partition_db/$(notdir $(TOP_PARTITION_DB)) \
		TOP_VIEW_SDC=$(TOP_BUILD)/channel_views.sdc \
		TOP_VIEW_DIR=$(TOP_VIEWS) $(TOP_PNR_RUN) flow/sde_top/partition_views.tcl \
			> $(TOP_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done

# FLOORPLAN AND PLACEMENT
$(TOP_BUILD)/floorplan.mk: $(TOP_VIEWS)/sde_channel.lef flow/sde_top/floorplan.py
	python3 flow/sde_top/floorplan.py --lef $< --tcl $(TOP_BUILD)/floorplan_numbers.tcl --mk $@ \
		> $(TOP_BUILD)/floorplan_plan.txt
	@tail -1 $(TOP_BUILD)/floorplan_plan.txt

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth.v $(TOP_FUNC_SDC)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $< $@

# The flow takes the netlist as given (-o), so it cannot see when it changed: every floorplan
# run starts again from the netlist.
sde_top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/floorplan.mk
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	$(TOP_ORFS_CALL) floorplan

sde_top-place: sde_top-floorplan
	$(TOP_ORFS_CALL) place place_repair_timing

# DEFS, PICTURES AND HOPS
sde_top-defs:
	for stage in 2_floorplan 3_place 3_6_place_repair_timing; do \
		if [ -f $(TOP_RESULTS)/$$stage.odb ]; then \
			TOP_STAGE_DB=$(TOP_RESULTS)/$$stage.odb TOP_STAGE_DEF=$(TOP_BUILD)/$$stage.def \
			$(TOP_PNR_RUN) flow/sde_top/write_def.tcl > $(TOP_BUILD)/$$stage.def.log 2>&1 || exit 1; \
		fi; \
	done

sde_top-images: sde_top-defs
	mkdir -p runs/images
	for stage in 2_floorplan 3_6_place_repair_timing; do \
		if [ -f $(TOP_BUILD)/$$stage.def ]; then \
			TOP_IMAGE_DEF=$(TOP_BUILD)/$$stage.def TOP_IMAGE_PNG=$(CURDIR)/runs/images/sde_top_$$stage.png \
			TOP_IMAGE_LEFS="$(TOP_VIEWS)/sde_channel.lef" $(TOP_IMAGE_RUN) flow/sde_top/save_image.tcl \
				> $(TOP_BUILD)/$$stage.image.log 2>&1 || exit 1; \
		fi; \
	done
	TOP_IMAGE_DEF=$(TOP_BUILD)/3_6_place_repair_timing.def TOP_IMAGE_PNG=$(CURDIR)/runs/images/sde_top_placed_spine_east.png \
	TOP_IMAGE_AREA="$$(awk '/floorplan_die/ {gsub(/[{}]/, ""); print $$5 - 200, 130, $$5, 250}' $(TOP_BUILD)/floorplan_numbers.tcl)" \
	TOP_IMAGE_LEFS="$(TOP_VIEWS)/sde_channel.lef" $(TOP_IMAGE_RUN) flow/sde_top/save_image.tcl > $(TOP_BUILD)/zoom.image.log 2>&1

sde_top-hops:
	TOP_STAGE_DB=$(TOP_RESULTS)/3_place.odb $(TOP_PNR_RUN) flow/sde_top/report_hops.tcl | tee $(TOP_BUILD)/hops.txt

# PLACED TIMING
# Setup at the slow corner and hold at the fast one (and typical), on the partitions' timing views, ideal clocks.
TOP_PLACED_DB ?= $(TOP_RESULTS)/3_6_place_repair_timing.odb

sde_top-timing:
	for mode in func shift; do \
		for corner in $(TOP_CORNERS); do \
			TOP_TIMING_CORNER=$$corner TOP_TIMING_SDC=flow/sdc/sde_top_$$mode.sdc TOP_VIEWS=$(TOP_VIEWS) \
			TOP_STAGE_DB=$(TOP_PLACED_DB) $(TOP_PNR_RUN) flow/sde_top/report_timing.tcl \
				> $(TOP_BUILD)/timing$(TOP_TIMING_TAG)_$${mode}_$$corner.txt 2>&1 || exit 1; \
		done; \
	done
	@grep -H "^tns\|^worst slack" $(TOP_BUILD)/timing$(TOP_TIMING_TAG)_*.txt

# CLOCK TREE
# The flow's tree stage starts from 3_place.odb, which it copies from before the placement repair,
# so the repaired placement takes its place first.
sde_top-cts:
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS_CALL) cts

# ROUTING AND FINAL LAYOUT
sde_top-route:
	$(TOP_ORFS_CALL) route

sde_top-final:
	$(TOP_ORFS_CALL) finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sde_top-eco
	TOP_STAGE_DB=$(TOP_RESULTS)/6_final.odb TOP_STAGE_DEF=$(TOP_BUILD)/final.def \
		$(TOP_PNR_RUN) flow/sde_top/write_def.tcl > $(TOP_BUILD)/final.def.log 2>&1
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds

# HOLD ECO
# The last hold misses are repaired on the routed layout with its extracted parasitics, at FF alone,
# with the margin that covers the gap between the flow's timer and sign-off's (TOP_ECO_HOLD_MARGIN in
# ps). The repaired layout takes the routed layout's place, and the flow's final stage runs again for
# its parasitics, reports and GDS. The ECO's log and figures stay in $(TOP_BUILD)/eco.
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_SETUP_MARGIN ?= 5
TOP_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

sde_top-eco:
	rm -rf $(TOP_BUILD)/eco
	mkdir -p $(TOP_BUILD)/eco
	ECO_DB_IN=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef TOP_VIEWS=$(TOP_VIEWS) \
	ECO_LAYER_RC=flow/sde_top/layer_rc.tcl ECO_SDCS="flow/sdc/sde_top_func.sdc flow/sdc/sde_top_shift.sdc" \
	ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_THREADS=$(TOP_THREADS) ECO_DRC_REPORT=$(TOP_BUILD)/eco/drc.rpt \
	ECO_FILL_CELLS="$(TOP_FILL_CELLS)" ECO_DB_OUT=$(TOP_BUILD)/eco/eco.odb ECO_DEF_OUT=$(TOP_BUILD)/eco/eco.def \
		$(TOP_PNR_RUN) flow/sde_top/eco.tcl > $(TOP_BUILD)/eco/eco.log 2>&1
	@grep -h "^before\|^eco:\|RSZ-0032\|DRT-0199" $(TOP_BUILD)/eco/eco.log | tail -8
	@if [ -s $(TOP_BUILD)/eco/drc.rpt ]; then echo "hold ECO: the router left violations"; exit 1; fi
	cp $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/eco/5_route_before_eco.odb
	cp $(TOP_BUILD)/eco/eco.odb $(TOP_RESULTS)/5_route.odb
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS_CALL) finish

# HOLD GAP
# The flow's hold slack at FF against sign-off's on the same routed layout, over the worst endpoints of
# each mode. TOP_GAP_SIGNOFF is the out folder of a sign-off run of the slack check on this layout.
TOP_GAP_SIGNOFF ?= build/signoff/sde_top
TOP_GAP_COUNT ?= 200

sde_top-hold-gap:
	mkdir -p $(TOP_BUILD)/gap
	for mode in func shift; do \
		HOLD_DB=$(TOP_RESULTS)/6_final.odb HOLD_SPEF=$(TOP_RESULTS)/6_final.spef HOLD_SDC=flow/sdc/sde_top_$$mode.sdc \
		TOP_VIEWS=$(TOP_VIEWS) HOLD_COUNT=$(TOP_GAP_COUNT) HOLD_REPORT=$(TOP_BUILD)/gap/flow_hold_$$mode.tsv \
			$(TOP_PNR_RUN) flow/sde_top/hold_endpoints.tcl > $(TOP_BUILD)/gap/hold_endpoints_$$mode.log 2>&1 || exit 1; \
		python3 flow/hold_gap.py --label $$mode --flow $(TOP_BUILD)/gap/flow_hold_$$mode.tsv \
			--signoff $(TOP_GAP_SIGNOFF)/timing/$$mode/FF/sta.tsv || exit 1; \
	done

# CLOCK REPORT
# Insertion delay to the partition pins and to the top registers of each tap, with extracted wires,
# one session a corner.
sde_top-clock-report:
	for corner in slow fast; do \
		latency=$$(sed -n 's/^set partition_port_latency([a-z]*) //p' $(TOP_VIEWS)/sde_channel_latency_$$corner.tcl); \
		TOP_TIMING_CORNER=$$corner TOP_TIMING_SDC=$(TOP_FUNC_SDC) TOP_VIEWS=$(TOP_VIEWS) TOP_ROOT=$(CURDIR) \
		TOP_PARTITION_LATENCY=$$latency TOP_STAGE_DB=$(TOP_RESULTS)/6_final.odb $(TOP_PNR_RUN) \
			flow/sde_top/report_clock.tcl > $(TOP_BUILD)/clock_$$corner.txt 2>&1 || exit 1; \
		grep -E "^(partition|top registers|skew)" $(TOP_BUILD)/clock_$$corner.txt; \
	done

# PICTURES OF THE ROUTED TOP
# The merged layout with the partitions' contents and the designed clock drawn over it (KLayout), and
# the designed clock alone over the floorplan (OpenROAD, offscreen).
sde_top-pictures:
	mkdir -p runs/images
	klayout -zz -r flow/images/merged_image.py -rd gds=$(TOP_BUILD)/final.gds -rd def=$(TOP_BUILD)/final.def \
		-rd png=runs/images/sde_top_merged.png -rd width=1000 > $(TOP_BUILD)/merged_image.log 2>&1
	QT_QPA_PLATFORM=offscreen CLOCK_IMAGE_DEF=$(TOP_BUILD)/final.def CLOCK_IMAGE_LEFS=$(TOP_VIEWS)/sde_channel.lef \
	CLOCK_IMAGE_PNG=$(CURDIR)/runs/images/sde_top_clock.png \
		openroad -no_init -exit flow/images/clock_image.tcl > $(TOP_BUILD)/clock_image.log 2>&1
	klayout -zz -r flow/images/supply_image.py -rd gds=$(TOP_BUILD)/final.gds -rd sources=signoff/sde_top.power.toml \
		-rd png=runs/images/sde_top_supply.png -rd width=1000 > $(TOP_BUILD)/supply_image.log 2>&1

# SUPPLY BUMPS
# The bumps are written from the supply plan as the sign-off feed points and committed. The check
# fails when the committed points differ from the plan.
sde_top-bumps:
	python3 flow/sde_top/bumps.py --plan flow/sde_top/supply_plan.tcl --out signoff/sde_top.power.toml

sde_top-bumps-check:
	mkdir -p $(TOP_BUILD)
	python3 flow/sde_top/bumps.py --plan flow/sde_top/supply_plan.tcl --out $(TOP_BUILD)/sde_top.power.toml
	cmp $(TOP_BUILD)/sde_top.power.toml signoff/sde_top.power.toml
