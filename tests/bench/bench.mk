# BENCHES WITH THE UNIT ASSERTIONS
# The sign-off command refuses a bench that binds into the design, so the engine and scheduler
# properties run here, on every run of both benches, beside the sign-off runs.
#   make bench-assertions        every run passes with the properties bound in
#   make bench-assertions-fail   each property fires on an RTL copy with its fault
BENCH_BUILD := build/checks/bench
BENCH_ASSERTIONS := tb/sde_unit_assertions.sv
BENCH_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv
BENCH_CHANNEL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sde_channel.json'))['files']))")
# The top's runs are those of the top that make signoff builds, on its patched copy (make seq-src).
BENCH_TOP_DESIGN ?= eco/trig_seq/design.json
BENCH_TOP_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_TOP_DESIGN)'))['files']))")
BENCH_TOP_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_TOP_DESIGN)'))['bench']['files']))")

# The faults: the engine never pops its write buffer, and a slot takes its next beat with samples left.
BENCH_FAULT_ENGINE := s/assign pop = queue_valid\[0\] && wr_ready;/assign pop = 1'b0;/
BENCH_FAULT_SCHEDULER := s/? 3'd6 : 3'd7/? 3'd4 : 3'd5/

.PHONY: bench-assertions bench-assertions-fail

# design JSON, bench top, design files, log folder, bench file (default tb/TOP.sv)
define bench_runs
	mkdir -p $(4)
	python3 -c "import json; print('\n'.join(json.load(open('$(1)'))['bench']['plusargs']))" > $(4)/runs.txt
	failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$EPOCHREALTIME; \
	  $(BENCH_SIM) $(2) $(3) $(BENCH_MODELS) $(BENCH_ASSERTIONS) $(or $(5),tb/$(2).sv) $$args +period_ns=0.909 \
	    < /dev/null > $(4)/$$name.log 2>&1; status=$$?; \
	  seconds=$$(echo "$$EPOCHREALTIME $$start" | awk '{printf "%.1f", $$1 - $$2}'); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(4)/$$name.log && ! grep -q "BENCH FAIL" $(4)/$$name.log; then \
	    echo "PASS $(2) $$name ($$seconds s)"; \
	  else \
	    echo "FAIL $(2) $$name, exit $$status ($$seconds s), see $(4)/$$name.log"; failed=1; \
	  fi; \
	done < $(4)/runs.txt; \
	[ $$failed -eq 0 ]
endef

# name, sed script, patched file, assertion label
define bench_fault
	rm -rf $(BENCH_BUILD)/$(1)
	mkdir -p $(BENCH_BUILD)/$(1)
	cp -r rtl $(BENCH_BUILD)/$(1)/rtl
	sed -i -e "$(2)" $(BENCH_BUILD)/$(1)/rtl/$(3)
	! cmp -s rtl/$(3) $(BENCH_BUILD)/$(1)/rtl/$(3)
	$(BENCH_SIM) sde_channel_tb $(addprefix $(BENCH_BUILD)/$(1)/,$(BENCH_CHANNEL_FILES)) $(BENCH_MODELS) \
	  $(BENCH_ASSERTIONS) tb/sde_channel_tb.sv +test=contention +period_ns=0.909 \
	  < /dev/null > $(BENCH_BUILD)/$(1)/contention.log 2>&1; status=$$?; \
	fired=$$(grep -c "$(4)" $(BENCH_BUILD)/$(1)/contention.log); \
	echo "$(1) fault: exit $$status, $(4) reported $$fired times" | tee $(BENCH_BUILD)/$(1)/result; \
	[ $$status -ne 0 ] && [ $$fired -gt 0 ]
endef

bench-assertions:
	$(call bench_runs,designs/sde_channel.json,sde_channel_tb,$(BENCH_CHANNEL_FILES),$(BENCH_BUILD)/sde_channel)
	$(call bench_runs,$(BENCH_TOP_DESIGN),sde_top_tb,$(BENCH_TOP_FILES),$(BENCH_BUILD)/sde_top,$(BENCH_TOP_BENCH))

bench-assertions-fail:
	$(call bench_fault,engine,$(BENCH_FAULT_ENGINE),sde_engine.sv,write_buffer_overflow)
	$(call bench_fault,scheduler,$(BENCH_FAULT_SCHEDULER),sde_scheduler.sv,beat_overrun)
