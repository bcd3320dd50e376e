# Timbales-SDE: RTL checks, layout of both levels and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
PYTHON ?= python3

-include tools/flow.mk
-include flow/sde_channel.mk
-include flow/sde_top.mk
-include tools/checks.mk
-include tools/netlist.mk
-include tools/scan.mk
-include tools/bench.mk
-include tools/targets.mk
-include flow/handoff.mk
-include flow/trig_delay.mk
-include flow/trig_seq.mk
-include flow/release_1_3.mk
-include flow/release_1_4.mk
-include flow/release_1_4_checks.mk
-include tests/power/power_tests.mk
-include tests/formal/formal.mk
-include tests/seq/seq.mk

.PHONY: help ci model-test bench mutants flow-ci layout-ci early checks-ci eco-ci handoff signoff clean

help:
	@echo "make ci        checks run on every landing"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command"
	@echo "make signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4   the earlier releases' and release 1.4's"
	@echo "               whole runs, after make signoff"

$(BUILD):
	mkdir -p $(BUILD)

# REFERENCE MODEL
model-test: | $(BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model tests/flow tests/targets

# FUNCTION CHECKS
BENCH_CORES ?= 4
MUTANT_CORES ?= 8

bench: bench-channel bench-top

bench-channel: | $(BUILD)
	signoff run signoff/sde_channel.toml --only lock,design,bench -j $(BENCH_CORES) --out $(BUILD)/ci/sde_channel.bench

bench-top: | $(BUILD)
	signoff run signoff/sde_top.toml --only lock,design,bench -j $(BENCH_CORES) --out $(BUILD)/ci/sde_top.bench

mutants: mutants-channel mutants-top

mutants-channel: | $(BUILD)
	signoff run signoff/sde_channel.toml --only coverage,mutants -j $(MUTANT_CORES) --out $(BUILD)/ci/sde_channel.mutants

mutants-top: | $(BUILD)
	signoff run signoff/sde_top.toml --only coverage,mutants -j $(MUTANT_CORES) --out $(BUILD)/ci/sde_top.mutants

# LAYOUT AT FULL SIZE, THROUGH DETAILED ROUTING AT BOTH LEVELS
flow-ci:
	$(MAKE) flow-ci-channel
	$(MAKE) flow-ci-top

flow-ci-channel:
	$(MAKE) sde_channel-views
	$(MAKE) sde_channel-check
	$(PYTHON) flow/check_slack.py --level sde_channel \
	  $(BUILD)/sde_channel/final_timing_func_slow.txt $(BUILD)/sde_channel/final_timing_func_fast.txt \
	  $(BUILD)/sde_channel/final_timing_shift_slow.txt $(BUILD)/sde_channel/final_timing_shift_fast.txt

flow-ci-top:
	$(MAKE) sde_top-views sde_top-synth
	$(MAKE) sde_top-place
	$(MAKE) sde_top-defs sde_top-timing
	$(PYTHON) flow/check_slack.py --level sde_top $(TOP_BUILD)/timing_*_slow.txt $(TOP_BUILD)/timing_*_fast.txt
	$(MAKE) sde_top-cts sde_top-route sde_top-final

# LAYOUT CHECKS OF THE SIGN-OFF COMMAND ON THE ROUTED LEVELS
LAYOUT_CORES ?= 4

layout-ci: layout-ci-channel layout-ci-top

layout-ci-channel:
	signoff run signoff/sde_channel.toml --only placement,macros,grid,routing,slack -j $(LAYOUT_CORES) --out $(BUILD)/ci/sde_channel.layout

layout-ci-top:
	$(MAKE) sde_top-bumps-check
	$(MAKE) sde_top_1_3-bumps-check
	signoff run signoff/sde_top.toml --only placement,macros,grid,routing,slack -j $(LAYOUT_CORES) --out $(BUILD)/ci/sde_top.layout

# EARLY SIGN-OFF ON THE PLACED LAYOUTS
EARLY_CORES ?= 4

early: early-channel early-top

early-channel:
	signoff run signoff/sde_channel.toml --early $(BUILD)/sde_channel/3_place.def -j $(EARLY_CORES) --out $(BUILD)/ci/sde_channel.early

early-top:
	signoff run signoff/sde_top.toml --early $(BUILD)/sde_top/3_6_place_repair_timing.def -j $(EARLY_CORES) --out $(BUILD)/ci/sde_top.early

# EQUIVALENCE AND FOUR-STATE RESET CHECKS ON THE LAST NETLISTS OF THE FLOW, RTL PROPERTIES
checks-ci:
	$(MAKE) last-netlists LAST_NETLIST_DIRS="sde_channel:$(BUILD)/sde_channel sde_top:$(SEQ_TOP)"
	$(MAKE) eqcheck-channel EQCHECK_CHANNEL_NETLIST=$(BUILD)/sde_channel/last.v
	$(MAKE) reset-sim-channel reset-sim-top RESET_TOP_FILES="$(SEQ_FILES)"
	$(MAKE) scan-sim-channel
	$(MAKE) seq-netlist-checks
	$(MAKE) seq-rule seq-rule-fail
	$(MAKE) bench-assertions bench-assertions-fail
	$(MAKE) formal-crossbar-wait formal-crossbar-wait-fail
	$(MAKE) formal-crossbar-wait-proof formal-crossbar-wait-proof-fail

# RELEASE 1.2 ECO'S CHECKS
# The ECO's bench on the patched copy with the lock and design checks, the ECO stage on the routed
# top, and the sign-off command's routing (which fails on an unrouted net), slack and frozen checks
# on its result. They run outside CI, which builds the release 1.3.1 top instead.
eco-ci:
	$(MAKE) eco-ci-bench
	$(MAKE) eco-ci-layout

eco-ci-bench:
	$(MAKE) eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/model
	signoff run signoff/sde_top_trig_delay.toml --only lock,design,bench -j $(BENCH_CORES) \
	  --out $(BUILD)/ci/sde_top_trig_delay.bench

eco-ci-layout:
	$(MAKE) eco
	signoff run signoff/sde_top_trig_delay.toml --only routing,slack,frozen -j $(LAYOUT_CORES) \
	  --out $(BUILD)/ci/sde_top_trig_delay.layout

# CI
# Every step runs in its own make with its own log and times under build/ci, in four lanes of one
# step at a time. The thread counts of a lane's steps never exceed its share of the 15 cores:
#   sources   3   model tests, the top's bench (release 1.3.1's copy), the partition's bench, the top's
#                 early check, the partition's layout checks, then the 1.4 partition's early and
#                 layout checks and the 1.4 benches
#   mutants   4   coverage and mutants of the partition, the 1.4 partition's layout, coverage and
#                 mutants of the top
#   layout    4   the top's layout (release 1.3.1's)
#   checks    4   the partition's early check, the own checks, the top's layout checks
# The partition's layout comes first and holds both of the last two lanes (8 threads). The top's
# bench writes the patched copy that the top's layout and mutants read.
CI_LOGS := $(BUILD)/ci
CI_STEP = .ci/step $(CI_LOGS)
CI_MAKE = $(MAKE) -j1 -S --no-print-directory
CI_STEPS = model-test bench-top bench-channel early-top layout-channel \
  channel14-layout mutants-channel mutants-top channel-layout top-layout early-channel checks layout-top \
  early-channel14 layout-channel14 bench-14

.PHONY: $(addprefix ci-,$(CI_STEPS)) flow-ci-channel flow-ci-top bench-channel bench-top mutants-channel mutants-top \
  layout-ci-channel layout-ci-top early-channel early-top eco-ci-bench eco-ci-layout

ci:
	rm -f $(CI_LOGS)/*.log $(CI_LOGS)/*.time
	mkdir -p $(CI_LOGS)
	status=0; \
	$(MAKE) -k -j 4 --no-print-directory $(addprefix ci-,$(CI_STEPS)) || status=1; \
	.ci/summary $(CI_LOGS) $(CI_STEPS) || status=1; \
	exit $$status

# sources
ci-model-test:
	$(CI_STEP) model-test $(CI_MAKE) model-test

ci-bench-top: ci-model-test
	$(CI_STEP) bench-top $(CI_MAKE) seq-bench BENCH_CORES=3

ci-bench-channel: ci-bench-top
	$(CI_STEP) bench-channel $(CI_MAKE) bench-channel BENCH_CORES=3

ci-early-top: ci-bench-channel ci-top-layout
	$(CI_STEP) early-top $(CI_MAKE) seq-early EARLY_CORES=3

ci-layout-channel: ci-early-top ci-channel-layout
	$(CI_STEP) layout-channel $(CI_MAKE) layout-ci-channel LAYOUT_CORES=3

ci-early-channel14: ci-layout-channel ci-channel14-layout
	$(CI_STEP) early-channel14 $(CI_MAKE) early-channel14 EARLY_CORES=3

ci-layout-channel14: ci-early-channel14
	$(CI_STEP) layout-channel14 $(CI_MAKE) layout-ci-channel14 LAYOUT_CORES=3

ci-bench-14: ci-layout-channel14
	$(CI_STEP) bench-14 $(CI_MAKE) bench-14 BENCH_CORES=3 TOP_THREADS=3

# mutants
ci-mutants-channel:
	$(CI_STEP) mutants-channel $(CI_MAKE) mutants-channel MUTANT_CORES=4

ci-channel14-layout: ci-mutants-channel
	$(CI_STEP) channel14-layout $(CI_MAKE) flow-ci-channel14 SDE_CHANNEL_THREADS=4

ci-mutants-top: ci-channel14-layout ci-bench-top
	$(CI_STEP) mutants-top $(CI_MAKE) seq-mutants MUTANT_CORES=4

# layout
ci-channel-layout:
	$(CI_STEP) channel-layout $(CI_MAKE) flow-ci-channel SDE_CHANNEL_THREADS=8

# make seq-flow copies the patched sources again, so it waits for the bench that reads them.
ci-top-layout: ci-channel-layout ci-bench-top
	$(CI_STEP) top-layout $(CI_MAKE) seq-flow TOP_THREADS=4

# checks
ci-early-channel: ci-channel-layout
	$(CI_STEP) early-channel $(CI_MAKE) early-channel EARLY_CORES=4

ci-checks: ci-early-channel ci-top-layout
	$(CI_STEP) checks $(CI_MAKE) checks-ci

ci-layout-top: ci-checks
	$(CI_STEP) layout-top $(CI_MAKE) seq-layout-ci LAYOUT_CORES=4

# HAND-OFF VIEWS
# The partition's abstract and one timing view a corner (those the top was built and signed off
# with), both levels' final netlists with scan, parasitics, constraints and GDS files, the top's feed
# points at the bumps' landings (the integration notes' bump interface), and the clock tree and flat
# timing reports of the targets, listed in a manifest. The partition is release 1.3's and the top
# release 1.3.1's.
HANDOFF := $(BUILD)/handoff
CHANNEL_RESULTS := $(BUILD)/sde_channel/flow/results/asap7/sde_channel/base

# SIGNOFF_FLAGS go to both whole runs (--record writes their figures to runs/signoff.csv).
SIGNOFF_FLAGS ?=

# RUN names the run that built the layouts (make signoff RUN=release-1.0); without it the manifest
# takes the last final rows of the runs table.
RUN ?=
COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)

HANDOFF_CHANNEL_BUILD ?= $(BUILD)/sde_channel
HANDOFF_CHANNEL_RESULTS ?= $(CHANNEL_RESULTS)
HANDOFF_VIEWS ?= $(SEQ_TOP)/views
HANDOFF_TOP_BUILD ?= $(SEQ_TOP)
HANDOFF_TOP_RESULTS ?= $(SEQ_RESULTS)
HANDOFF_TARGETS ?= $(SEQ_TOP)/targets

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sde_channel $(HANDOFF)/sde_top
	cp $(HANDOFF_CHANNEL_BUILD)/final.gds $(HANDOFF_VIEWS)/sde_channel.lef $(HANDOFF_VIEWS)/sde_channel_slow.lib \
	  $(HANDOFF_VIEWS)/sde_channel_typical.lib $(HANDOFF_VIEWS)/sde_channel_fast.lib \
	  $(HANDOFF_CHANNEL_RESULTS)/6_final.v $(HANDOFF_CHANNEL_RESULTS)/6_final.spef flow/sdc/sde_channel_func.sdc \
	  flow/sdc/sde_channel_shift.sdc $(HANDOFF)/sde_channel/
	cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP_RESULTS)/6_final.spef \
	  flow/sdc/sde_top_func.sdc flow/sdc/sde_top_shift.sdc $(HANDOFF)/sde_top/
	cp $(R13_SUPPLY) $(HANDOFF)/sde_top/bump_feed_points.toml
	$(MAKE) handoff-manifest HANDOFF=$(HANDOFF) HANDOFF_REPORTS=$(HANDOFF_TARGETS) \
	  $(if $(RUN),HANDOFF_TOP_RUN=$(RUN) HANDOFF_TOP_COMMIT=$(COMMIT) HANDOFF_CHANNEL_RUN=$(RUN) HANDOFF_CHANNEL_COMMIT=$(COMMIT))

# WHOLE SIGN-OFF
# Every level from a clean build to GDS: the partition; the released top (release 1.1's layout with
# release 1.2's ECO), whose ports, pins and outline the 1.3.1 top keeps, with the committed pin file
# checked against it; and the 1.3.1 top, laid out from the RTL with both patches. Then the sign-off command on the partition and on sde_top_1_3_1, the
# flow's own checks, the 1.3.1 top's own checks and the hand-off views. Each step runs even when an
# earlier one failed, and the goal fails if any did. The whole runs go one at a time, at SIGNOFF_JOBS
# each. The earlier releases' whole runs, and release 1.4's, are the targets below.
SIGNOFF_JOBS ?= 6

signoff:
	rm -rf $(BUILD)/sde_channel $(BUILD)/sde_top $(BUILD)/targets $(BUILD)/signoff $(BUILD)/$(ECO_NAME) \
	  $(BUILD)/$(SEQ_NAME) $(SEQ_TOP) $(CH14_BUILD) $(T14_BUILD) $(POWER_BUILD)
	$(MAKE) flow-ci
	status=0; \
	$(MAKE) eco-src eco || status=1; \
	$(MAKE) seq-pins-check || status=1; \
	$(MAKE) seq-src || status=1; \
	$(MAKE) seq-flow || status=1; \
	signoff run signoff/sde_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sde_channel || status=1; \
	signoff run signoff/$(SEQ_CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SEQ_SIGNOFF) || status=1; \
	$(MAKE) checks-ci || status=1; \
	$(MAKE) seq-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# EARLIER RELEASES AND RELEASE 1.4
# On the layouts that make signoff built: the whole runs of release 1.3 (the partition and the
# released top, its drop check with one point a bump and its own checks), of the release 1.1 top and
# of the release 1.2 ECO'd top with their own checks; and release 1.4's partition and top from the
# 1.4 copy, with their whole runs and own checks. A top's drop check counts the partition's power from
# the partition's whole run (build/signoff/sde_channel/report.json), so each target that runs one
# makes that run first where its report is missing.
.PHONY: signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 channel-report

channel-report:
	test -s $(BUILD)/signoff/sde_channel/report.json || \
	  signoff run signoff/sde_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sde_channel; \
	test -s $(BUILD)/signoff/sde_channel/report.json

signoff-1.3:
	status=0; \
	signoff run signoff/sde_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sde_channel || status=1; \
	signoff run signoff/$(R13_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(R13_SIGNOFF) || status=1; \
	$(MAKE) r13-one-point || status=1; \
	$(MAKE) r13-checks || status=1; \
	exit $$status

signoff-1.1: channel-report
	status=0; \
	signoff run signoff/sde_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sde_top || status=1; \
	$(MAKE) targets-signoff || status=1; \
	$(MAKE) sde_top-hold-gap TOP_GAP_SIGNOFF=$(BUILD)/signoff/sde_top || status=1; \
	exit $$status

signoff-1.2: channel-report
	status=0; \
	signoff run signoff/sde_top_trig_delay.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/sde_top_trig_delay || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

signoff-1.4:
	status=0; \
	$(MAKE) power-src sde_channel_1_4-views sde_top_1_4 || status=1; \
	signoff run signoff/sde_channel_1_4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sde_channel_1_4 || status=1; \
	signoff run signoff/sde_top_1_4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sde_top_1_4 || status=1; \
	$(MAKE) r14-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/ci
