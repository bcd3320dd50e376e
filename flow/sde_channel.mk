# CHANNEL PARTITION
SDE_CHANNEL_BUILD = build/sde_channel
SDE_CHANNEL_RESULTS = $(CURDIR)/$(SDE_CHANNEL_BUILD)/flow/results/asap7/sde_channel/base
SDE_CHANNEL_SDC = flow/sdc/sde_channel_func.sdc
SDE_CHANNEL_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sde_channel.json'))['files']))")
# DFFHQx4 has no scan twin; the list is given on the flow's command line because the platform overwrites it.
SDE_CHANNEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PYTHON ?= python3

include tools/flow.mk

.PHONY: sde_channel-synth sde_channel-floorplan sde_channel-place sde_channel-image sde_channel-check
.PHONY: sde_channel-results sde_channel-floorplan-run sde_channel-place-run sde_channel-place-timing
.PHONY: sde_channel-cts sde_channel-cts-run sde_channel-cts-timing sde_channel-clean

sde_channel-synth: $(SDE_CHANNEL_BUILD)/synth.v

sde_channel-floorplan: sde_channel-floorplan-run
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(SDE_CHANNEL_BUILD)/2_floorplan.def

sde_channel-place: sde_channel-place-run
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(SDE_CHANNEL_BUILD)/2_floorplan.def $(SDE_CHANNEL_BUILD)/3_3_place_gp.def $(SDE_CHANNEL_BUILD)/3_place.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sde_channel-place-timing

# a first clock tree, not yet balanced
sde_channel-cts: sde_channel-cts-run
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sde_channel-cts-timing

sde_channel-image: $(SDE_CHANNEL_BUILD)/2_floorplan.def $(SDE_CHANNEL_BUILD)/3_place.def
	mkdir -p runs/images
	for stage in floorplan place; do \
	  def=$(SDE_CHANNEL_BUILD)/2_floorplan.def; [ $$stage = place ] && def=$(SDE_CHANNEL_BUILD)/3_place.def; \
	  QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$def LAYOUT_IMAGE=$(CURDIR)/runs/images/sde_channel_$$stage.png \
	    openroad -exit flow/sde_channel/image.tcl > $(SDE_CHANNEL_BUILD)/image_$$stage.log 2>&1 || exit 1; \
	done

sde_channel-check: $(SDE_CHANNEL_BUILD)/3_place.def
	$(PYTHON) flow/sde_channel/check_floorplan.py --def $< --config flow/sde_channel/config.mk

# The flow does not follow the hook scripts, so a changed hook needs a clean layout.
sde_channel-clean:
	rm -rf $(SDE_CHANNEL_BUILD)/flow $(SDE_CHANNEL_BUILD)/*.def $(SDE_CHANNEL_BUILD)/*.def.log
