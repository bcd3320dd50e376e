# Benches with the unit assertions bound in (poppy)
BENCH_STDCELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELL_MODELS = $(wildcard $(BENCH_STDCELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
BENCH_THREADS ?= 4
BENCH_SIM = poppy sim --seed 1 --threads $(BENCH_THREADS) $(addprefix -v ,$(BENCH_CELL_MODELS)) --top

include tests/bench/bench.mk
