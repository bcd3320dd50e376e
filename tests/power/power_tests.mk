# SCHEDULER LONG SEGMENTS
# The scheduler alone with segments of 1 to 2,047 words on every slot, checked update by update.
#   make power-long-segments        passes on the 1.4 copy and on the release 1.3 RTL
#   make power-long-segments-fault  passes only when the testbench fails on the fault below and
#                                   reports errors in slot 6 alone
LONG_SEGMENTS_BUILD := build/checks/long_segments
LONG_SEGMENTS_TB := tests/power/scheduler_long_segments_tb.sv

# The fault: bit 6 of slot 6's decremented word count held at 0, in a copy of the 1.4 scheduler.
LONG_SEGMENTS_FAULT := s/words_left <= words_left - 11'd1;/words_left <= (words_left - 11'd1) \& ((s == 6) ? ~11'd64 : ~11'd0);/

.PHONY: power-long-segments power-long-segments-fault

# run name, RTL folder
define long_segments_run
	mkdir -p $(LONG_SEGMENTS_BUILD); \
	start=$$EPOCHREALTIME; \
	$(BENCH_SIM) scheduler_long_segments_tb $(2)/sde_clock_gate.sv $(2)/sde_scheduler.sv $(LONG_SEGMENTS_TB) \
	  +period_ns=0.909 < /dev/null > $(LONG_SEGMENTS_BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(echo "$$EPOCHREALTIME $$start" | awk '{printf "%.1f", $$1 - $$2}'); \
	grep "^LONG SEGMENTS" $(LONG_SEGMENTS_BUILD)/$(1).log; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(LONG_SEGMENTS_BUILD)/$(1).log; then \
	  echo "PASS long segments $(1) ($$seconds s)"; \
	else \
	  echo "FAIL long segments $(1), exit $$status ($$seconds s), see $(LONG_SEGMENTS_BUILD)/$(1).log"; exit 1; \
	fi
endef

power-long-segments:
	test -d $(POWER_SRC)/rtl
	$(call long_segments_run,release_1_4,$(POWER_SRC)/rtl)
	$(call long_segments_run,release_1_3,rtl)

power-long-segments-fault:
	test -d $(POWER_SRC)/rtl
	rm -rf $(LONG_SEGMENTS_BUILD)/fault
	mkdir -p $(LONG_SEGMENTS_BUILD)/fault
	cp $(POWER_SRC)/rtl/sde_clock_gate.sv $(POWER_SRC)/rtl/sde_scheduler.sv $(LONG_SEGMENTS_BUILD)/fault/
	sed -i -e "$(LONG_SEGMENTS_FAULT)" $(LONG_SEGMENTS_BUILD)/fault/sde_scheduler.sv
	! cmp -s $(POWER_SRC)/rtl/sde_scheduler.sv $(LONG_SEGMENTS_BUILD)/fault/sde_scheduler.sv
	! ( $(call long_segments_run,fault,$(LONG_SEGMENTS_BUILD)/fault) )
	grep "^SLOT " $(LONG_SEGMENTS_BUILD)/fault.log
	[ "$$(grep -c '^SLOT ' $(LONG_SEGMENTS_BUILD)/fault.log)" -eq 1 ] && grep -q "^SLOT 6: " $(LONG_SEGMENTS_BUILD)/fault.log
