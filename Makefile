# Timbales-SDE: RTL checks, layout of both levels and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
PYTHON ?= python3

-include tools/flow.mk
-include flow/sde_channel.mk
-include flow/sde_top.mk

.PHONY: help ci model-test bench mutants early signoff clean

help:
	@echo "make ci        checks run on every landing"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command"

$(BUILD):
	mkdir -p $(BUILD)

# REFERENCE MODEL
model-test: | $(BUILD)
	$(PYTHON) -m pytest -q tests/model

# FUNCTION CHECKS
bench: | $(BUILD)
	signoff run signoff/sde_channel.toml --only lock,design,bench --out $(BUILD)/ci/sde_channel.bench
	signoff run signoff/sde_top.toml --only lock,design,bench --out $(BUILD)/ci/sde_top.bench

mutants: | $(BUILD)
	signoff run signoff/sde_channel.toml --only mutants --out $(BUILD)/ci/sde_channel.mutants
	signoff run signoff/sde_top.toml --only mutants --out $(BUILD)/ci/sde_top.mutants

ci: model-test bench

clean:
	rm -rf $(BUILD)/ci
