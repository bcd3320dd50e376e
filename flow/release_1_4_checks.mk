# RELEASE 1.4 PROJECT CHECKS
# The 1.4 partition against the released one: its abstract's supply pin shapes. Any pair of
# abstracts can be given on make's command line, for example
#   make power-pins POWER_PINS_LEF_1_4=path/to/sde_channel.lef
POWER_CHECKS_BUILD ?= build/checks/power
POWER_CHECKS_PYTHON ?= python3

.PHONY: power-pins power-pins-fault

# SUPPLY PIN SHAPES
POWER_PINS_LEF_1_3 ?= build/sde_channel/views/sde_channel.lef
POWER_PINS_LEF_1_4 ?= build/sde_channel_1_4/views/sde_channel.lef
POWER_PINS_FAULT_LEF = $(POWER_CHECKS_BUILD)/sde_channel_moved_strap.lef

power-pins:
	mkdir -p $(POWER_CHECKS_BUILD)
	$(POWER_CHECKS_PYTHON) signoff/scripts/supply_pins.py $(POWER_PINS_LEF_1_3) $(POWER_PINS_LEF_1_4) \
	  > $(POWER_CHECKS_BUILD)/power_pins.txt; status=$$?; cat $(POWER_CHECKS_BUILD)/power_pins.txt; exit $$status

# One M6 strap of VDD one track (64 nm) north in a copy of the released abstract. The goal passes
# only when the check fails on that copy and names the moved strap.
power-pins-fault:
	mkdir -p $(POWER_CHECKS_BUILD)
	$(POWER_CHECKS_PYTHON) tests/faults/move_supply_strap.py $(POWER_PINS_LEF_1_3) $(POWER_PINS_FAULT_LEF)
	$(POWER_CHECKS_PYTHON) signoff/scripts/supply_pins.py $(POWER_PINS_LEF_1_3) $(POWER_PINS_FAULT_LEF) \
	  > $(POWER_CHECKS_BUILD)/power_pins_fault.txt; status=$$?; cat $(POWER_CHECKS_BUILD)/power_pins_fault.txt; \
	[ $$status -eq 1 ] && grep -q "^FAIL  VDD: moved by (0, 0.064) um" $(POWER_CHECKS_BUILD)/power_pins_fault.txt
