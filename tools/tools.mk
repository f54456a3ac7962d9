# Tools and their command lines, included by the top Makefile

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

THREADS ?= 8

# Synthesis runs from a Tcl script that reads its inputs from the environment
SYNTHESIZE = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/record.json tools/synth.tcl

# Each layout stage is one Tcl script run to its end
LAYOUT = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

# Open tools, used for pictures and for stages that the layout tool cannot do
OPENROAD ?= openroad

# Warnings of the layout tool's timer when an SDC name or filter matches nothing
LAYOUT_UNMATCHED := not found|does nothing|keeps nothing

# Equivalence of a netlist with the RTL: the netlist, then a folder for the run
CHECK_EQUIVALENCE = SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) tools/equiv.sh

# Four-state netlist simulation: a file list, the top module, then plusargs
SIMULATE_NETLIST = SIM_TOOL=$(SIM_TOOL) THREADS=$(THREADS) tools/netlist_sim.sh

# Top-level bench on the RTL outside the sign-off: the simulator with a file list, models and plusargs
SIMULATE_RTL = $(SIM_TOOL) sim --threads $(THREADS) --timescale 1ns/1ps
