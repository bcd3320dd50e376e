# Equivalence and four-state reset checks of both levels (eqcheck, poppy)
include tools/eqcheck/eqcheck.mk

# four states from x; the kit's model of the clock gate cell, which the RTL instantiates
RESET_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_SIM = poppy sim --seed 1 -v $(RESET_CELL_MODELS) --top
include tests/reset/reset.mk
