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
TARGETS_PARTITION_VIEWS ?= build/sde_top/views
TARGETS_SOURCES ?= signoff/sde_top.power.toml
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

# SNAPSHOT
# Other runs rewrite the layouts while these checks run, so every session reads copies taken once,
# and each report names their sources.
TARGETS_SNAP = $(TARGETS_BUILD)/snap
TARGETS_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null),+local)
TARGETS_FLAT_ENV = FLAT_TOP_NETLIST=$(TARGETS_SNAP)/sde_top.v FLAT_TOP_SPEF=$(TARGETS_SNAP)/sde_top.spef \
  FLAT_CHANNEL_NETLIST=$(TARGETS_SNAP)/sde_channel.v FLAT_CHANNEL_SPEF=$(TARGETS_SNAP)/sde_channel.spef \
  FLAT_PARASITICS="$$(cat $(TARGETS_SNAP)/parasitics.txt)" FLAT_SOURCES=$(TARGETS_SNAP)/source.txt FLAT_COMMIT=$(TARGETS_COMMIT)

TARGETS_MODES = func shift
TARGETS_CORNERS = slow fast
TARGETS_TIMING_REPORTS = $(foreach mode,$(TARGETS_MODES),$(foreach corner,$(TARGETS_CORNERS),\
  $(TARGETS_BUILD)/flat_timing_$(mode)_$(corner).txt))
TARGETS_VIEW_REPORTS = $(foreach mode,$(TARGETS_MODES),$(TARGETS_BUILD)/view_hold_$(mode)_fast.txt)
TARGETS_CLOCK_REPORTS = $(foreach corner,$(TARGETS_CORNERS),$(TARGETS_BUILD)/flat_clock_$(corner).txt)

# sign-off runs also require extracted parasitics and built trees
TARGETS_STRICT ?=


.PHONY: targets-ir targets-ir-split
.PHONY: targets targets-signoff targets-estimates targets-snapshot targets-flat-timing targets-clock targets-layout \
  targets-test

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

# With TARGETS_SNAP_KEEP set, an existing snapshot is used as it is, whatever the layouts are now.
targets-snapshot: $(if $(TARGETS_SNAP_KEEP),,targets-estimates)
	@if [ -n "$(TARGETS_SNAP_KEEP)" ] && [ -f $(TARGETS_SNAP)/source.txt ]; then \
	  echo "using the layouts copied in $(TARGETS_SNAP)"; exit 0; fi; \
	$(TARGETS_PYTHON) signoff/scripts/snapshot.py --into $(TARGETS_SNAP) \
	  --level sde_top=sde_top.v,sde_top.spef --level sde_channel=sde_channel.v,sde_channel.spef \
	  sde_top.v=$(TARGETS_FLAT_TOP_NETLIST) sde_top.spef=$(TARGETS_FLAT_TOP_SPEF) \
	  sde_channel.v=$(TARGETS_FLAT_CHANNEL_NETLIST) sde_channel.spef=$(TARGETS_FLAT_CHANNEL_SPEF) \
	  $(foreach corner,$(TARGETS_CORNERS),sde_channel_$(corner).lib=$(TARGETS_PARTITION_VIEWS)/sde_channel_$(corner).lib) && \
	echo "$(strip $(TARGETS_PARASITICS))" > $(TARGETS_SNAP)/parasitics.txt

# FLAT TIMING
# One session a mode and corner, each report with its session log beside it for the SDC check. The
# same top is then timed through the partition's fast view, for the hold that the top alone sees.
$(TARGETS_BUILD)/flat_timing_%.txt: targets-snapshot
	rm -f $(basename $@).*
	$(TARGETS_FLAT_ENV) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SDC=flow/sdc/sde_top_$(word 1,$(subst _, ,$*)).sdc FLAT_REPORT=$@ \
	  $(TARGETS_RUN) signoff/scripts/flat_timing.tcl > $(basename $@).log 2>&1 || \
	  { tail -5 $(basename $@).log; rm -f $@; exit 1; }

$(TARGETS_BUILD)/view_hold_%.txt: targets-snapshot
	rm -f $(basename $@).*
	$(TARGETS_FLAT_ENV) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SDC=flow/sdc/sde_top_$(word 1,$(subst _, ,$*)).sdc FLAT_REPORT=$@ \
	  FLAT_CHANNEL_VIEW=$(TARGETS_SNAP)/sde_channel_$(word 2,$(subst _, ,$*)).lib \
	  $(TARGETS_RUN) signoff/scripts/view_hold.tcl > $(basename $@).log 2>&1 || \
	  { tail -5 $(basename $@).log; rm -f $@; exit 1; }

targets-flat-timing: $(TARGETS_TIMING_REPORTS) $(TARGETS_VIEW_REPORTS)
	$(TARGETS_PYTHON) signoff/scripts/flat_timing_check.py $(TARGETS_STRICT) $(TARGETS_TIMING_REPORTS) \
	  $(addprefix --view ,$(TARGETS_VIEW_REPORTS)) > $(TARGETS_BUILD)/flat_timing.txt; \
	  status=$$?; cat $(TARGETS_BUILD)/flat_timing.txt; exit $$status

# CLOCK TREE
$(TARGETS_BUILD)/flat_clock_%.txt: targets-snapshot
	rm -f $(basename $@).*
	$(TARGETS_FLAT_ENV) FLAT_CORNER=$* FLAT_SDC=flow/sdc/sde_top_func.sdc FLAT_REPORT=$@ \
	  $(TARGETS_RUN) signoff/scripts/flat_clock.tcl > $(basename $@).log 2>&1 || \
	  { tail -5 $(basename $@).log; rm -f $@; exit 1; }

targets-clock: $(TARGETS_CLOCK_REPORTS)
	$(TARGETS_PYTHON) signoff/scripts/clock_targets.py $(TARGETS_STRICT) $(TARGETS_CLOCK_REPORTS) \
	  > $(TARGETS_BUILD)/clock.txt; status=$$?; cat $(TARGETS_BUILD)/clock.txt; exit $$status

# AREA, VT AND OUTLINE
targets-layout:
	mkdir -p $(TARGETS_BUILD)
	$(TARGETS_PYTHON) signoff/scripts/layout_targets.py --top-def $(TARGETS_TOP_DEF) --channel-def $(TARGETS_CHANNEL_DEF) \
	  $(addprefix --lef ,$(TARGETS_CELL_LEFS)) > $(TARGETS_BUILD)/layout.txt; status=$$?; \
	  cat $(TARGETS_BUILD)/layout.txt; exit $$status

# Every target runs, and the goal fails if any of them did. The layouts are copied once, so that the
# clock and timing reports read the same ones even while a layout run rewrites them.
# PARTITION SUPPLY DROP
# The top's grid at the partitions' pins, each partition's current (its own run's power, from
# runs/signoff.csv) drawn evenly along its pin straps.
TARGETS_CHANNEL_POWER_MW = $(shell awk -F, '$$1 == "sde_channel" && $$2 == "power_mw" {print $$3}' runs/signoff.csv 2>/dev/null)

targets-ir:
	mkdir -p $(TARGETS_BUILD)
	@if [ -z "$(TARGETS_CHANNEL_POWER_MW)" ]; then echo "FAIL  runs/signoff.csv has no power_mw for sde_channel"; exit 1; fi
	OMP_NUM_THREADS=$(TARGETS_THREADS) OPENBLAS_NUM_THREADS=$(TARGETS_THREADS) \
	$(TARGETS_PYTHON) signoff/scripts/partition_ir.py --def $(TARGETS_TOP_DEF) --lef $(TARGETS_PARTITION_LEF) \
	  --sources $(TARGETS_SOURCES) --power-mw $(TARGETS_CHANNEL_POWER_MW) > $(TARGETS_BUILD)/partition_ir.txt; status=$$?; \
	  cat $(TARGETS_BUILD)/partition_ir.txt; exit $$status

# DROP SPLIT
# The same grid with the sign-off check's sink, each strap's current at its middle, and the drop at
# the worst node of u_ch4 (VDD), u_ch0 (VSS) and the worse east partition split by resistor class.
# The one-point supply file always names the bumps for the spreading class, whichever file feeds.
TARGETS_IR_SOURCES ?= $(TARGETS_SOURCES)
TARGETS_IR_BUMPS ?= signoff/sde_top.power.toml
TARGETS_IR_SPLIT_OPTIONS ?= --extra-pairs 2 4 --feed-box --plan flow/sde_top/supply_plan.tcl
TARGETS_IR_SPLIT_REPORT = $(TARGETS_BUILD)/partition_ir_split_$(basename $(notdir $(TARGETS_IR_SOURCES))).txt

targets-ir-split:
	mkdir -p $(TARGETS_BUILD)
	@if [ -z "$(TARGETS_CHANNEL_POWER_MW)" ]; then echo "FAIL  runs/signoff.csv has no power_mw for sde_channel"; exit 1; fi
	OMP_NUM_THREADS=$(TARGETS_THREADS) OPENBLAS_NUM_THREADS=$(TARGETS_THREADS) \
	$(TARGETS_PYTHON) signoff/scripts/partition_ir_split.py --def $(TARGETS_TOP_DEF) --lef $(TARGETS_PARTITION_LEF) \
	  --sources $(TARGETS_IR_SOURCES) --bumps $(TARGETS_IR_BUMPS) --power-mw $(TARGETS_CHANNEL_POWER_MW) \
	  $(TARGETS_IR_SPLIT_OPTIONS) > $(TARGETS_IR_SPLIT_REPORT) 2>&1; status=$$?; \
	  cat $(TARGETS_IR_SPLIT_REPORT); exit $$status

targets:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) targets-snapshot
	status=0; \
	for goal in targets-layout targets-flat-timing targets-clock targets-ir; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$goal TARGETS_SNAP_KEEP=1 || status=1; \
	done; \
	exit $$status

targets-signoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) targets TARGETS_STRICT=--signoff

targets-test:
	$(TARGETS_PYTHON) -m pytest -q -p no:cacheprovider tests/targets
