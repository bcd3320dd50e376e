# Verilog of each level's newest layout stage (laypnr), for the equivalence and reset checks
LAST_NETLIST_RUN = $(or $(LAYPNR),/usr/local/bin/laypnr) -exit -no_init -threads 4

.PHONY: last-netlists

last-netlists:
	for level in sde_channel sde_top; do \
	  db=$$(ls -t build/$$level/*/results/asap7/$$level/base/[2-6]_*.odb | head -1); \
	  echo "$$level: $$db"; \
	  STAGE_DB=$$db STAGE_NETLIST=build/$$level/last.v $(LAST_NETLIST_RUN) flow/write_netlist.tcl \
	    > build/$$level/last_netlist.log 2>&1 || exit 1; \
	done
