# Tamarack-ZC layout settings

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export LAYOUT_SCRIPTS = $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME = tamarack_zc
export DESIGN_NICKNAME = tamarack_zc
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/$(OUTLINE_BUILD)/synth/tamarack_zc.v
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

# Floorplan: the outline, its register-file arrangement and the regions of
# the placement scripts come from the outline's settings file, which
# OUTLINE names (base or wide)
ifeq ($(OUTLINE),)
$(error OUTLINE names no outline settings file)
endif
include $(LAYOUT_SCRIPTS)/outline_$(OUTLINE).mk

# Every register, clock gate or register file that an input reaches through
# logic alone lies within INPUT_REACH um of its pin, where the placement
# holds it: at most 4 um in from the pin, 5.4 um along the row and eight
# rows away. scan_en, the shift enable of every scan flip-flop and clock
# gate, is left to its buffer tree and has no bound.
export INPUT_REACH = 12
export INPUT_REACH_EXCEPTIONS = scan_en:none
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/floorplan.tcl

# Signals route on M2 to M7 above the cells' pins on M1, and M8 and M9
# carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macros
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 3.24
# Rows stay 1.62 um clear of the files above and below, which leaves no row
# in the 3.3 um gaps between the files of the west column. Cells there were
# fed only from the ends of their rails, 12 um away, since the files' own
# grid replaces the core straps over them.
export MACRO_ROWS_HALO_Y = 1.62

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

# Spare cells for changes in the metal layers alone, fixed before global
# placement: ECO 1's cone of 16 cells, two hold-delay cells and a buffer,
# four scan flip-flops and two tie cells a group, shared among the units by
# their registers. The count follows from the area that the goal leaves, and
# the reach from the count (specification, Spare cells).
export SPARE_CELLS = INVx1 INVx1 INVx1 INVx1 NAND2x1 AND2x2 OR3x1 OR4x1 OR4x1 \
                     AO21x1 AO21x1 AO21x1 OA21x2 OA22x2 MAJx2 OA331x1 \
                     HB1xp67 HB1xp67 BUFx2
export SPARE_FLOPS = 4
export SPARE_FLAVOUR = L
export SPARE_GROUPS = 19
export SPARE_UNITS = matcher allocator evictor packer
export SPARE_REACH = 36

# Global placement aims at 80% of the routing capacity, which spreads the
# evictor's atom gathering. After it the clock gates move to their registers
# and the scan chains are stitched.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/global_place_finish.tcl

# Clock tree: large LVT buffers from the clk pin, the register files on a
# branch of their own, timing repaired at both corners after the tree
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(ROUTER_CTS_OPTIONS)
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/clock_tree_setup.tcl

# A clock gate within this many um of each of its registers drives them with
# no tree behind it, and the scan chains keep its registers together. An
# ICGx1 into seven CLK pins and their wire (about 5 fF) stays well within its
# 46 fF limit.
export CLOCK_GATE_REACH = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/clock_tree_finish.tcl
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/func.sdc

# Repair hold to 14 ps at both corners. Routing took up to 3.6 ps from
# register paths near the margin, and the block must keep 10 ps at FF,
# since flat timing at the top reads hold 4 to 6 ps worse. At 13 ps the
# skid buffer's scan inputs came to 9.9 ps once the clock gates that
# l2_ready enables stood beside its pin.
export HOLD_SLACK_MARGIN = 14

# Repair slew to 20% under the limits: on the routed wires the first
# layout's repaired nets came up to 16 ps over the 320 ps of the slow corner
export SLEW_MARGIN = 20

# Global route: M6 reserve, bit-slice registers held through the repairs,
# and the scan enable tree repaired on the global routes
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/global_route_finish.tcl

# Hold repaired again on the extracted wires after detailed routing, below
# 12 ps at FF: the flow's extraction read the first layout's worst hold
# 1 ps better than sign-off's
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/route_hold_repair.tcl
export ROUTED_HOLD_MARGIN = 12

# Routing on M2 to M7 and filling every row come from the platform. The
# final report takes M8 and M9 resistances from the extraction rules.
export PRE_FINAL_REPORT_TCL = $(LAYOUT_SCRIPTS)/final_setup.tcl
