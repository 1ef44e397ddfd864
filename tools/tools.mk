# Tool commands for the top-level Makefile

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Layout: the flow's make runs the router in place of OpenROAD
PNR_EXE ?= $(shell command -v laypnr)
PNR_CMD = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS)
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# Pictures come from OpenROAD itself, which can't read the router's databases
PICTURE_EXE ?= $(shell command -v openroad)
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init -no_splash -threads $(THREADS)

# Equivalence of a layout netlist with the RTL, guided by the synthesis hints
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_CMD = bash $(EQUIV_SCRIPT)
SYNTH_HINTS = $(dir $(SYNTH_NETLIST))hints

# Four-state simulation of the testbench
FOUR_STATE_CMD = bash tools/four_state.sh
