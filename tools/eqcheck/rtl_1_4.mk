# RELEASE 1.4 CHANNEL AGAINST THE RELEASE 1.3 CHANNEL
# The reference is the 1.3 partition RTL and the candidate a netlist of the 1.4 source copy (make
# power-src). eqcheck refuses a second reference as the candidate (exit 3, parameters on an
# instance), so the 1.4 RTL is synthesized here with its stages as hints. For the release, name
# the last netlist of the 1.4 layout instead (EQCHECK_RTL_1_4_NETLIST=path/to/6_final.v): the
# sign-off proves that same netlist against the 1.4 RTL, so both releases' RTL describe it.
EQCHECK_RTL_1_4_DIR = $(EQCHECK_BUILD)/rtl_1_4
EQCHECK_RTL_1_4_GOLDEN = $(EQCHECK_CHANNEL_RTL)
EQCHECK_RTL_1_4_RTL = $(call EQCHECK_FILES,designs/sde_channel_1_4.json)
EQCHECK_RTL_1_4_NETLIST ?= $(EQCHECK_RTL_1_4_DIR)/synth/synth.v

.PHONY: eqcheck-rtl-1-4

$(EQCHECK_RTL_1_4_DIR)/synth/synth.v: $(EQCHECK_RTL_1_4_RTL) $(EQCHECK_CHANNEL_SDC) tools/gatesyn_channel.tcl tools/eqcheck/synth_stages.tcl
	rm -rf $(EQCHECK_RTL_1_4_DIR)/in/stages
	mkdir -p $(EQCHECK_RTL_1_4_DIR)/synth
	gatesyn tools/eqcheck/synth_stages.tcl $(EQCHECK_RTL_1_4_DIR)/in/stages tools/gatesyn_channel.tcl \
	  $(EQCHECK_RTL_1_4_DIR)/synth/synth.v $(EQCHECK_RTL_1_4_DIR)/synth $(EQCHECK_CHANNEL_SDC) \
	  $(EQCHECK_THREADS) $(EQCHECK_RTL_1_4_RTL) > $(EQCHECK_RTL_1_4_DIR)/synth/synth.log 2>&1

$(EQCHECK_RTL_1_4_DIR)/in/ref.v: $(EQCHECK_RTL_1_4_GOLDEN) designs/sde_channel.json
	mkdir -p $(dir $@)
	gatesyn ref --top sde_channel $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $@.findings --threads $(EQCHECK_THREADS) -o $@ $(EQCHECK_RTL_1_4_GOLDEN) \
	  > $(EQCHECK_RTL_1_4_DIR)/ref.log 2>&1

eqcheck-rtl-1-4: $(EQCHECK_RTL_1_4_NETLIST) $(EQCHECK_RTL_1_4_DIR)/in/ref.v $(EQCHECK_RTL_1_4_DIR)/synth/synth.v
	tools/eqcheck/run.sh $(EQCHECK_RTL_1_4_DIR) sde_channel $(EQCHECK_RTL_1_4_NETLIST) tools/eqcheck/rtl_1_4.yaml \
	  $(EQCHECK_THREADS) $(EQCHECK_WALL_S) $(EQCHECK_LIBS)
