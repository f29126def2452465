# Tool executables and how each step calls them

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl
# the line of the synthesis log that gives the netlist's cells, area and worst slack
SYNTH_SUMMARY = grep -h "FLOW-040"

# place and route (OpenROAD's commands, through the stock flow)
PNR_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE = $(PNR_EXE)

# equivalence and simulation
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# scan shift simulation: a netlist with the kit's cell models, timing left out
SCAN_SIM = $(SIM_EXE) sim --top scan_shift_tb -nospecify
