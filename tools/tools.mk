# Tool commands

THREADS ?= 8

SYNTH = gatesyn tools/synth.tcl
SYNTH_UNITS = gatesyn tools/synth_units.tcl
PNR = laypnr -no_splash -threads $(THREADS) -exit
PNR_HOOKS = tools/hooks.tcl
SIM = poppy sim
EQUIV = eqcheck --config

TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1 | head -1)

# Equivalence and simulation wrappers
EQUIV_CHECK = bash tools/equiv.sh
EQUIV_RTL = bash tools/equiv_rtl.sh
SIM_RTL = bash tools/sim.sh
SIM_GATES = bash tools/sim.sh --gates
