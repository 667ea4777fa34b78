# Tool commands

THREADS ?= 4

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -no_splash -threads $(THREADS) -exit
SIM = poppy sim
EQUIV = eqcheck --config

TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1 | head -1)
