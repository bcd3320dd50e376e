# Verilog of each level's newest layout stage (laypnr), for the equivalence and reset checks.
# LAST_NETLIST_DIRS pairs each level with its build folder; the netlist is last.v in that folder.
LAST_NETLIST_RUN = $(or $(LAYPNR),/usr/local/bin/laypnr) -exit -no_init -threads 4
LAST_NETLIST_DIRS ?= sde_channel:build/sde_channel sde_top:build/sde_top

.PHONY: last-netlists

last-netlists:
	for pair in $(LAST_NETLIST_DIRS); do \
	  level=$${pair%%:*}; dir=$${pair#*:}; \
	  db=$$(ls -t $$dir/*/results/asap7/$$level/base/[2-6]_*.odb | head -1); \
	  echo "$$level: $$db"; \
	  STAGE_DB=$$db STAGE_NETLIST=$$dir/last.v $(LAST_NETLIST_RUN) flow/write_netlist.tcl \
	    > $$dir/last_netlist.log 2>&1 || exit 1; \
	done
