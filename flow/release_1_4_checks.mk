# RELEASE 1.4 PROJECT CHECKS
# The 1.4 partition against the released one: its abstract's supply pin shapes, and the clock
# arrival at every partition port register in flat timing of the released top. Any pair of layouts
# can be given on make's command line, for example
#   make power-pins POWER_PINS_LEF_1_4=path/to/sde_channel.lef
#   make port-clock PORT_CLOCK_RESULTS_1_4=path/to/results
POWER_CHECKS_BUILD ?= build/checks/power
POWER_CHECKS_PYTHON ?= python3

.PHONY: power-pins power-pins-fault port-clock port-clock-fault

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

# PORT REGISTER CLOCK ARRIVAL
# Flat clock reports at SS and FF of the released top (the trigger delay ECO's netlist and SPEF)
# with each partition's netlist and SPEF at all eight placements, then the comparison.
PORT_CLOCK_TOP_RESULTS ?= $(or $(ECO_RESULTS),build/sde_top/orfs/results/asap7/sde_top/trig_delay)
PORT_CLOCK_TOP_NETLIST ?= $(PORT_CLOCK_TOP_RESULTS)/6_final.v
PORT_CLOCK_TOP_SPEF ?= $(PORT_CLOCK_TOP_RESULTS)/6_final.spef
PORT_CLOCK_RESULTS_1_3 ?= build/sde_channel/flow/results/asap7/sde_channel/base
PORT_CLOCK_RESULTS_1_4 ?= build/sde_channel_1_4/flow/results/asap7/sde_channel/base
PORT_CLOCK_NETLIST_1_3 ?= $(PORT_CLOCK_RESULTS_1_3)/6_final.v
PORT_CLOCK_SPEF_1_3 ?= $(PORT_CLOCK_RESULTS_1_3)/6_final.spef
PORT_CLOCK_NETLIST_1_4 ?= $(PORT_CLOCK_RESULTS_1_4)/6_final.v
PORT_CLOCK_SPEF_1_4 ?= $(PORT_CLOCK_RESULTS_1_4)/6_final.spef
PORT_CLOCK_CORNERS = slow fast
PORT_CLOCK_REPORTS = $(foreach corner,$(PORT_CLOCK_CORNERS),$(POWER_CHECKS_BUILD)/port_clock_$(1)_$(corner).txt)
PORT_CLOCK_FAULT_SPEF = $(POWER_CHECKS_BUILD)/sde_channel_clock_cap.spef

# files
define port_clock_inputs
	for file in $(PORT_CLOCK_TOP_NETLIST) $(PORT_CLOCK_TOP_SPEF) $(1); do \
	  [ -f $$file ] || { echo "PORT CLOCK FAIL: no $$file"; exit 1; }; \
	done
endef

# run name, channel netlist, channel SPEF
define port_clock_run
	mkdir -p $(POWER_CHECKS_BUILD)
	for corner in $(PORT_CLOCK_CORNERS); do \
	  report=$(POWER_CHECKS_BUILD)/port_clock_$(1)_$$corner; rm -f $$report.*; \
	  FLAT_CORNER=$$corner FLAT_SDC=flow/sdc/sde_top_func.sdc FLAT_REPORT=$$report.txt \
	  FLAT_TOP_NETLIST=$(PORT_CLOCK_TOP_NETLIST) FLAT_TOP_SPEF=$(PORT_CLOCK_TOP_SPEF) \
	  FLAT_CHANNEL_NETLIST=$(2) FLAT_CHANNEL_SPEF=$(3) FLAT_PARASITICS="extracted, top $(PORT_CLOCK_TOP_SPEF), channel $(3)" \
	  FLAT_COMMIT=$(TARGETS_COMMIT) $(TARGETS_RUN) signoff/scripts/flat_clock.tcl > $$report.log 2>&1 || \
	  { tail -5 $$report.log; rm -f $$report.txt; exit 1; }; \
	done
endef

port-clock:
	$(call port_clock_inputs,$(PORT_CLOCK_NETLIST_1_3) $(PORT_CLOCK_SPEF_1_3) $(PORT_CLOCK_NETLIST_1_4) $(PORT_CLOCK_SPEF_1_4))
	$(call port_clock_run,1_3,$(PORT_CLOCK_NETLIST_1_3),$(PORT_CLOCK_SPEF_1_3))
	$(call port_clock_run,1_4,$(PORT_CLOCK_NETLIST_1_4),$(PORT_CLOCK_SPEF_1_4))
	$(POWER_CHECKS_PYTHON) signoff/scripts/port_clock.py --released $(call PORT_CLOCK_REPORTS,1_3) \
	  --candidate $(call PORT_CLOCK_REPORTS,1_4) > $(POWER_CHECKS_BUILD)/port_clock.txt; status=$$?; \
	  cat $(POWER_CHECKS_BUILD)/port_clock.txt; exit $$status

# The released partition's SPEF with 20 fF more at the clock pin of one sample port register, which
# moves every register of its leaf. The goal passes only when the comparison fails on it.
port-clock-fault:
	$(call port_clock_inputs,$(PORT_CLOCK_NETLIST_1_3) $(PORT_CLOCK_SPEF_1_3))
	$(call port_clock_run,1_3,$(PORT_CLOCK_NETLIST_1_3),$(PORT_CLOCK_SPEF_1_3))
	$(POWER_CHECKS_PYTHON) tests/faults/raise_clock_cap.py --add-pf 0.02 $(PORT_CLOCK_SPEF_1_3) $(PORT_CLOCK_FAULT_SPEF)
	$(call port_clock_run,fault,$(PORT_CLOCK_NETLIST_1_3),$(PORT_CLOCK_FAULT_SPEF))
	rm -f $(PORT_CLOCK_FAULT_SPEF)
	$(POWER_CHECKS_PYTHON) signoff/scripts/port_clock.py --released $(call PORT_CLOCK_REPORTS,1_3) \
	  --candidate $(call PORT_CLOCK_REPORTS,fault) > $(POWER_CHECKS_BUILD)/port_clock_fault.txt; status=$$?; \
	  cat $(POWER_CHECKS_BUILD)/port_clock_fault.txt; \
	[ $$status -eq 1 ] && grep -q "^FAIL  .*smp_data_q\[0\]" $(POWER_CHECKS_BUILD)/port_clock_fault.txt

# MACRO PLACES
# Every RAM of the 1.4 partition where the released partition has it. The fault moves bank 0 by one
# placement site in a copy of the released DEF.
POWER_MACROS_DEF_1_3 ?= build/sde_channel/final.def
POWER_MACROS_DEF_1_4 ?= build/sde_channel_1_4/final.def
POWER_MACROS_FAULT_DEF = $(POWER_CHECKS_BUILD)/sde_channel_moved_bank.def

.PHONY: power-macros power-macros-fault

power-macros:
	mkdir -p $(POWER_CHECKS_BUILD)
	$(POWER_CHECKS_PYTHON) signoff/scripts/macro_places.py $(POWER_MACROS_DEF_1_3) $(POWER_MACROS_DEF_1_4) \
	  > $(POWER_CHECKS_BUILD)/power_macros.txt; status=$$?; cat $(POWER_CHECKS_BUILD)/power_macros.txt; exit $$status

power-macros-fault:
	mkdir -p $(POWER_CHECKS_BUILD)
	$(POWER_CHECKS_PYTHON) tests/faults/move_bank.py $(POWER_MACROS_DEF_1_3) $(POWER_MACROS_FAULT_DEF)
	! cmp -s $(POWER_MACROS_DEF_1_3) $(POWER_MACROS_FAULT_DEF)
	$(POWER_CHECKS_PYTHON) signoff/scripts/macro_places.py $(POWER_MACROS_DEF_1_3) $(POWER_MACROS_FAULT_DEF) \
	  > $(POWER_CHECKS_BUILD)/power_macros_fault.txt; status=$$?; cat $(POWER_CHECKS_BUILD)/power_macros_fault.txt; \
	[ $$status -eq 1 ] && grep -q "^FAIL  g_bank.*0.*u_bank.u_ram" $(POWER_CHECKS_BUILD)/power_macros_fault.txt
