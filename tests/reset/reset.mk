# FOUR-STATE RESET SIMULATION
# Each level runs twice: with its resets, where no output may be X or Z, and with the resets left
# out, where the same harness must fail. The RTL is simulated unless netlists are named:
#   make reset-sim-channel RESET_CHANNEL_NETLIST=path/to/6_final.v
#   make reset-sim-top RESET_TOP_NETLIST=top.v RESET_CHANNEL_NETLIST=channel.v
RESET_BUILD := build/checks/reset
RESET_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv
RESET_CHANNEL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sde_channel.json'))['files']))")
RESET_TOP_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_CHANNEL_NETLIST ?=
RESET_TOP_NETLIST ?=

RESET_CHANNEL_DUT = $(or $(RESET_CHANNEL_NETLIST),$(RESET_CHANNEL_FILES))
RESET_TOP_DUT = $(if $(RESET_TOP_NETLIST),$(RESET_TOP_NETLIST) $(RESET_CHANNEL_DUT),$(RESET_TOP_FILES))
RESET_CHANNEL_SIM = $(if $(RESET_CHANNEL_NETLIST),$(RESET_SIM_NETLIST),$(RESET_SIM))
RESET_TOP_SIM = $(if $(RESET_TOP_NETLIST)$(RESET_CHANNEL_NETLIST),$(RESET_SIM_NETLIST),$(RESET_SIM))

.PHONY: reset-sim-channel reset-sim-top

# level, design files, simulator command
define reset_sim_level
	mkdir -p $(RESET_BUILD)
	start=$$EPOCHREALTIME; \
	$(3) $(1)_reset_tb $(2) tests/reset/$(1)_reset_tb.sv > $(RESET_BUILD)/$(1).log 2>&1; status=$$?; \
	echo "$(1) with resets: exit $$status, $$(echo "$$EPOCHREALTIME $$start" | awk '{printf "%.2f", $$1 - $$2}') s" \
	  | tee $(RESET_BUILD)/$(1).result; \
	grep -h "RESET PASS\|RESET FAIL\|smp_ready on" $(RESET_BUILD)/$(1).log; \
	[ $$status -eq 0 ] && grep -q "^RESET PASS" $(RESET_BUILD)/$(1).log
	$(3) $(1)_reset_tb $(2) tests/reset/$(1)_reset_tb.sv +skip_reset > $(RESET_BUILD)/$(1)_no_reset.log 2>&1; \
	status=$$?; \
	echo "$(1) without resets: exit $$status, $$(grep -c 'X or Z' $(RESET_BUILD)/$(1)_no_reset.log) outputs seen X or Z" \
	  | tee -a $(RESET_BUILD)/$(1).result; \
	[ $$status -ne 0 ] && grep -q "X or Z" $(RESET_BUILD)/$(1)_no_reset.log
endef

reset-sim-channel: $(if $(RESET_CHANNEL_NETLIST),$(RESET_NETLIST_MODELS))
	$(call reset_sim_level,sde_channel,$(RESET_CHANNEL_DUT) $(RESET_MODELS),$(RESET_CHANNEL_SIM))

reset-sim-top: $(if $(RESET_TOP_NETLIST)$(RESET_CHANNEL_NETLIST),$(RESET_NETLIST_MODELS))
	$(call reset_sim_level,sde_top,$(RESET_TOP_DUT) $(RESET_MODELS),$(RESET_TOP_SIM))
