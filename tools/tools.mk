# Tool commands for the top-level Makefile

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Layout: the flow's make runs the router in place of OpenROAD
PNR_EXE ?= $(shell command -v laypnr)
PNR_CMD = $(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS)
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) ROUTER_CTS_OPTIONS="$(ROUTER_CTS_OPTIONS)"

# laypnr's tree builder spends skew on timing unless told otherwise. A slew
# aim of 40 ps at the register clock pins brought the port registers within
# 30 ps of the mean (record Routed layout). Once clock gates drove their
# registers directly, a trial layout put them 40 ps from the mean, and a
# bound of 20 ps on the tree's skew brought them to 16 ps (record Power and
# area recovery).
ROUTER_CTS_OPTIONS = -max_slew 40 -max_skew 20

# Pictures come from OpenROAD itself, which can't read the router's databases
PICTURE_EXE ?= $(shell command -v openroad)
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init -no_splash -threads $(THREADS)

# Equivalence of a layout netlist with the RTL, guided by the synthesis hints
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_CMD = bash $(EQUIV_SCRIPT)
SYNTH_HINTS = $(dir $(SYNTH_NETLIST))hints

# Scan shift bench on a layout netlist: Poppy compiles and runs it at once,
# with the cells' timing checks and paths off
SCAN_SIM_CMD = poppy sim --top tamarack_zc_scan_tb -nospecify --timescale 1ns/1ps --threads $(THREADS)

# Four-state simulation of the testbench
FOUR_STATE_CMD = bash tools/four_state.sh

# Every testbench run at another lane count
BENCH_LANES_CMD = bash tools/bench_lanes.sh
