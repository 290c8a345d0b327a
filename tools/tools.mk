# ============================================================================
# tools.mk : commands and options of the installed tools
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = gatesyn $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The router takes OpenROAD's command line and scripts.
PNR_EXE  = /usr/local/bin/laypnr
PNR_RUN  = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)
PNR_HOOK = tools/pnr_hooks.tcl

# Pictures are drawn by OpenROAD itself, from DEF.
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)

# Hand-off views are read back by OpenSTA.
TIMER_RUN = sta -no_init -no_splash -exit -threads $(THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_PREPARE = tools/equiv_prepare.sh
EQUIV_RUN     = eqcheck --config
MUTANT_EQUIV  = tools/mutant_equiv.sh

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Four-state simulation of the testbench; one thread so that runs repeat.
SIM_RUN = poppy sim --threads 1

# Netlists run with the kit's cell models, whose timing checks are left out.
NETLIST_SIM_RUN = $(SIM_RUN) -nospecify
