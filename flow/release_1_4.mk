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
  CHANNEL_BUILD=$(CURDIR)/$(CH14_BUILD)

.PHONY: sde_channel_1_4-synth sde_channel_1_4-place sde_channel_1_4-cts sde_channel_1_4-route sde_channel_1_4-views

sde_channel_1_4-synth sde_channel_1_4-place sde_channel_1_4-cts sde_channel_1_4-route sde_channel_1_4-views:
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
