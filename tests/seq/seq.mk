# SEQUENCER AGAINST THE ON-TIME RULE
# A unit bench pushes random entries (late, close and ahead) with flushes, and checks every issue
# against the rule of the interface specification (Timebase and trigger sequencer): an entry that
# meets the on-time rule fires at T, and no entry fires at another time. seq-rule runs it on the
# sequencer of the patched copy (make seq-src) at four seeds and two push rates; seq-rule-fail runs
# it on release 1.1's sequencer (rtl/), where it must fail.
SEQ_RULE_BUILD := build/checks/seq_rule
SEQ_RULE_RUNS := 1:0 2:0 3:1 4:1

.PHONY: seq-rule seq-rule-fail

# sequencer file, log name, and 0 where every run must pass or 1 where one must fail
define seq_rule_runs
	mkdir -p $(SEQ_RULE_BUILD)
	failed=0; \
	for run in $(SEQ_RULE_RUNS); do \
	  seed=$${run%%:*}; mode=$${run#*:}; log=$(SEQ_RULE_BUILD)/$(2)_$${seed}_$${mode}.log; \
	  $(BENCH_SIM) seq_rule_tb $(1) tests/seq/seq_rule_tb.sv +seed=$$seed +mode=$$mode < /dev/null > $$log 2>&1; \
	  status=$$?; grep -h "^seed" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^SEQ RULE PASS" $$log; then failed=1; fi; \
	done; \
	echo "$(2) sequencer: $$([ $$failed -eq 0 ] && echo every run passed || echo a run failed)"; \
	[ $$failed -eq $(3) ]
endef

seq-rule:
	test -s $(SEQ_SRC)/rtl/sde_trigger_seq.sv
	$(call seq_rule_runs,$(SEQ_SRC)/rtl/sde_trigger_seq.sv,mended,0)

seq-rule-fail:
	$(call seq_rule_runs,rtl/sde_trigger_seq.sv,released,1)
