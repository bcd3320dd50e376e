# Equivalence and four-state reset checks of both levels (eqcheck, poppy)
include tools/eqcheck/eqcheck.mk
include tools/eqcheck/rtl_1_4.mk

# four states from x; the kit's models of the cells that the RTL instantiates (clock gates, reset bypass)
RESET_STDCELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_CELL_MODELS = $(wildcard $(RESET_STDCELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
RESET_SIM = poppy sim --seed 1 $(addprefix -v ,$(RESET_CELL_MODELS)) --top

# The kit has cell models for RVT only, so netlists get copies renamed for LVT and SLVT.
RESET_CELL_COPIES := build/checks/reset/cells
RESET_NETLIST_MODELS := $(RESET_CELL_COPIES)/models.done
RESET_SIM_NETLIST = poppy sim --seed 1 -nospecify $$(printf -- '-v %s ' $(RESET_CELL_COPIES)/*.v) --top

$(RESET_NETLIST_MODELS):
	mkdir -p $(@D)
	for file in $(RESET_STDCELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(RESET_STDCELL_DIR)/empty.v; do \
	  name=$$(basename $$file .v); \
	  cp $$file $(@D)/$${name}_R.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/$${name}_L.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(@D)/$${name}_SL.v; \
	done
	touch $@

include tests/reset/reset.mk
