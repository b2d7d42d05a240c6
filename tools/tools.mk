# ==============================================================================
# tools.mk : commands and settings of the synthesis, layout and checking tools
# ==============================================================================

THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

# The flow's steps and the layout scripts run in laypnr, which takes OpenROAD's
# commands and variables.
export OPENROAD_EXE := $(LAYPNR)

SYNTH       = $(GATESYN) tools/synth.tcl
LAYOUT      = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit
EQUIV       = bash tools/eqcheck/run.sh

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Arguments: top, RTL files, SDC, netlist, folder for the log, reports and
# stages. SYNTH_PARAMETERS, if set, passes on to trial builds.
define run_synthesis
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' \
SYNTH_REPORTS='$(5)/reports' SYNTH_STAGES='$(5)/stages' \
SYNTH_LIBS='$(KIT_SLOW_LIBS)' SYNTH_LEFS='$(KIT_LEFS)' \
SYNTH_DONT_USE='$(KIT_DONT_USE)' SYNTH_THREADS=$(THREADS) \
$(SYNTH) > $(5)/synth.log 2>&1 || { tail -30 $(5)/synth.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Arguments: top, RTL files, netlist, folder, clock ports, synthesis stages.
define run_equivalence
EQUIV_TOP='$(1)' EQUIV_RTL='$(2)' EQUIV_NETLIST='$(3)' EQUIV_DIR='$(4)' \
EQUIV_CLOCKS='$(5)' EQUIV_HINTS='$(6)' EQUIV_LIBS='$(KIT_SLOW_LIBS)' \
EQUIV_THREADS=$(THREADS) $(EQUIV)
endef

# ------------------------------------------------------------------------------
# Netlist simulation
# ------------------------------------------------------------------------------

# Arguments: bench top, file list, log, threads. Four states from X, with the
# cells' specify blocks off; the exit code is the simulator's.
run_netsim = $(POPPY) sim -f $(2) --top $(1) -nospecify --seed 1 --threads $(4) --build-threads $(4) \
                 > $(3) 2>&1
