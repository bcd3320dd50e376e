# SCAN SHIFT SIMULATION
# Each level's chains are traced in the netlist, then a random pattern is shifted through every chain
# in shift mode and each scan output is compared with its input after the traced length. Netlists:
#   make scan-sim-channel SCAN_CHANNEL_NETLIST=path/to/channel.v
#   make scan-sim-top SCAN_TOP_NETLIST=top.v SCAN_CHANNEL_NETLIST=channel.v
# scan-sim-channel also runs two faults that must fail: a chain table with chain 3 one flop longer,
# and a copy of the netlist with two SI connections swapped. scan-sim-channel-fault runs the first
# of them alone and fails.
PYTHON ?= python3
SCAN_BUILD := build/checks/scan
SCAN_CHANNEL_NETLIST ?= build/sde_channel/last.v
SCAN_TOP_NETLIST ?= build/sde_top/last.v
SCAN_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv tests/scan/scan_shift.sv
SCAN_TRACE = $(PYTHON) tests/scan/scan_chains.py
SCAN_FAULT_CHAIN := 3

.PHONY: scan-sim-channel scan-sim-top scan-sim-channel-fault

# netlists
define scan_netlists
	@for netlist in $(1); do \
	  [ -f $$netlist ] || { echo "SCAN FAIL: no netlist $$netlist (make last-netlists writes it)"; exit 1; }; \
	done
	mkdir -p $(SCAN_BUILD)
endef

# run name, level, netlists, chain table
define scan_sim
	start=$$EPOCHREALTIME; \
	$(SCAN_SIM) $(2)_scan_tb $(3) $(SCAN_MODELS) tests/scan/$(2)_scan_tb.sv +chains=$(4) \
	  > $(SCAN_BUILD)/$(1).log 2>&1; status=$$?; \
	echo "$(1): exit $$status, $$(echo "$$EPOCHREALTIME $$start" | awk '{printf "%.1f", $$1 - $$2}') s," \
	  "$$(grep -c '^chain' $(SCAN_BUILD)/$(1).log) chains passed" | tee $(SCAN_BUILD)/$(1).result; \
	grep -h "SCAN FAIL\|SCAN PASS" $(SCAN_BUILD)/$(1).log | sed 's/^ERROR: [^ ]* //'
endef

# CHANNEL
scan-sim-channel: $(SCAN_CELL_MODELS)
	$(call scan_netlists,$(SCAN_CHANNEL_NETLIST))
	$(SCAN_TRACE) --top sde_channel --even-split --table $(SCAN_BUILD)/sde_channel.chains \
	  $(SCAN_CHANNEL_NETLIST) > $(SCAN_BUILD)/sde_channel.trace; status=$$?; \
	cat $(SCAN_BUILD)/sde_channel.trace; [ $$status -eq 0 ]
	$(call scan_sim,sde_channel,sde_channel,$(SCAN_CHANNEL_NETLIST),$(SCAN_BUILD)/sde_channel.chains); \
	[ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SCAN_BUILD)/sde_channel.log

	@echo "fault that must fail: chain $(SCAN_FAULT_CHAIN) one flop longer in the chain table"
	awk '$$1 == $(SCAN_FAULT_CHAIN) { $$2 += 1 } { print }' $(SCAN_BUILD)/sde_channel.chains \
	  > $(SCAN_BUILD)/sde_channel_long.chains
	$(call scan_sim,sde_channel_long,sde_channel,$(SCAN_CHANNEL_NETLIST),$(SCAN_BUILD)/sde_channel_long.chains); \
	[ $$status -ne 0 ] && grep -q "SCAN FAIL chain $(SCAN_FAULT_CHAIN):" $(SCAN_BUILD)/sde_channel_long.log

	@echo "fault that must fail: two SI connections swapped in a copy of the netlist"
	$(PYTHON) tests/scan/swap_scan_input.py $(SCAN_CHANNEL_NETLIST) $(SCAN_BUILD)/sde_channel_swapped.v
	set -o pipefail; ! $(SCAN_TRACE) --top sde_channel --even-split --table $(SCAN_BUILD)/sde_channel_swapped.chains \
	  $(SCAN_BUILD)/sde_channel_swapped.v | grep "SCAN CHAINS"
	$(call scan_sim,sde_channel_swapped,sde_channel,$(SCAN_BUILD)/sde_channel_swapped.v,$(SCAN_BUILD)/sde_channel.chains); \
	[ $$status -ne 0 ] && grep -q "SCAN FAIL chain" $(SCAN_BUILD)/sde_channel_swapped.log
	rm -f $(SCAN_BUILD)/sde_channel_swapped.v
	@echo "scan-sim-channel: every chain shifts, and both faults were caught"

scan-sim-channel-fault: $(SCAN_CELL_MODELS)
	$(call scan_netlists,$(SCAN_CHANNEL_NETLIST))
	$(SCAN_TRACE) --top sde_channel --even-split --table $(SCAN_BUILD)/sde_channel.chains \
	  $(SCAN_CHANNEL_NETLIST) > $(SCAN_BUILD)/sde_channel.trace
	awk '$$1 == $(SCAN_FAULT_CHAIN) { $$2 += 1 } { print }' $(SCAN_BUILD)/sde_channel.chains \
	  > $(SCAN_BUILD)/sde_channel_long.chains
	$(call scan_sim,sde_channel_long,sde_channel,$(SCAN_CHANNEL_NETLIST),$(SCAN_BUILD)/sde_channel_long.chains); \
	[ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SCAN_BUILD)/sde_channel_long.log

# TOP
# The chains that the trace finds are simulated even where others are missing, so that the channel
# chains through the top are checked before the top's own chains are stitched. The target fails
# while any chain is missing.
scan-sim-top: $(SCAN_CELL_MODELS)
	$(call scan_netlists,$(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST))
	$(SCAN_TRACE) --top sde_top --partition 'u_ch{index}' --table $(SCAN_BUILD)/sde_top.chains \
	  $(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST) > $(SCAN_BUILD)/sde_top.trace; trace_status=$$?; \
	cat $(SCAN_BUILD)/sde_top.trace; \
	$(call scan_sim,sde_top,sde_top,$(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST),$(SCAN_BUILD)/sde_top.chains); \
	[ $$trace_status -eq 0 ] && [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SCAN_BUILD)/sde_top.log
