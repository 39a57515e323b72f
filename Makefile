# ============================================================================
# Makefile  Build, test and sign-off of Kokshetau-DTC
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
-include flow/top.mk
-include flow/checks.mk

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: help model bench bench-top bench-slice mutants mutants-top mutants-slice ci signoff signoff-slice \
        signoff-top

help:
	@echo "make ci        checks run on every landing (README, section Tests)"
	@echo "make model     protocol models, outside CI"
	@echo "make bench     testbench runs of both levels through the sign-off command"
	@echo "make bench-entries  case DR-01 at 8 and 20 miss-status entries"
	@echo "make bench-listed   the listed miss test=held_burst, outside CI"
	@echo "make signoff   every level from a clean checkout to GDS, then the whole sign-off"

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
model:
	bash model/run_models.sh $(BUILD)/model

# ----------------------------------------------------------------------------
# Testbench and mutants through the sign-off command
# ----------------------------------------------------------------------------
# Coverage joined at the RTL freeze. Each run has its own folder, so that
# they can go side by side
bench: bench-top bench-slice bench-entries

mutants: mutants-slice mutants-top

bench-top:
	signoff run signoff/dtc_top.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench_top

bench-slice:
	signoff run signoff/dtc_slice.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench_slice

mutants-slice:
	signoff run signoff/dtc_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants_slice

# The top's design and bench checks run in bench-top, and the mutant check
# runs every bench run with no mutant on before it draws any
mutants-top:
	signoff run signoff/dtc_top.toml --only lock,mutants --out $(SIGNOFF_OUT)/mutants_top

# Case DR-01 at the specification's smallest and largest miss-status counts.
# The count is a define of the design, so each count has its own design file
# and configuration; every count runs although another failed
ENTRY_COUNTS := 8 20

.PHONY: bench-entries
bench-entries:
	@mkdir -p $(BUILD)/designs
	@failed=""; \
	    for entries in $(ENTRY_COUNTS); do \
	        $(PYTHON) flow/entries_design.py --entries $$entries --out $(BUILD)/designs/dtc_slice_entries_$$entries.json \
	        && signoff run signoff/dtc_slice_entries.toml -D entries=$$entries -D design_dir=$(BUILD)/designs \
	               --only lock,design,bench --out $(SIGNOFF_OUT)/bench_entries_$$entries \
	        || failed="$$failed $$entries"; \
	    done; \
	    if [ -n "$$failed" ]; then echo "bench-entries: failed at$$failed entries"; exit 1; fi

# Listed misses: test=held_burst holds more reads in one slice than it has
# held-read slots, and the RTL fails it at 8 and 20 miss-status entries
# (README, Open items), so it is in neither the bench's runs nor CI. Every
# count runs, and the target fails while any of them fails
.PHONY: bench-listed
bench-listed:
	@folder=$(BUILD)/bench_listed; rm -rf $$folder \
	    && $(PYTHON) $(FLOW_DIR)/workload.py files --out $$folder $(RTL_MODELS) || exit 1; \
	    failed=""; \
	    for entries in 8 16 20; do \
	        $(SIM_RTL) -f $$folder/files.f +define+DTC_MSHR_ENTRIES=$$entries --top dtc_tb +test=held_burst \
	            +period_ns=1.25 > $$folder/sim_$$entries.log 2>&1; \
	        echo "== $$entries entries"; grep -E '^(NOTE|ERROR).*more than 32' $$folder/sim_$$entries.log; \
	        grep -qx 'BENCH PASS' $$folder/sim_$$entries.log || failed="$$failed $$entries"; \
	    done; \
	    if [ -n "$$failed" ]; then echo "bench-listed: test=held_burst failed at$$failed entries, as listed"; exit 1; fi; \
	    echo "bench-listed: test=held_burst passed at 8, 16 and 20 entries"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Three lanes side by side: the top's mutants, which take longest, the flow,
# and the short sign-off runs one after the other. Every lane runs to its
# end although another failed, and ci fails at the end.
CI_JOBS := 3

.PHONY: ci-lanes ci-short
.NOTPARALLEL: ci-short
ci-short: bench-top bench-slice bench-entries mutants-slice

ci-lanes: mutants-top flow-ci ci-short

ci:
	$(MAKE) --no-print-directory --keep-going --output-sync=target -j $(CI_JOBS) ci-lanes
	@echo "ci: every check passed"

# ----------------------------------------------------------------------------
# Whole sign-off from a clean checkout, outside CI
# ----------------------------------------------------------------------------
# Every level is built to GDS and its hand-off views first. The slice's
# sign-off runs beside the top's layout and the own checks. The top's waits
# for the slice's, whose verdict its check of the levels reads. Each step runs on after an earlier one failed, and the target
# fails at the end.
# The slice's whole run renews its rows of runs/signoff.csv (SIGNOFF_RECORD=
# leaves them as they are), and its release bars follow, which compare the
# figures with that record. The top runs the release bars alone: they hold
# every check of a plain run to the same or tighter limits, its figures are
# compared with the committed record, and a plain run of the top takes about
# 90 minutes more. The top's rows of runs/signoff.csv stay those of the last
# plain run; SIGNOFF_TOP_BARS= gives the plain run with --record instead.
SIGNOFF_RECORD   ?= --record
SIGNOFF_TOP_BARS ?= --release

signoff-slice: slice-handoff
	signoff run signoff/dtc_slice.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/dtc_slice_full
	signoff run signoff/dtc_slice.toml --release --out $(SIGNOFF_OUT)/dtc_slice_release

signoff-top: slice-handoff toplevel-handoff toplevel-sources
	signoff run signoff/dtc_top.toml $(if $(SIGNOFF_TOP_BARS),$(SIGNOFF_TOP_BARS),$(SIGNOFF_RECORD)) --out $(SIGNOFF_OUT)/dtc_top_full

SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	    $(MAKE) --no-print-directory slice-handoff slice-final-picture || failed="$$failed slice-handoff"; \
	    $(MAKE) --no-print-directory signoff-slice > $(SIGNOFF_LOGS)/signoff-slice.log 2>&1 & slice=$$!; \
	    $(MAKE) --no-print-directory toplevel-handoff toplevel-final-picture || failed="$$failed toplevel-handoff"; \
	    $(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own-checks.log 2>&1 & checks=$$!; \
	    $(MAKE) --no-print-directory bench-entries > $(SIGNOFF_LOGS)/bench-entries.log 2>&1 & entries=$$!; \
	    wait $$slice || failed="$$failed signoff-slice"; \
	    $(MAKE) --no-print-directory signoff-top > $(SIGNOFF_LOGS)/signoff-top.log 2>&1 || failed="$$failed signoff-top"; \
	    wait $$checks || failed="$$failed own-checks"; \
	    wait $$entries || failed="$$failed bench-entries"; \
	    for log in signoff-slice signoff-top own-checks bench-entries; do echo "== $$log"; tail -3 $(SIGNOFF_LOGS)/$$log.log; done; \
	    if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	    echo "signoff: every level passed"


# ----------------------------------------------------------------------------
# Miss-status entries measured, outside CI (runs/mshr_sweep.rst)
# ----------------------------------------------------------------------------
.PHONY: mshr-sweep
mshr-sweep:
	flow/mshr_sweep.sh $(BUILD)/mshr_sweep "8 10 12 14 16"

# ----------------------------------------------------------------------------
# DR-01 phase of test=writeback per entry count, outside CI (runs/dr01_stall.rst)
# ----------------------------------------------------------------------------
DR01_OUT     := $(BUILD)/dr01_stall
DR01_ENTRIES := 8 10 12 14 16 20
DR01_RUN     := RUN_ONLY=1 flow/dr01_stall.sh $(DR01_OUT) "$(DR01_ENTRIES)" +dr01_bound=200000

.PHONY: dr01-stall
dr01-stall:
	TAG=bound5000 flow/dr01_stall.sh $(DR01_OUT) "$(DR01_ENTRIES)" +dr01_trace=250 +dr01_events
	$(DR01_RUN) +dr01_trace=250 +dr01_events
	for latency in 150 200 250; do \
	    TAG=fixed$$latency $(DR01_RUN) +dr01_lat_min=$$latency +dr01_lat_max=$$latency +dr01_events || exit 1; done
	for writes in 16 32 48; do TAG=writes$$writes $(DR01_RUN) +dr01_writes=$$writes +dr01_events || exit 1; done
	for seed in 2 3 4 5 6; do TAG=seed$$seed $(DR01_RUN) +seed=$$seed || exit 1; done
	for log in $(DR01_OUT)/entries_*/writeback_fixed250.log; do echo "== $$log"; \
	    $(PYTHON) flow/dr01_states.py $$log | tail -1 || exit 1; done
