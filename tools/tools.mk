# Tool commands of the flow; the Makefile includes this file and names no tool itself

# Synthesis: a Tcl script that reads its settings from the environment
SYNTH_RUN = gatesyn --run-record $(BUILD)/synth.run.json tools/synth.tcl

# Place and route: one Tcl script per stage, $(call PNR_STAGE,name) runs flow/name.tcl
PNR_FLAGS = -exit -no_init -no_splash -threads $(THREADS)
PNR_STAGE = laypnr $(PNR_FLAGS) -log $(BUILD)/$(1).log flow/$(1).tcl

# Layout checks: an OpenROAD Tcl script that reads the database named by LAYOUT
CHECK_RUN = laypnr -exit -no_init -no_splash -threads 1

# Simulation of the testbench and of netlists with the kit's cell models
SIM_RUN = poppy sim
SIM_FLAGS = --top noise_cut_met_tb

# Equivalence of a netlist with the RTL, from a job file
EQUIV_RUN = eqcheck --config

# Versions, for tools/README.rst
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
