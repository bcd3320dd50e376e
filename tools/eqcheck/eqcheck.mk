# EQUIVALENCE OF BOTH LEVELS
# By default each level's synthesis runs again here, with its inner stages written as hints, and that
# netlist is proved; the same inputs give the same netlist as the flow's. CI names the last netlist
# of its flow instead (make eqcheck-channel EQCHECK_CHANNEL_NETLIST=path/to/6_final.v).
EQCHECK_BUILD := build/checks/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600
EQCHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
EQCHECK_RAM_LIBS = $(EQCHECK_LIB_DIR)/fakeram_256x64.lib $(EQCHECK_LIB_DIR)/fakeram7_64x28.lib
EQCHECK_LIBS = $(EQCHECK_CELL_LIBS) $(EQCHECK_RAM_LIBS)
EQCHECK_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

EQCHECK_CHANNEL_DIR = $(EQCHECK_BUILD)/channel
EQCHECK_CHANNEL_RTL = $(call EQCHECK_FILES,designs/sde_channel.json)
EQCHECK_CHANNEL_SDC = flow/sdc/sde_channel_func.sdc
EQCHECK_CHANNEL_NETLIST ?= $(EQCHECK_CHANNEL_DIR)/synth/synth.v

EQCHECK_TOP_DIR = $(EQCHECK_BUILD)/top
EQCHECK_TOP_RTL = $(call EQCHECK_FILES,design.json)
EQCHECK_TOP_SDC = flow/sdc/sde_top_func.sdc
EQCHECK_TOP_PARTITION_LIB = $(or $(wildcard build/sde_top/views/sde_channel_slow.lib),none)
EQCHECK_TOP_NETLIST ?= $(EQCHECK_TOP_DIR)/synth/synth.v

.PHONY: eqcheck-channel eqcheck-top

# CHANNEL
$(EQCHECK_CHANNEL_DIR)/synth/synth.v: $(EQCHECK_CHANNEL_RTL) $(EQCHECK_CHANNEL_SDC) tools/gatesyn_channel.tcl tools/eqcheck/synth_stages.tcl
	rm -rf $(EQCHECK_CHANNEL_DIR)/in/stages
	mkdir -p $(EQCHECK_CHANNEL_DIR)/synth
	gatesyn tools/eqcheck/synth_stages.tcl $(EQCHECK_CHANNEL_DIR)/in/stages tools/gatesyn_channel.tcl \
	  $(EQCHECK_CHANNEL_DIR)/synth/synth.v $(EQCHECK_CHANNEL_DIR)/synth $(EQCHECK_CHANNEL_SDC) \
	  $(EQCHECK_THREADS) $(EQCHECK_CHANNEL_RTL) > $(EQCHECK_CHANNEL_DIR)/synth/synth.log 2>&1

$(EQCHECK_CHANNEL_DIR)/in/ref.v: $(EQCHECK_CHANNEL_RTL) designs/sde_channel.json
	mkdir -p $(dir $@)
	gatesyn ref --top sde_channel $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $@.findings --threads $(EQCHECK_THREADS) -o $@ $(EQCHECK_CHANNEL_RTL) > $(EQCHECK_CHANNEL_DIR)/ref.log 2>&1

eqcheck-channel: $(EQCHECK_CHANNEL_NETLIST) $(EQCHECK_CHANNEL_DIR)/in/ref.v $(EQCHECK_CHANNEL_DIR)/synth/synth.v
	tools/eqcheck/run.sh $(EQCHECK_CHANNEL_DIR) sde_channel $(EQCHECK_CHANNEL_NETLIST) tools/eqcheck/sde_channel.yaml \
	  $(EQCHECK_THREADS) $(EQCHECK_WALL_S) $(EQCHECK_LIBS)

# TOP
# The channels stay black boxes on both sides and are compared at their pins.
$(EQCHECK_TOP_DIR)/synth/synth.v: $(EQCHECK_TOP_RTL) $(EQCHECK_TOP_SDC) tools/top_gatesyn.tcl tools/eqcheck/synth_stages.tcl
	rm -rf $(EQCHECK_TOP_DIR)/in/stages
	mkdir -p $(EQCHECK_TOP_DIR)/synth
	gatesyn tools/eqcheck/synth_stages.tcl $(EQCHECK_TOP_DIR)/in/stages tools/top_gatesyn.tcl \
	  $(EQCHECK_TOP_DIR)/synth/synth.v $(EQCHECK_TOP_DIR)/synth $(EQCHECK_TOP_SDC) \
	  $(EQCHECK_THREADS) $(EQCHECK_TOP_PARTITION_LIB) $(sort $(wildcard rtl/*.sv)) > $(EQCHECK_TOP_DIR)/synth/synth.log 2>&1

$(EQCHECK_TOP_DIR)/in/ref.v: $(EQCHECK_TOP_RTL) design.json
	mkdir -p $(dir $@)
	gatesyn ref --top sde_top --blackbox sde_channel $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $@.findings --threads $(EQCHECK_THREADS) -o $@ $(EQCHECK_TOP_RTL) > $(EQCHECK_TOP_DIR)/ref.log 2>&1

eqcheck-top: $(EQCHECK_TOP_NETLIST) $(EQCHECK_TOP_DIR)/in/ref.v $(EQCHECK_TOP_DIR)/synth/synth.v
	tools/eqcheck/run.sh $(EQCHECK_TOP_DIR) sde_top $(EQCHECK_TOP_NETLIST) tools/eqcheck/sde_top.yaml \
	  $(EQCHECK_THREADS) $(EQCHECK_WALL_S) $(EQCHECK_LIBS)

# ECO'D TOPS
# The ECO'd top against the patched RTL (make eco-src writes it), with the patched top's synthesis
# run again for its stages: the trigger delay ECO, or the ECO that ECO_NAME names on the command line.
EQCHECK_ECO_NAME ?= $(or $(ECO_NAME),trig_delay)
EQCHECK_ECO_DIR = $(EQCHECK_BUILD)/$(EQCHECK_ECO_NAME)
EQCHECK_ECO_RTL = $(call EQCHECK_FILES,eco/$(EQCHECK_ECO_NAME)/design.json)
EQCHECK_ECO_NETLIST ?= build/sde_top/orfs/results/asap7/sde_top/$(EQCHECK_ECO_NAME)/6_final.v

.PHONY: equivalence-eco

$(EQCHECK_ECO_DIR)/synth/synth.v: $(EQCHECK_ECO_RTL) $(EQCHECK_TOP_SDC) tools/top_gatesyn.tcl tools/eqcheck/synth_stages.tcl
	rm -rf $(EQCHECK_ECO_DIR)/in/stages
	mkdir -p $(EQCHECK_ECO_DIR)/synth
	gatesyn tools/eqcheck/synth_stages.tcl $(EQCHECK_ECO_DIR)/in/stages tools/top_gatesyn.tcl \
	  $(EQCHECK_ECO_DIR)/synth/synth.v $(EQCHECK_ECO_DIR)/synth $(EQCHECK_TOP_SDC) \
	  $(EQCHECK_THREADS) $(EQCHECK_TOP_PARTITION_LIB) $(sort $(wildcard build/$(EQCHECK_ECO_NAME)/src/rtl/*.sv)) \
	  > $(EQCHECK_ECO_DIR)/synth/synth.log 2>&1

$(EQCHECK_ECO_DIR)/in/ref.v: $(EQCHECK_ECO_RTL) eco/$(EQCHECK_ECO_NAME)/design.json
	mkdir -p $(dir $@)
	gatesyn ref --top sde_top --blackbox sde_channel $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $@.findings --threads $(EQCHECK_THREADS) -o $@ $(EQCHECK_ECO_RTL) > $(EQCHECK_ECO_DIR)/ref.log 2>&1

equivalence-eco: $(EQCHECK_ECO_NETLIST) $(EQCHECK_ECO_DIR)/in/ref.v $(EQCHECK_ECO_DIR)/synth/synth.v
	tools/eqcheck/run.sh $(EQCHECK_ECO_DIR) sde_top $(EQCHECK_ECO_NETLIST) tools/eqcheck/sde_top.yaml \
	  $(EQCHECK_THREADS) $(EQCHECK_WALL_S) $(EQCHECK_LIBS)
