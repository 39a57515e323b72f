# ============================================================================
# tools.mk  Commands of synthesis, layout, simulation and equivalence
# ============================================================================

ifndef TOOLS_MK
TOOLS_MK := 1

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis: gatesyn runs tools/synth.tcl on the variables of the caller
# ----------------------------------------------------------------------------
SYNTH_EFFORT ?= medium
SYNTH_RUN     = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout: laypnr runs OpenROAD Tcl with a pinned thread count
# ----------------------------------------------------------------------------
PNR_RUN = THREADS=$(THREADS) PNR_HOOKS=tools/pnr_hooks.tcl laypnr -threads $(THREADS) -no_init -no_splash -exit

# The top's layout was closed at four threads, and runs repeat only at the
# thread count they were made with
TOP_THREADS  ?= 4
TOP_SYNTH_RUN = SYNTH_THREADS=$(TOP_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl
TOP_PNR_RUN   = THREADS=$(TOP_THREADS) PNR_HOOKS=tools/pnr_hooks.tcl laypnr -threads $(TOP_THREADS) -no_init -no_splash -exit

# Log lines that stop the flow although laypnr went on
PNR_LOG_CHECK = tools/pnr_log_check.sh

# Line that laypnr logs for each hold repair, with the count of buffers that
# it inserted (a Tcl regular expression)
PNR_HOLD_INSERTED = Inserted ([0-9]+) hold buffers

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM_RUN   = poppy

# SIM_RTL ARGS..: RTL in four states, every register starting at X. The
# build's own threads are capped too, since they are not bound by --threads.
SIM_RTL     = $(SIM_RUN) sim --threads $(THREADS) --build-threads $(THREADS) --seed 1

# SIM_NETLIST ARGS..: a layout netlist from X, with the cell models' timing
# left out
SIM_NETLIST = $(SIM_RUN) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --seed 1

# EQUIV_RUN TOP NETLIST STAGES WORKDIR RTL..: eqcheck against the RTL
EQUIV_RUN = THREADS=$(THREADS) tools/eqcheck_run.sh

# Lines of eqcheck's log in WORKDIR that a bad case greps: the verdict on a
# difference, and the line that names each output found unequal
# ($(call equiv_differs_at,PORT) for one port)
EQUIV_LOG        = eqcheck.log
EQUIV_NOT_EQUAL  = Verdict: NOT-EQUIVALENT (exit 1)
EQUIV_DIFFERS    = Found difference for PO:
equiv_differs_at = $(EQUIV_DIFFERS) $(1) (index

endif
