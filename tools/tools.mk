# Tools for each step. The Makefile and the level fragments name only the variables below.

THREADS ?= 8

# synthesis: the settings go in the environment as SYNTH_*
SYNTHESIZE = GATESYN_CACHE= gatesyn --run-record $(1)/run.json tools/synth.tcl

# place and route: one Tcl stage of flow/, with its log
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
pnr_stage = $(PNR) -log $(2) $(1)

# equivalence of a netlist with the RTL
EQUIVALENCE = tclsh tools/equiv.tcl

# simulation
SIMULATE = poppy sim --threads 2 --build-threads 4

# A stage log fails on a constraint that matched nothing, or on an error.
PNR_LOG_CHECK = tclsh tools/check_log.tcl
