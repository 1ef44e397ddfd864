# Tamarack-ZC layout settings

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export LAYOUT_SCRIPTS = $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME = tamarack_zc
export DESIGN_NICKNAME = tamarack_zc
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/tamarack_zc.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Libraries: the slow corner, LVT first so that flip-flops and clock
# buffers take it, and the register files with their typical view
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan: the outline that 48% utilisation at 1.5 tall to 1 wide gave
# the first synthesis of the full RTL (9,319 um2 of cells and macros), kept
# fixed since then
export DIE_AREA = 0 0 118.41 175.46
export CORE_AREA = 2.16 2.16 116.21 173.07
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/floorplan.tcl

# Signals route on M2 to M7 above the cells' pins on M1, and M8 and M9
# carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macros
export MACRO_ARRANGEMENT ?= columns
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 3.24
export MACRO_ROWS_HALO_Y = 1.08

# Taps and power grid
export TAPCELL_TCL = $(LAYOUT_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(LAYOUT_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_SCRIPTS)/pdn_finish.tcl

# Placement
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/bit_slice_place.tcl
export POST_RESIZE_TCL = $(LAYOUT_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/bit_slice_release.tcl
