# ============================================================================
# Makefile  Build, test and sign-off of Kokshetau-DTC
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
-include flow/top.mk

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: help model bench bench-slice mutants ci signoff

help:
	@echo "make ci        checks run on every landing (README, section Tests)"
	@echo "make model     protocol models, outside CI"
	@echo "make bench     testbench runs of both levels through the sign-off command"
	@echo "make signoff   every level from a clean checkout to GDS, then the whole sign-off"

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
model:
	bash model/run_models.sh $(BUILD)/model

# ----------------------------------------------------------------------------
# Testbench and mutants through the sign-off command
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/dtc_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top
	signoff run signoff/dtc_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_slice

mutants:
	signoff run signoff/dtc_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.NOTPARALLEL: ci
ci: bench mutants flow-ci
	@echo "ci: every check passed"
