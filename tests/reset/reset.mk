# FOUR-STATE RESET SIMULATION
# Each level runs twice: with its resets, where no output may be X or Z, and with the resets left
# out, where the same harness must fail.
RESET_BUILD := build/checks/reset
RESET_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv
RESET_CHANNEL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sde_channel.json'))['files']))")
RESET_TOP_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: reset-sim-channel reset-sim-top

define reset_sim_level
	mkdir -p $(RESET_BUILD)
	start=$$EPOCHREALTIME; \
	$(RESET_SIM) $(1)_reset_tb $(2) tests/reset/$(1)_reset_tb.sv > $(RESET_BUILD)/$(1).log 2>&1; status=$$?; \
	echo "$(1) with resets: exit $$status, $$(echo "$$EPOCHREALTIME $$start" | awk '{printf "%.2f", $$1 - $$2}') s" | tee $(RESET_BUILD)/$(1).result; \
	grep -h "RESET PASS\|RESET FAIL\|smp_ready on" $(RESET_BUILD)/$(1).log; \
	[ $$status -eq 0 ] && grep -q "^RESET PASS" $(RESET_BUILD)/$(1).log
	$(RESET_SIM) $(1)_reset_tb $(2) tests/reset/$(1)_reset_tb.sv +skip_reset > $(RESET_BUILD)/$(1)_no_reset.log 2>&1; \
	status=$$?; \
	echo "$(1) without resets: exit $$status, $$(grep -c 'X or Z' $(RESET_BUILD)/$(1)_no_reset.log) outputs seen X or Z" \
	  | tee -a $(RESET_BUILD)/$(1).result; \
	[ $$status -ne 0 ] && grep -q "X or Z" $(RESET_BUILD)/$(1)_no_reset.log
endef

reset-sim-channel:
	$(call reset_sim_level,sde_channel,$(RESET_CHANNEL_FILES) $(RESET_MODELS))

reset-sim-top:
	$(call reset_sim_level,sde_top,$(RESET_TOP_FILES) $(RESET_MODELS))
