HANDOFF ?= build/handoff
HANDOFF_REPORTS ?= $(or $(TARGETS_BUILD),build/targets)
HANDOFF_PYTHON ?= python3

# Runs and commits of the layouts handed over; a level left empty takes the last final run of the runs table.
HANDOFF_TOP_RUN ?=
HANDOFF_TOP_COMMIT ?=
HANDOFF_CHANNEL_RUN ?=
HANDOFF_CHANNEL_COMMIT ?=
# The ECO whose top is handed over, if any.
HANDOFF_ECO ?=

HANDOFF_REPORT_FILES = clock.txt flat_clock_slow.txt flat_clock_fast.txt flat_timing.txt \
  $(foreach mode,func shift,$(foreach corner,slow fast,flat_timing_$(mode)_$(corner).txt flat_timing_$(mode)_$(corner).paths) \
  view_hold_$(mode)_fast.txt)

.PHONY: handoff-manifest

# MANIFEST
# The clock and flat timing reports join the views, and every file is listed with its level, corner,
# mode, run and commit. A missing view or report fails the goal.
handoff-manifest:
	mkdir -p $(HANDOFF)/reports
	rm -f $(HANDOFF)/reports/* $(HANDOFF)/MANIFEST.tsv
	for file in $(HANDOFF_REPORT_FILES); do \
	  if [ -f $(HANDOFF_REPORTS)/$$file ]; then cp $(HANDOFF_REPORTS)/$$file $(HANDOFF)/reports/; fi; \
	done
	$(HANDOFF_PYTHON) signoff/scripts/handoff_manifest.py --handoff $(HANDOFF) --runs runs/table.rst \
	  $(if $(HANDOFF_TOP_RUN),--top-run $(HANDOFF_TOP_RUN) --top-commit $(HANDOFF_TOP_COMMIT)) \
	  $(if $(HANDOFF_CHANNEL_RUN),--channel-run $(HANDOFF_CHANNEL_RUN) --channel-commit $(HANDOFF_CHANNEL_COMMIT)) \
	  $(if $(HANDOFF_ECO),--eco $(HANDOFF_ECO))
