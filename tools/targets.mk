TARGETS_LAYPNR ?= /usr/local/bin/laypnr
TARGETS_THREADS ?= 4
TARGETS_BUILD ?= build/targets
TARGETS_PYTHON ?= python3
TARGETS_RUN = $(TARGETS_LAYPNR) -exit -no_init -threads $(TARGETS_THREADS)

# LAYOUTS
# The final layouts when they exist, else the placed ones. Any of these can be given on make's command line.
TARGETS_TOP_RESULTS = build/sde_top/orfs/results/asap7/sde_top/base
TARGETS_CHANNEL_RESULTS = build/sde_channel/flow/results/asap7/sde_channel/base
TARGETS_TOP_DEF ?= $(firstword $(wildcard build/sde_top/final.def build/sde_top/3_6_place_repair_timing.def))
TARGETS_CHANNEL_DEF ?= $(firstword $(wildcard build/sde_channel/final.def build/sde_channel/3_place.def))
TARGETS_PARTITION_LEF ?= build/sde_top/views/sde_channel.lef
TARGETS_TOP_NETLIST ?= $(wildcard $(TARGETS_TOP_RESULTS)/6_final.v)
TARGETS_TOP_SPEF ?= $(wildcard $(TARGETS_TOP_RESULTS)/6_final.spef)
TARGETS_CHANNEL_NETLIST ?= $(wildcard $(TARGETS_CHANNEL_RESULTS)/6_final.v)
TARGETS_CHANNEL_SPEF ?= $(wildcard $(TARGETS_CHANNEL_RESULTS)/6_final.spef)

TARGETS_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
TARGETS_CELL_LEFS = $(addprefix $(TARGETS_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x28.lef)

# A level without extracted parasitics is timed on a netlist and estimates written from its DEF.
TARGETS_ESTIMATES = $(TARGETS_BUILD)/estimates
TARGETS_FLAT_TOP_NETLIST = $(if $(TARGETS_TOP_SPEF),$(TARGETS_TOP_NETLIST),$(TARGETS_ESTIMATES)/sde_top.v)
TARGETS_FLAT_TOP_SPEF = $(or $(TARGETS_TOP_SPEF),$(TARGETS_ESTIMATES)/sde_top.spef)
TARGETS_FLAT_CHANNEL_NETLIST = $(if $(TARGETS_CHANNEL_SPEF),$(TARGETS_CHANNEL_NETLIST),$(TARGETS_ESTIMATES)/sde_channel.v)
TARGETS_FLAT_CHANNEL_SPEF = $(or $(TARGETS_CHANNEL_SPEF),$(TARGETS_ESTIMATES)/sde_channel.spef)
TARGETS_PARASITICS = $(if $(and $(TARGETS_TOP_SPEF),$(TARGETS_CHANNEL_SPEF)),extracted,estimated) \
  (top $(if $(TARGETS_TOP_SPEF),extracted,estimated from placement), \
  channel $(if $(TARGETS_CHANNEL_SPEF),extracted,estimated from placement))
TARGETS_FLAT_ENV = FLAT_TOP_NETLIST=$(TARGETS_FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(TARGETS_FLAT_TOP_SPEF) \
  FLAT_CHANNEL_NETLIST=$(TARGETS_FLAT_CHANNEL_NETLIST) FLAT_CHANNEL_SPEF=$(TARGETS_FLAT_CHANNEL_SPEF) \
  FLAT_PARASITICS="$(strip $(TARGETS_PARASITICS))"

# sign-off runs also require extracted parasitics and built trees
TARGETS_STRICT ?=

.PHONY: targets targets-signoff targets-estimates targets-flat-timing targets-clock targets-layout targets-test

targets-estimates:
	mkdir -p $(TARGETS_ESTIMATES)
	@if [ -z "$(TARGETS_TOP_SPEF)" ]; then \
	  echo "sde_top: no extracted parasitics, estimating from $(TARGETS_TOP_DEF)"; \
	  ESTIMATE_LEFS="$(TARGETS_CELL_LEFS) $(TARGETS_PARTITION_LEF)" ESTIMATE_DEF=$(TARGETS_TOP_DEF) \
	  ESTIMATE_SPEF=$(TARGETS_ESTIMATES)/sde_top.spef ESTIMATE_NETLIST=$(TARGETS_ESTIMATES)/sde_top.v \
	  $(TARGETS_RUN) signoff/scripts/level_estimate.tcl > $(TARGETS_ESTIMATES)/sde_top.log 2>&1 || \
	  { tail -5 $(TARGETS_ESTIMATES)/sde_top.log; exit 1; }; \
	fi
	@if [ -z "$(TARGETS_CHANNEL_SPEF)" ]; then \
	  echo "sde_channel: no extracted parasitics, estimating from $(TARGETS_CHANNEL_DEF)"; \
	  ESTIMATE_LEFS="$(TARGETS_CELL_LEFS)" ESTIMATE_DEF=$(TARGETS_CHANNEL_DEF) \
	  ESTIMATE_SPEF=$(TARGETS_ESTIMATES)/sde_channel.spef ESTIMATE_NETLIST=$(TARGETS_ESTIMATES)/sde_channel.v \
	  $(TARGETS_RUN) signoff/scripts/level_estimate.tcl > $(TARGETS_ESTIMATES)/sde_channel.log 2>&1 || \
	  { tail -5 $(TARGETS_ESTIMATES)/sde_channel.log; exit 1; }; \
	fi

# FLAT TIMING
# One session a mode and corner; each report keeps its session log beside it for the SDC check.
targets-flat-timing: targets-estimates
	rm -f $(TARGETS_BUILD)/flat_timing_*
	for mode in func shift; do for corner in slow fast; do \
	  $(TARGETS_FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=flow/sdc/sde_top_$$mode.sdc \
	  FLAT_REPORT=$(TARGETS_BUILD)/flat_timing_$${mode}_$$corner.txt \
	  $(TARGETS_RUN) signoff/scripts/flat_timing.tcl > $(TARGETS_BUILD)/flat_timing_$${mode}_$$corner.log 2>&1 || \
	  { tail -5 $(TARGETS_BUILD)/flat_timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(TARGETS_PYTHON) signoff/scripts/flat_timing_check.py $(TARGETS_STRICT) $(TARGETS_BUILD)/flat_timing_*.txt \
	  > $(TARGETS_BUILD)/flat_timing.txt; status=$$?; cat $(TARGETS_BUILD)/flat_timing.txt; exit $$status

# CLOCK TREE
targets-clock: targets-estimates
	rm -f $(TARGETS_BUILD)/flat_clock_*
	for corner in slow fast; do \
	  $(TARGETS_FLAT_ENV) FLAT_CORNER=$$corner FLAT_SDC=flow/sdc/sde_top_func.sdc \
	  FLAT_REPORT=$(TARGETS_BUILD)/flat_clock_$$corner.txt \
	  $(TARGETS_RUN) signoff/scripts/flat_clock.tcl > $(TARGETS_BUILD)/flat_clock_$$corner.log 2>&1 || \
	  { tail -5 $(TARGETS_BUILD)/flat_clock_$$corner.log; exit 1; }; \
	done
	$(TARGETS_PYTHON) signoff/scripts/clock_targets.py $(TARGETS_STRICT) $(TARGETS_BUILD)/flat_clock_*.txt \
	  > $(TARGETS_BUILD)/clock.txt; status=$$?; cat $(TARGETS_BUILD)/clock.txt; exit $$status

# AREA, VT AND OUTLINE
targets-layout:
	mkdir -p $(TARGETS_BUILD)
	$(TARGETS_PYTHON) signoff/scripts/layout_targets.py --top-def $(TARGETS_TOP_DEF) --channel-def $(TARGETS_CHANNEL_DEF) \
	  $(addprefix --lef ,$(TARGETS_CELL_LEFS)) > $(TARGETS_BUILD)/layout.txt; status=$$?; \
	  cat $(TARGETS_BUILD)/layout.txt; exit $$status

# Every target runs, and the goal fails if any of them did.
targets:
	status=0; \
	for goal in targets-layout targets-flat-timing targets-clock; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$goal || status=1; \
	done; \
	exit $$status

targets-signoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) targets TARGETS_STRICT=--signoff

targets-test:
	$(TARGETS_PYTHON) -m pytest -q -p no:cacheprovider tests/targets
