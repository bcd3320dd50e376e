# RELEASE 1.2: PER-CHANNEL TRIGGER DELAY, AS A FUNCTIONAL ECO ON THE ROUTED TOP
# The RTL, bench and model changes are patches in eco/trig_delay, applied to a copy of rtl/, tb/,
# model/ and tests/ under build/trig_delay/src. The frozen release's files stay as they are.
ECO_NAME := trig_delay
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch $(ECO_DIR)/model.patch

.PHONY: eco-src

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done

# SYNTHESIS OF THE PATCHED TOP
# The same script, settings and file order as the release, on the patched copy, so that unchanged
# logic maps to the same gates and every register keeps its name.

.PHONY: eco-synth eco-plan eco-layout eco

eco-synth: eco-src
	mkdir -p $(ECO_BUILD)/synth
	$(TOP_SYNTH_RUN) $(ECO_BUILD)/synth.v $(ECO_BUILD)/synth $(TOP_FUNC_SDC) $(TOP_THREADS) \
	  $(TOP_VIEWS)/sde_channel_slow.lib $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) \
	  > $(ECO_BUILD)/synth/synth.log 2>&1
	@grep -h "cells, .* registers" $(ECO_BUILD)/synth/synth.log

# PATCH PLAN
# Cells added, dead gates and rewired register pins, from the released and the patched netlists.
# The unchanged inputs are proved so with ABC.
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(TOP_VIEWS)/sde_channel.lef
ECO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*

eco-plan:
	python3 flow/trig_delay/plan_patch.py --released $(TOP_BUILD)/synth.v --patched $(ECO_BUILD)/synth.v \
	  --lef $(ECO_LEFS) --liberty "$(ECO_LIBERTY)" --tcl $(ECO_BUILD)/plan.tcl --report $(ECO_BUILD)/plan.txt

# LAYOUT
# The ECO runs on the routed release in one round. Its layout takes the routed layout's place in a
# flow variant of its own, whose final stages alone then run (no earlier stage is redone) to write
# the parasitics, reports, netlist and GDS.
ECO_RESULTS := $(TOP_WORK)/results/asap7/sde_top/$(ECO_NAME)
ECO_ORFS_CALL = $(TOP_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO_NAME) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*"
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 5

eco-layout:
	rm -rf $(ECO_BUILD)/layout $(ECO_BUILD)/final.* $(ECO_RESULTS) $(foreach kind,logs reports objects,$(TOP_WORK)/$(kind)/asap7/sde_top/$(ECO_NAME))
	mkdir -p $(ECO_BUILD)/layout $(ECO_RESULTS)
	ECO_DB_IN=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef TOP_VIEWS=$(TOP_VIEWS) \
	ECO_PLAN=$(ECO_BUILD)/plan.tcl ECO_LAYER_RC=flow/sde_top/layer_rc.tcl ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) \
	ECO_SDCS="flow/sdc/sde_top_func.sdc flow/sdc/sde_top_shift.sdc" \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_THREADS=$(TOP_THREADS) \
	ECO_DRC_REPORT=$(ECO_BUILD)/layout/drc.rpt ECO_FILL_CELLS="$(TOP_FILL_CELLS)" \
	ECO_DB_OUT=$(ECO_BUILD)/layout/eco.odb ECO_DEF_OUT=$(ECO_BUILD)/layout/eco.def \
	  $(TOP_PNR_RUN) flow/trig_delay/eco.tcl > $(ECO_BUILD)/layout/eco.log 2>&1
	@grep -h "^before\|^after\|^eco:" $(ECO_BUILD)/layout/eco.log | grep -v "clocked on\|moved \|resized \|removed \|swept " | tail -20
	@if [ -s $(ECO_BUILD)/layout/drc.rpt ]; then echo "trigger delay ECO: the router left violations"; exit 1; fi
	cp $(ECO_BUILD)/layout/eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS_CALL) do-finish do-gds > $(ECO_BUILD)/layout/finish.log 2>&1
	TOP_STAGE_DB=$(ECO_RESULTS)/6_final.odb TOP_STAGE_DEF=$(ECO_BUILD)/final.def \
	  $(TOP_PNR_RUN) flow/sde_top/write_def.tcl > $(ECO_BUILD)/final.def.log 2>&1
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds

eco: eco-synth eco-plan eco-layout eco-frozen-check

# THE PROJECT'S OWN CHECKS ON THE ECO'D TOP
# Flat timing and the clock, layout and drop targets, equivalence to the patched RTL, the
# four-state reset simulation and the scan shift simulation through every chain. Each runs even
# when an earlier one failed, and the goal fails if any did.
ECO_CHANNEL_NETLIST = $(BUILD)/sde_channel/flow/results/asap7/sde_channel/base/6_final.v

.PHONY: eco-checks eco-frozen eco-frozen-check eco-image

eco-checks:
	status=0; \
	$(MAKE) targets-signoff TARGETS_TOP_RESULTS=$(ECO_RESULTS) TARGETS_TOP_DEF=$(ECO_BUILD)/final.def \
	  TARGETS_BUILD=$(ECO_BUILD)/targets || status=1; \
	$(MAKE) equivalence-eco || status=1; \
	$(MAKE) reset-sim-top RESET_BUILD=$(ECO_BUILD)/checks/reset RESET_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	  RESET_CHANNEL_NETLIST=$(ECO_CHANNEL_NETLIST) || status=1; \
	$(MAKE) scan-sim-top SCAN_BUILD=$(ECO_BUILD)/checks/scan SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	  SCAN_CHANNEL_NETLIST=$(ECO_CHANNEL_NETLIST) || status=1; \
	exit $$status

# FROZEN TABLE
# The [frozen] exceptions of the ECO's sign-off come from its log. The check fails when the
# committed table differs from the one this layout gives.
eco-frozen:
	python3 flow/trig_delay/frozen_table.py --log $(ECO_BUILD)/layout/eco.log --start $(TOP_BUILD)/final.def \
	  --out signoff/sde_top_trig_delay.frozen.toml

eco-frozen-check:
	python3 flow/trig_delay/frozen_table.py --log $(ECO_BUILD)/layout/eco.log --start $(TOP_BUILD)/final.def \
	  --out $(ECO_BUILD)/frozen.toml
	cmp $(ECO_BUILD)/frozen.toml signoff/sde_top_trig_delay.frozen.toml

# PICTURE OF THE ECO'S REGION
# The patch's gates and registers among the partitions, for the run record (ECO_IMAGE names it).
ECO_IMAGE ?= runs/images/sde_top_trig_delay_eco.png

eco-image:
	mkdir -p $(dir $(ECO_IMAGE))
	ECO_IMAGE_DEF=$(ECO_BUILD)/final.def ECO_IMAGE_LEFS=$(TOP_VIEWS)/sde_channel.lef ECO_IMAGE_PNG=$(CURDIR)/$(ECO_IMAGE) \
	  $(TOP_IMAGE_RUN) flow/trig_delay/eco_image.tcl > $(ECO_BUILD)/eco_image.log 2>&1
	@grep "eco image" $(ECO_BUILD)/eco_image.log
