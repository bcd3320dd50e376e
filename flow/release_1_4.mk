# RELEASE 1.4: DYNAMIC POWER AT THE WORKLOAD
# One source copy of rtl/, tb/, model/ and tests/ under build/power/src, with the trigger delay
# patches and then the power patches applied. The 1.4 partition and the 1.4 top both name its
# partition files, at the same paths.
POWER_NAME := power
POWER_DIR := eco/$(POWER_NAME)
POWER_BUILD := $(BUILD)/$(POWER_NAME)
POWER_SRC := $(POWER_BUILD)/src
POWER_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch $(ECO_DIR)/model.patch $(sort $(wildcard $(POWER_DIR)/*.patch))

.PHONY: power-src

power-src:
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cp -r rtl tb model tests $(POWER_SRC)/
	for patch in $(POWER_PATCHES); do \
	  patch -d $(POWER_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done

# BENCHES ON THE 1.4 SOURCE COPY
# Both benches with the unit assertions bound in, on the partition files of the 1.4 copy.
POWER_CHANNEL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sde_channel_1_4.json'))['files']))")
POWER_TOP_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(POWER_DIR)/design.json'))['files']))")

.PHONY: power-bench-assertions

power-bench-assertions:
	test -d $(POWER_SRC)/rtl
	$(call bench_runs,designs/sde_channel_1_4.json,sde_channel_tb,$(POWER_CHANNEL_FILES),$(BENCH_BUILD)/sde_channel_1_4)
	$(call bench_runs,$(POWER_DIR)/design.json,sde_top_tb,$(POWER_TOP_FILES),$(BENCH_BUILD)/sde_top_1_4,$(POWER_SRC)/tb/sde_top_tb.sv)

# THE 1.4 PARTITION
# The partition's own rules and scripts, run again in a build folder of its own on the partition
# files of the 1.4 copy, with flow/sde_channel_1_4/config.mk as the overlay of its settings.
CH14_BUILD := $(BUILD)/sde_channel_1_4
CH14_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) SDE_CHANNEL_BUILD=$(CH14_BUILD) \
  SDE_CHANNEL_CONFIG=flow/sde_channel_1_4/config.mk SDE_CHANNEL_RTL="$(POWER_CHANNEL_FILES)" \
  SDE_CHANNEL_CTS_INPUTS="$(SDE_CHANNEL_CTS_INPUTS) flow/sde_channel_1_4/cts_setup.tcl" \
  CHANNEL_BUILD=$(CURDIR)/$(CH14_BUILD)

.PHONY: sde_channel_1_4-synth sde_channel_1_4-place sde_channel_1_4-cts sde_channel_1_4-route \
  sde_channel_1_4-views sde_channel_1_4-check

sde_channel_1_4-synth sde_channel_1_4-place sde_channel_1_4-cts sde_channel_1_4-route sde_channel_1_4-views \
  sde_channel_1_4-check:
	test -d $(POWER_SRC)/rtl
	$(CH14_MAKE) $(patsubst sde_channel_1_4-%,sde_channel-%,$@)

# GATE DUTY
# Each clock gate's enable duty in the partition's workload run, on the 1.4 copy, where every gate
# enable equals the load enable of its register group.
POWER_DUTY := $(POWER_BUILD)/duty

.PHONY: power-duty

power-duty:
	test -d $(POWER_SRC)/rtl
	mkdir -p $(POWER_DUTY)
	$(BENCH_SIM) sde_channel_tb $(POWER_CHANNEL_FILES) $(BENCH_MODELS) tests/power/gate_duty.sv tb/sde_channel_tb.sv \
	  +test=workload +period_ns=0.909 < /dev/null > $(POWER_DUTY)/workload.log 2>&1
	grep -q "^BENCH PASS" $(POWER_DUTY)/workload.log
	grep "GATE_DUTY" $(POWER_DUTY)/workload.log | sed 's/^.*GATE_DUTY //' > $(POWER_DUTY)/gate_duty.txt
	test -s $(POWER_DUTY)/gate_duty.txt

# POWER BREAKDOWN
# The goal's figure, power by class and unit, and each register group's enable duty, from a power
# run of the sign-off command (release 1.3's partition by default) and the gate duties of the 1.4 copy.
# The register clock pins come from the same run with every register's data activity removed.
BREAKDOWN_RUN ?= $(BUILD)/signoff/sde_channel
BREAKDOWN_NETLIST ?= $(SDE_CHANNEL_RESULTS)/6_final.v
BREAKDOWN_LABEL ?= release-1.3
BREAKDOWN_OUT ?= $(POWER_BUILD)/breakdown_$(BREAKDOWN_LABEL)

.PHONY: power-breakdown

power-breakdown: power-duty
	mkdir -p $(BREAKDOWN_OUT)
	POWER_RUN=$(abspath $(BREAKDOWN_RUN)) POWER_OUT=$(abspath $(BREAKDOWN_OUT))/clock_split.tsv \
	  openroad -exit -threads 4 flow/power/clock_split.tcl > $(BREAKDOWN_OUT)/clock_split.log 2>&1
	grep -q "^SPLIT DONE" $(BREAKDOWN_OUT)/clock_split.log
	python3 flow/power/breakdown.py --run $(BREAKDOWN_RUN) --netlist $(BREAKDOWN_NETLIST) \
	  --clock-split $(BREAKDOWN_OUT)/clock_split.tsv --duty $(POWER_DUTY)/gate_duty.txt --label $(BREAKDOWN_LABEL) \
	  > $(BREAKDOWN_OUT)/breakdown.txt; status=$$?; cat $(BREAKDOWN_OUT)/breakdown.txt; exit $$status

# THE 1.4 TOP
# The released top's layout (release 1.2's ECO'd top, fed at the landings) with the 1.4 partition's
# views, written by the top's own rules in a build folder of their own, and its GDS with the 1.4
# partition merged in place of the released one.
T14_BUILD := $(BUILD)/sde_top_1_4
CH14_RESULTS = $(CURDIR)/$(CH14_BUILD)/flow/results/asap7/sde_channel/base

.PHONY: sde_top_1_4-views sde_top_1_4-gds sde_top_1_4

sde_top_1_4-views:
	test -s $(CH14_RESULTS)/6_final.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sde_top-views TOP_BUILD=$(T14_BUILD) TOP_PARTITION_DB=$(CH14_RESULTS)/6_final.odb

sde_top_1_4-gds:
	test -s $(ECO_BUILD)/final.gds
	test -s $(CH14_BUILD)/final.gds
	mkdir -p $(T14_BUILD)
	klayout -zz -r flow/power/merge_gds.py -rd top=$(ECO_BUILD)/final.gds -rd partition=$(CH14_BUILD)/final.gds \
	  -rd cell=sde_channel -rd out=$(T14_BUILD)/final.gds > $(T14_BUILD)/merge_gds.log 2>&1
	grep -q "^merged" $(T14_BUILD)/merge_gds.log

sde_top_1_4: sde_top_1_4-views sde_top_1_4-gds

# RELEASE 1.4 IN CI
# The 1.4 partition's layout from the 1.4 copy through its views, with its floorplan check, the
# flow's slack at both corners and modes, and the supply pin and macro place checks against the
# released partition; its early check on the placed layout; the sign-off command's layout checks;
# and the lock, design and bench checks of both 1.4 configurations, the top's on its 1.4 views.
.PHONY: flow-ci-channel14 early-channel14 layout-ci-channel14 bench-14

flow-ci-channel14:
	$(MAKE) power-src
	$(MAKE) sde_channel_1_4-views
	$(MAKE) sde_channel_1_4-check
	$(PYTHON) flow/check_slack.py --level sde_channel_1_4 \
	  $(CH14_BUILD)/final_timing_func_slow.txt $(CH14_BUILD)/final_timing_func_fast.txt \
	  $(CH14_BUILD)/final_timing_shift_slow.txt $(CH14_BUILD)/final_timing_shift_fast.txt
	$(MAKE) power-pins power-pins-fault power-macros power-macros-fault

early-channel14:
	signoff run signoff/sde_channel_1_4.toml --early $(CH14_BUILD)/3_place.def -j $(EARLY_CORES) \
	  --out $(BUILD)/ci/sde_channel_1_4.early

layout-ci-channel14:
	signoff run signoff/sde_channel_1_4.toml --only placement,macros,grid,routing,slack -j $(LAYOUT_CORES) \
	  --out $(BUILD)/ci/sde_channel_1_4.layout

bench-14:
	$(MAKE) sde_top_1_4-views
	signoff run signoff/sde_channel_1_4.toml --only lock,design,bench -j $(BENCH_CORES) --out $(BUILD)/ci/sde_channel_1_4.bench
	signoff run signoff/sde_top_1_4.toml --only lock,design,bench -j $(BENCH_CORES) --out $(BUILD)/ci/sde_top_1_4.bench

# OWN CHECKS OF THE 1.4 TOP
# The top's targets on the released top with the 1.4 partition: flat timing with both levels'
# parasitics, the clock targets and clock pin slew at SS and FF, port register spread, hold buffers,
# SLVT share, and the drop at both levels, fed at the landings.
T14_TARGETS := $(T14_BUILD)/targets

.PHONY: r14-targets r14-checks

r14-targets:
	$(MAKE) targets-signoff TARGETS_TOP_RESULTS=$(ECO_RESULTS) TARGETS_TOP_DEF=$(ECO_BUILD)/final.def \
	  TARGETS_CHANNEL_RESULTS=$(CH14_RESULTS) TARGETS_CHANNEL_DEF=$(CH14_BUILD)/final.def \
	  TARGETS_PARTITION_LEF=$(T14_BUILD)/views/sde_channel.lef TARGETS_PARTITION_VIEWS=$(T14_BUILD)/views \
	  TARGETS_SOURCES=$(R13_SUPPLY) TARGETS_BUILD=$(T14_TARGETS)

# Every own check of release 1.4: the targets above, the port registers' clock against release 1.3,
# the supply pins and macro places with their faults, the proof against the 1.3 RTL on the layout's
# netlist, both benches with the unit assertions and the long-segment scheduler test on the 1.4
# copy, and the power breakdown of the 1.4 partition's run.
r14-checks:
	status=0; \
	$(MAKE) r14-targets || status=1; \
	$(MAKE) port-clock || status=1; \
	$(MAKE) power-pins power-pins-fault power-macros power-macros-fault || status=1; \
	$(MAKE) eqcheck-rtl-1-4 EQCHECK_RTL_1_4_NETLIST=$(CH14_RESULTS)/6_final.v || status=1; \
	$(MAKE) power-bench-assertions power-long-segments power-long-segments-fault || status=1; \
	$(MAKE) power-breakdown BREAKDOWN_RUN=$(BUILD)/signoff/sde_channel_1_4 BREAKDOWN_NETLIST=$(CH14_RESULTS)/6_final.v \
	  BREAKDOWN_LABEL=release-1.4 || status=1; \
	exit $$status

# PICTURE
# The routed 1.4 partition drawn by the partition's picture script, scaled to 500 pixels.
CH14_PICTURE ?= runs/images/ch14-route-1_sde_channel_1_4.png

.PHONY: sde_channel_1_4-picture

sde_channel_1_4-picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(CURDIR)/$(CH14_BUILD)/final.def LAYOUT_IMAGE=$(CURDIR)/$(CH14_PICTURE) \
	  openroad -exit flow/sde_channel/image.tcl > $(CH14_BUILD)/picture.log 2>&1
	convert $(CH14_PICTURE) -resize 500x500 -colors 64 $(CH14_PICTURE)
