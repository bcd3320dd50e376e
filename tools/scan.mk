# Scan shift simulation of both levels (poppy)
SCAN_STDCELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := build/checks/scan/cells
SCAN_CELL_MODELS := $(SCAN_CELLS)/models.done
SCAN_SEED ?= 1
SCAN_SIM = poppy sim --seed $(SCAN_SEED) -nospecify --timescale 1ns/1ps $$(printf -- '-v %s ' $(SCAN_CELLS)/*.v) --top

# The kit has cell models for RVT only, so the netlists get copies renamed for LVT and SLVT.
$(SCAN_CELL_MODELS):
	mkdir -p $(@D)
	for file in $(SCAN_STDCELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(SCAN_STDCELL_DIR)/empty.v; do \
	  name=$$(basename $$file .v); \
	  cp $$file $(@D)/$${name}_R.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/$${name}_L.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(@D)/$${name}_SL.v; \
	done
	touch $@

include tests/scan/scan.mk
