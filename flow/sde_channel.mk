# CHANNEL PARTITION
SDE_CHANNEL_BUILD = build/sde_channel
SDE_CHANNEL_CONFIG = flow/sde_channel/config.mk
SDE_CHANNEL_RESULTS = $(CURDIR)/$(SDE_CHANNEL_BUILD)/flow/results/asap7/sde_channel/base
SDE_CHANNEL_SDC = flow/sdc/sde_channel_func.sdc
SDE_CHANNEL_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sde_channel.json'))['files']))")
# DFFHQx4 has no scan twin; the list is given on the flow's command line because the platform overwrites it.
SDE_CHANNEL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PYTHON ?= python3

include tools/flow.mk

.PHONY: sde_channel-synth sde_channel-floorplan sde_channel-place sde_channel-image sde_channel-check
.PHONY: sde_channel-results sde_channel-stale sde_channel-floorplan-run sde_channel-place-run sde_channel-place-timing
.PHONY: sde_channel-cts sde_channel-cts-run sde_channel-cts-timing sde_channel-clean
.PHONY: sde_channel-route sde_channel-route-run sde_channel-final sde_channel-final-run
.PHONY: sde_channel-views sde_channel-views-run sde_channel-final-timing

# STAGE INPUTS
# The flow follows its own results only, so a stage whose settings or hooks have changed in content
# since its results were made is cleared with every later stage, and the next run starts there. A
# stamp beside the results keeps the inputs' checksums of each stage.
SDE_CHANNEL_FLOORPLAN_INPUTS = $(sort flow/sde_channel/config.mk $(SDE_CHANNEL_CONFIG)) flow/sde_channel/pins.tcl flow/sde_channel/scan_swap.tcl \
  flow/sde_channel/macros.tcl flow/sde_channel/regions.tcl flow/sde_channel/pdn.tcl
SDE_CHANNEL_PLACE_INPUTS = flow/sde_channel/scan_stitch.tcl flow/sde_channel/place_repair.tcl
SDE_CHANNEL_CTS_INPUTS = flow/sde_channel/cts_setup.tcl flow/sde_channel/cts_ports.tcl flow/sde_channel/scan_restitch.tcl
SDE_CHANNEL_ROUTE_INPUTS = flow/sde_channel/route_setup.tcl flow/sde_channel/route_finish.tcl

sde_channel-stale: sde_channel-results
	@restart() { \
	  first=$(SDE_CHANNEL_RESULTS)/$$1; stage=$${1%%_*}; shift; \
	  stamp=$(SDE_CHANNEL_RESULTS)/.inputs_$$stage.sha256; \
	  sums=$$(sha256sum "$$@"); \
	  if [ -e $$first ] && [ -e $$stamp ] && [ "$$sums" != "$$(cat $$stamp)" ]; then \
	    echo "the inputs of stage $$stage changed: the layout restarts there"; \
	    for later in 2 3 4 5 6; do [ $$later -lt $$stage ] || rm -f $(SDE_CHANNEL_RESULTS)/$${later}_*; done; \
	  fi; \
	  echo "$$sums" > $$stamp; \
	}; \
	restart 2_1_floorplan.odb $(SDE_CHANNEL_FLOORPLAN_INPUTS); \
	restart 3_1_place_gp_skip_io.odb $(SDE_CHANNEL_PLACE_INPUTS); \
	restart 4_1_cts.odb $(SDE_CHANNEL_CTS_INPUTS); \
	restart 5_1_grt.odb $(SDE_CHANNEL_ROUTE_INPUTS)

sde_channel-synth: $(SDE_CHANNEL_BUILD)/synth.v

sde_channel-floorplan: sde_channel-floorplan-run
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(SDE_CHANNEL_BUILD)/2_floorplan.def

sde_channel-place: sde_channel-place-run
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(SDE_CHANNEL_BUILD)/2_floorplan.def $(SDE_CHANNEL_BUILD)/3_3_place_gp.def $(SDE_CHANNEL_BUILD)/3_place.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sde_channel-place-timing

sde_channel-cts: sde_channel-cts-run
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sde_channel-cts-timing

sde_channel-route: sde_channel-route-run
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(SDE_CHANNEL_BUILD)/5_route.def

# The paths of the final DEF and GDS are those that the sign-off configuration names.
sde_channel-final: sde_channel-final-run
	cp $(SDE_CHANNEL_RESULTS)/6_final.def $(SDE_CHANNEL_BUILD)/final.def
	cp $(SDE_CHANNEL_RESULTS)/6_final.gds $(SDE_CHANNEL_BUILD)/final.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sde_channel-final-timing

# Timing views are written from the channel's SDC without its driving cells, which the top replaces
# with its own drivers.
$(SDE_CHANNEL_BUILD)/views/sde_channel_views.sdc: $(SDE_CHANNEL_SDC)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

# The abstract keeps the wires that land on each pin as obstructions over the pin, which would shut the
# top's router out; they are cut back to the pin's spacing.
sde_channel-views: sde_channel-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sde_channel-views-run
	$(PYTHON) flow/sde_channel/abstract_pins.py $(SDE_CHANNEL_BUILD)/views/sde_channel.lef

sde_channel-image: $(SDE_CHANNEL_BUILD)/2_floorplan.def $(SDE_CHANNEL_BUILD)/3_place.def
	mkdir -p runs/images
	for stage in floorplan place; do \
	  def=$(SDE_CHANNEL_BUILD)/2_floorplan.def; [ $$stage = place ] && def=$(SDE_CHANNEL_BUILD)/3_place.def; \
	  QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$def LAYOUT_IMAGE=$(CURDIR)/runs/images/sde_channel_$$stage.png \
	    openroad -exit flow/sde_channel/image.tcl > $(SDE_CHANNEL_BUILD)/image_$$stage.log 2>&1 || exit 1; \
	done

sde_channel-check: $(SDE_CHANNEL_BUILD)/3_place.def
	$(PYTHON) flow/sde_channel/check_floorplan.py --def $< --config flow/sde_channel/config.mk

sde_channel-clean:
	rm -rf $(SDE_CHANNEL_BUILD)/flow $(SDE_CHANNEL_BUILD)/*.def $(SDE_CHANNEL_BUILD)/*.def.log
