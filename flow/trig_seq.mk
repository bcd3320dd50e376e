# RELEASE 1.3.1: THE TRIGGER SEQUENCER'S HEAD, IN A NEW LAYOUT OF THE TOP
# The sequencer's patches in eco/trig_seq go onto a copy of rtl/, tb/, model/ and tests/ after
# release 1.2's patches (build/trig_seq/src). The top is laid out again from that RTL by the top's
# flow in its own build folder, build/sde_top_1_3_1, under release 1.3's partition. The released
# top (release 1.2's ECO'd layout) stays the reference for the ports, pins and outline.
SEQ_NAME := trig_seq
SEQ_CONFIG := sde_top_1_3_1
SEQ_SRC := $(BUILD)/$(SEQ_NAME)/src
SEQ_TOP := $(abspath $(BUILD)/$(SEQ_CONFIG))
SEQ_RESULTS := $(SEQ_TOP)/orfs/results/asap7/sde_top/base
SEQ_SIGNOFF := $(BUILD)/signoff/$(SEQ_CONFIG)
SEQ_PATCHES := $(foreach eco,trig_delay trig_seq,$(foreach kind,rtl bench model,eco/$(eco)/$(kind).patch))
SEQ_TOP_MAKE = $(MAKE) TOP_BUILD=$(SEQ_TOP) TOP_CONFIG=$(abspath flow/sde_top_1_3_1/config.mk) \
  TOP_RTL="$$(ls $(SEQ_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')"
SEQ_CHANNEL_NETLIST = $(BUILD)/sde_channel/flow/results/asap7/sde_channel/base/6_final.v
SEQ_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/$(SEQ_NAME)/design.json'))['files']))")

.PHONY: seq-pins seq-pins-check seq-src seq-flow seq-checks seq-bench seq-early seq-layout-ci seq-mutants seq-netlist-checks seq-pictures

# PINS
# The released top's signal pins, each with its layer and box, written from its routed layout (make
# eco) and committed; the check fails when the committed file differs from the layout's. The supply
# pins come from the grid, as in every layout of the top.
SEQ_PINS := flow/sde_top_1_3_1/pins.tcl
SEQ_PINS_HEADER := \# The released top's pins, written by make seq-pins from release 1.2's ECO'd layout. Do not edit.

define seq_pins_write
	mkdir -p $(BUILD)/$(SEQ_NAME)
	TOP_STAGE_DB=$(ECO_RESULTS)/6_final.odb TOP_PINS_TCL=$(BUILD)/$(SEQ_NAME)/pins_raw.tcl \
	  $(TOP_PNR_RUN) flow/sde_top/write_pins.tcl > $(BUILD)/$(SEQ_NAME)/pins.log 2>&1
	{ echo "$(SEQ_PINS_HEADER)"; cat $(BUILD)/$(SEQ_NAME)/pins_raw.tcl; } > $(1)
	test $$(grep -c "^released_pin " $(1)) -gt 0
endef

seq-pins:
	$(call seq_pins_write,$(SEQ_PINS))

seq-pins-check:
	$(call seq_pins_write,$(BUILD)/$(SEQ_NAME)/pins.tcl)
	cmp $(BUILD)/$(SEQ_NAME)/pins.tcl $(SEQ_PINS)

seq-src:
	$(MAKE) ECO_NAME=$(SEQ_NAME) ECO_PATCHES="$(SEQ_PATCHES)" eco-src

# LAYOUT
# The top's whole flow, from the views of the partition to the final layout, on the copy that make
# seq-src wrote.
seq-flow:
	test -d $(SEQ_SRC)/rtl
	$(SEQ_TOP_MAKE) flow-ci-top

# OWN CHECKS OF THE 1.3.1 TOP
# Flat timing with the partition, the clock, layout and drop targets fed at the bumps' landings,
# equivalence to the patched RTL, the four-state reset and scan shift simulations, the flow's hold
# against the sign-off's, and the landing supply file against the floorplan. Each runs even when an
# earlier one failed, and the goal fails if any did.
seq-checks:
	status=0; \
	$(SEQ_TOP_MAKE) sde_top_1_3-bumps-check || status=1; \
	$(MAKE) targets-signoff TARGETS_TOP_RESULTS=$(SEQ_RESULTS) TARGETS_TOP_DEF=$(SEQ_TOP)/final.def \
	  TARGETS_PARTITION_LEF=$(SEQ_TOP)/views/sde_channel.lef TARGETS_PARTITION_VIEWS=$(SEQ_TOP)/views \
	  TARGETS_SOURCES=$(R13_SUPPLY) TARGETS_BUILD=$(SEQ_TOP)/targets || status=1; \
	$(MAKE) seq-netlist-checks SEQ_NETLIST=$(SEQ_RESULTS)/6_final.v SEQ_CHECKS=$(SEQ_TOP)/checks || status=1; \
	$(SEQ_TOP_MAKE) sde_top-hold-gap TOP_GAP_SIGNOFF=$(SEQ_SIGNOFF) || status=1; \
	exit $$status

# Equivalence of a netlist of the 1.3.1 top to the patched RTL, and its reset and scan simulations.
SEQ_NETLIST ?= $(SEQ_TOP)/last.v
SEQ_CHECKS ?= $(SEQ_TOP)/checks_last

seq-netlist-checks:
	status=0; \
	$(MAKE) ECO_NAME=$(SEQ_NAME) equivalence-eco EQCHECK_ECO_NETLIST=$(SEQ_NETLIST) || status=1; \
	$(MAKE) reset-sim-top RESET_BUILD=$(SEQ_CHECKS)/reset RESET_TOP_NETLIST=$(SEQ_NETLIST) \
	  RESET_CHANNEL_NETLIST=$(SEQ_CHANNEL_NETLIST) || status=1; \
	$(MAKE) scan-sim-top SCAN_BUILD=$(SEQ_CHECKS)/scan SCAN_TOP_NETLIST=$(SEQ_NETLIST) \
	  SCAN_CHANNEL_NETLIST=$(SEQ_CHANNEL_NETLIST) || status=1; \
	exit $$status

# IN CI
# The patched copy's model tests and its bench with the lock and design checks; the early check on
# the placed top; the layout checks of the sign-off command on the routed top; coverage and mutants.
seq-bench: seq-src
	cd $(SEQ_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model
	signoff run signoff/$(SEQ_CONFIG).toml --only lock,design,bench -j $(BENCH_CORES) --out $(BUILD)/ci/$(SEQ_CONFIG).bench

seq-early:
	signoff run signoff/$(SEQ_CONFIG).toml --early $(SEQ_TOP)/3_6_place_repair_timing.def -j $(EARLY_CORES) \
	  --out $(BUILD)/ci/$(SEQ_CONFIG).early

seq-layout-ci:
	$(MAKE) sde_top-bumps-check
	$(SEQ_TOP_MAKE) sde_top_1_3-bumps-check
	signoff run signoff/$(SEQ_CONFIG).toml --only placement,macros,grid,routing,slack -j $(LAYOUT_CORES) \
	  --out $(BUILD)/ci/$(SEQ_CONFIG).layout

seq-mutants:
	signoff run signoff/$(SEQ_CONFIG).toml --only coverage,mutants -j $(MUTANT_CORES) --out $(BUILD)/ci/$(SEQ_CONFIG).mutants

# PICTURES
seq-pictures:
	mkdir -p runs/images
	klayout -zz -r flow/images/merged_image.py -rd gds=$(SEQ_TOP)/final.gds -rd def=$(SEQ_TOP)/final.def \
	  -rd png=runs/images/$(SEQ_CONFIG)_merged.png -rd width=1000 > $(SEQ_TOP)/merged_image.log 2>&1
