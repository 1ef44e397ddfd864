# Tamarack-ZC build

include tools/tools.mk

DESIGN := tamarack_zc
THREADS ?= 4
VARIANT ?= base

# Outline: base (1.5 tall to 1 wide, the layout of both speed grades) or
# wide (the derivative tamarack_zc_wide, 1 tall to 1.5 wide). Its settings
# file gives the build folder, the flow's functional period, the views'
# cell name and every figure of the floorplan that differs. Each outline
# builds in a folder of its own.
OUTLINE ?= base
export OUTLINE
OUTLINE_SETTINGS := flow/outline_$(OUTLINE).mk
ifeq ($(wildcard $(OUTLINE_SETTINGS)),)
$(error OUTLINE=$(OUTLINE) has no settings file $(OUTLINE_SETTINGS))
endif
include $(OUTLINE_SETTINGS)

# A trial of another setting, such as MACRO_ARRANGEMENT, builds beside the
# outline's own folder, named by TRIAL
TRIAL ?=
BUILD := $(OUTLINE_BUILD)$(if $(TRIAL),_$(TRIAL))

# Functional period of the flow in ps, which constraints/func.sdc reads: the
# base layout of both grades is built at the 1.1 GHz grade's period, the
# derivative at 1000 ps. Each sign-off configuration sets its own in its
# functional mode. Every stage's stamp holds it.
export CORE_PERIOD_PS := $(OUTLINE_PERIOD_PS)

# Sign-off configurations of the 1.0 GHz and the 1.1 GHz grade, which judge
# that same layout
CONFIG_1G0 := signoff/$(DESIGN).toml
CONFIG_1G1 := signoff/$(DESIGN)_1g1.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
FLOORPLAN_SCRIPTS := $(OUTLINE_SETTINGS) $(addprefix flow/,config.mk plan.tcl floorplan.tcl pin_place.tcl pin_groups.tcl scan_swap.tcl \
  macro_place.tcl tapcell.tcl pdn.tcl pdn_finish.tcl check_reserve.tcl)
PLACE_SCRIPTS := $(OUTLINE_SETTINGS) $(addprefix flow/,bit_slice_place.tcl spare_place.tcl settings.tcl place_repair.tcl bit_slice_release.tcl bit_slice_check.tcl)
PLACE_SCRIPTS += flow/port_register_place.tcl flow/global_place_finish.tcl flow/clock_gate_place.tcl flow/scan_stitch.tcl

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DEF := $(BUILD)/floorplan/$(DESIGN).def
PLACE_DEF := $(BUILD)/place/$(DESIGN).def
PLACE_REPORT := $(BUILD)/place/report.txt
PLACE_PICTURE := $(BUILD)/place/$(DESIGN).png
PLACE_NETLIST := $(BUILD)/place/$(DESIGN).v
LAYOUT_CHECK := $(BUILD)/place/layout_check.txt
FLOORPLAN_CHECK := $(BUILD)/place/floorplan_check.txt

# The flow's make, run stage by stage: this file tracks what changed. The
# platform sets its own list of barred cells, so the full list is given on
# the command line, with the flip-flops that have no scan twin. Of the weak
# cells that the platform bars, the HB delay cells are freed for hold
# repair, which otherwise strings small buffers.
ORFS_WORK := $(abspath $(BUILD))/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/$(VARIANT)
WEAK_CELLS := $(filter-out HB%,$(shell awk '/^MACRO .*x1?p[0-9]/ { sub(/_ASAP7_75t_L$$/, "", $$2); print $$2 }' \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef))
LAYOUT_DONT_USE := $(addsuffix _ASAP7*,$(WEAK_CELLS)) SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(ORFS_TOOLS) $(ORFS_ARGS)

# Views for scripts that read DEF
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export VIEW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export VIEW_LIBS := $(foreach vt,L SL R,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export TYPICAL_LIBS := $(foreach vt,L SL R,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export LAYOUT_SCRIPTS := $(CURDIR)/flow

.PHONY: all synth floorplan place route-probe ir equiv early test ci ci-function clean
.PHONY: cts test-cts route final equiv-final scan-test
.DELETE_ON_ERROR:
all: place route-probe ir test

# Content stamps
#
# A stage depends on a stamp of its inputs rather than on the files, whose
# dates change with every checkout. The stamp holds the hash of each file and
# of the stage's commands, and is replaced only when one of them changes.
# Its recipe runs on every call, under make -n as well (the '+'), or -n would
# list every stage. The make program and the checkout's path are left out of
# the commands, so that neither forces a rebuild.
# $(call stamp,name,files,commands[,folder]), the folder being $(STAMPS)
# unless given
STAMPS := $(BUILD)/stamps
define stamp
$(or $(4),$(STAMPS))/$(1).sha256: export STAMP_FILES = $(2)
$(or $(4),$(STAMPS))/$(1).sha256: export STAMP_COMMANDS = $(subst $(CURDIR),.,$(filter-out $(MAKE),$(FLOW_HOME) $(3))) period=$(CORE_PERIOD_PS)
$(or $(4),$(STAMPS))/$(1).sha256: FORCE
	+@STAMP=$$@ sh -c "$$$$STAMP_SCRIPT"
endef
%.sha256: export STAMP_SCRIPT = mkdir -p $$(dirname $$STAMP); \
  { sha256sum $$STAMP_FILES && printf '%s\n' "$$STAMP_COMMANDS" | sha256sum | sed 's/-$$/commands/'; } \
    > $$STAMP.new || { rm -f $$STAMP.new; exit 1; }; \
  if cmp -s $$STAMP $$STAMP.new; then rm $$STAMP.new; exit 0; fi; \
  echo "$$(basename $$STAMP .sha256): new inputs" \
    $$(test -f $$STAMP && grep -vxFf $$STAMP $$STAMP.new | cut -c67- || echo "(no stamp)"); \
  mv $$STAMP.new $$STAMP
.PHONY: FORCE
FORCE:

# Synthesis
synth: $(SYNTH_NETLIST)
$(eval $(call stamp,synth,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) design.json,$(SYNTH_CMD) $(THREADS)))
$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(BUILD)/synth
	@echo "synth: $(words $(RTL_FILES)) RTL files, $(THREADS) threads"
	$(SYNTH_CMD) $@ $(BUILD)/synth/reports $(THREADS) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log

# Floorplan: outline, pins, scan swap, macros, taps and power grid
floorplan: $(FLOORPLAN_DEF)
$(eval $(call stamp,floorplan,$(CONSTRAINTS) $(FLOORPLAN_SCRIPTS) flow/save_def.tcl,$(ORFS) $(PNR_CMD)))
$(FLOORPLAN_DEF): $(SYNTH_NETLIST) $(STAMPS)/floorplan.sha256
	@mkdir -p $(RESULTS) $(dir $@)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	@echo "floorplan: $(VARIANT)"
	$(ORFS) do-1_synth do-floorplan
	IN_DB=$(RESULTS)/2_floorplan.odb OUT_DEF=$@ $(PNR_CMD) flow/save_def.tcl

# Constraints of both modes against the floorplan's netlist
CONSTRAINT_CHECK := $(BUILD)/floorplan/constraints.txt
$(eval $(call stamp,constraints,flow/check_constraints.tcl $(CONSTRAINTS),$(PNR_CMD)))
$(CONSTRAINT_CHECK): $(FLOORPLAN_DEF) $(STAMPS)/constraints.sha256
	@rm -f $@
	@for sdc in $(CONSTRAINTS); do \
	  IN_DB=$(RESULTS)/2_floorplan.odb SDC=$$sdc $(PNR_CMD) flow/check_constraints.tcl >> $@ 2>&1 \
	    || { grep -h -v "^read " $@ | tail -30; exit 1; }; \
	done
	@grep -h "^Constraint check" $@

# Placement: bit slices, global placement, repair and legalisation
place: $(PLACE_DEF) $(PLACE_REPORT) $(PLACE_PICTURE) $(LAYOUT_CHECK) $(FLOORPLAN_CHECK)
$(eval $(call stamp,place,$(PLACE_SCRIPTS) flow/save_def.tcl,$(ORFS) $(PNR_CMD)))
$(PLACE_DEF): $(FLOORPLAN_DEF) $(CONSTRAINT_CHECK) $(STAMPS)/place.sha256
	@mkdir -p $(dir $@)
	@echo "place: $(VARIANT)"
	$(ORFS) do-place
	IN_DB=$(RESULTS)/3_place.odb OUT_DEF=$@ $(PNR_CMD) flow/save_def.tcl

$(eval $(call stamp,place_report,flow/report_timing.tcl $(CONSTRAINTS),$(PNR_CMD)))
$(PLACE_REPORT): $(PLACE_DEF) $(STAMPS)/place_report.sha256
	IN_DB=$(RESULTS)/3_place.odb SDC=constraints/func.sdc $(PNR_CMD) flow/report_timing.tcl > $@
	IN_DB=$(RESULTS)/3_place.odb SDC=constraints/shift.sdc $(PNR_CMD) flow/report_timing.tcl > $(BUILD)/place/report_shift.txt
	@grep -A13 "^Summary" $@
	@grep -h -A3 "^Summary" $(BUILD)/place/report_shift.txt | sed 's/^/shift /'

$(eval $(call stamp,place_picture,flow/picture.tcl,$(PICTURE_CMD)))
$(PLACE_PICTURE): $(PLACE_DEF) $(STAMPS)/place_picture.sha256
	IN_DEF=$< OUT_PNG=$@ $(PICTURE_CMD) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# Legal placement, register files and supply connections of the placed layout
$(eval $(call stamp,layout_check,flow/check_layout.tcl,$(PNR_CMD)))
$(LAYOUT_CHECK): $(PLACE_DEF) $(STAMPS)/layout_check.sha256
	IN_DB=$(RESULTS)/3_place.odb $(PNR_CMD) flow/check_layout.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }
	@grep -h "^Layout check" $@

# Floorplan and scan targets of the placed layout and the settings
$(eval $(call stamp,floorplan_check,flow/check_floorplan.tcl flow/settings.tcl flow/config.mk $(OUTLINE_SETTINGS),$(PNR_CMD)))
$(FLOORPLAN_CHECK): $(PLACE_DEF) $(STAMPS)/floorplan_check.sha256
	IN_DB=$(RESULTS)/3_place.odb $(PNR_CMD) flow/check_floorplan.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }
	@grep -h "^[A-Z][a-z -]*: " $@ | grep -v "^Error:"

# Global route of the placed layout, to compare floorplans
ROUTE_PROBE := $(BUILD)/place/global_route.txt
route-probe: $(ROUTE_PROBE)
$(eval $(call stamp,route_probe,flow/route_probe.tcl,$(PNR_CMD)))
$(ROUTE_PROBE): $(PLACE_DEF) $(STAMPS)/route_probe.sha256
	IN_DB=$(RESULTS)/3_place.odb SDC=constraints/func.sdc OUT_REPORT=$(BUILD)/place/congestion.rpt \
	  $(PNR_CMD) flow/route_probe.tcl > $@
	@grep -h "Total \|GRT-0018\|Tightest\|Global route timing" $@

# Nets that cross each register file's west edge, middle and east edge on
# the global placement, against 60% of the horizontal tracks that they can
# use there, reported without a verdict to compare arrangements
CROSSINGS := $(BUILD)/place/crossings.txt
.PHONY: crossings
crossings: $(PLACE_DEF)
	IN_DB=$(RESULTS)/3_3_place_gp.odb OUT_TSV=$(BUILD)/place/crossings.tsv CROSSING_REPORT_ONLY=1 \
	  $(PNR_CMD) flow/count_crossings.tcl > $(CROSSINGS) 2>&1 || { tail -20 $(CROSSINGS); exit 1; }
	@grep -h "^Crossings: worst" $(CROSSINGS)

# Static IR drop of the placed layout at the typical corner
IR_REPORT := $(BUILD)/place/ir.txt
ir: $(IR_REPORT)
$(eval $(call stamp,ir,flow/ir_estimate.tcl,$(PNR_CMD)))
$(IR_REPORT): $(PLACE_DEF) $(STAMPS)/ir.sha256
	IN_DB=$(RESULTS)/3_place.odb SDC=constraints/func.sdc VIEW_LIBS="$(TYPICAL_LIBS)" SUPPLY_VOLTS=0.7 \
	  $(PNR_CMD) flow/ir_estimate.tcl > $@
	@grep -h "Total power\|Worstcase voltage\|Average IR\|Worstcase IR\|Percentage drop" $@

# Equivalence of the placed netlist with the RTL, within a wall-clock budget
EQUIV_BUDGET ?= 900
EQUIV_RESULT := $(BUILD)/equiv/placed/result.txt
equiv: $(EQUIV_RESULT)
$(eval $(call stamp,place_netlist,flow/save_netlist.tcl,$(PNR_CMD)))
$(PLACE_NETLIST): $(PLACE_DEF) $(STAMPS)/place_netlist.sha256
	IN_DB=$(RESULTS)/3_place.odb OUT_NETLIST=$@ $(PNR_CMD) flow/save_netlist.tcl > $(BUILD)/place/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/place/netlist.log; exit 1; }
$(eval $(call stamp,equiv,$(RTL_FILES) $(EQUIV_SCRIPT),$(EQUIV_CMD) $(SYNTH_HINTS) $(THREADS) $(EQUIV_BUDGET)))
$(EQUIV_RESULT): $(PLACE_NETLIST) $(SYNTH_NETLIST) $(STAMPS)/equiv.sha256
	$(EQUIV_CMD) $(dir $@) $(PLACE_NETLIST) $(SYNTH_HINTS) $(THREADS) $(EQUIV_BUDGET) $(DESIGN) $(RTL_FILES)

# Early sign-off of the placed layout, whose best verdict is PARTIAL: the
# base at the 1.1 GHz grade's period, the derivative on its own
# configuration
EARLY_OUT ?= $(BUILD)/early
early: $(PLACE_DEF)
	@mkdir -p $(BUILD)
	signoff run $(OUTLINE_EARLY_CONFIG) --early $(PLACE_DEF) --out $(EARLY_OUT) -j $(THREADS) 2>&1 \
	  | tee $(BUILD)/early.log
	@grep -q "^SIGNOFF PARTIAL" $(BUILD)/early.log

# Clock tree: the register tree from the clk pin, the register files on a
# branch of their own, then setup and hold repaired at both corners
LATE_CORNERS := CORNERS="slow fast"
FAST_VIEW_LIBS := $(foreach vt,L SL R,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_FF_nldm_*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
CTS_SCRIPTS := $(addprefix flow/,clock_tree_setup.tcl clock_tree_finish.tcl clock_arrival.tcl)
CTS_DEF := $(BUILD)/cts/$(DESIGN).def
cts: $(CTS_DEF)
$(eval $(call stamp,cts,$(CTS_SCRIPTS) flow/save_def.tcl,$(ORFS) $(LATE_CORNERS) $(PNR_CMD)))
$(CTS_DEF): $(PLACE_DEF) $(STAMPS)/cts.sha256
	@mkdir -p $(dir $@)
	@echo "cts: $(VARIANT)"
	$(ORFS) $(LATE_CORNERS) do-cts > $(BUILD)/cts/cts.log 2>&1 || { tail -30 $(BUILD)/cts/cts.log; exit 1; }
	@grep -h "^Clock tree\|^Bit-slice check" $(BUILD)/cts/cts.log
	IN_DB=$(RESULTS)/4_cts.odb OUT_DEF=$@ $(PNR_CMD) flow/save_def.tcl

# The clock tree's checks must fail on a damaged tree
CTS_CASES := clock_macro_lead clock_port_skew
test-cts: $(CTS_DEF)
	@mkdir -p $(BUILD)/cts/test
	@pass=0; fail=0; \
	for case in $(CTS_CASES); do \
	  if IN_DB=$(RESULTS)/4_cts.odb IN_SDC=$(RESULTS)/4_cts.sdc SLOW_LIBS="$(VIEW_LIBS)" FAST_LIBS="$(FAST_VIEW_LIBS)" \
	     $(PNR_CMD) tests/cases/$$case.tcl > $(BUILD)/cts/test/$$case.log 2>&1; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -h "^$$case:" $(BUILD)/cts/test/$$case.log || echo "$$case: FAIL, no result line"; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# Routing: global route with repair, detailed route on M2 to M7, fill
ROUTE_DEF := $(BUILD)/route/$(DESIGN).def
route: $(ROUTE_DEF)
$(eval $(call stamp,route,flow/global_route_setup.tcl flow/global_route_finish.tcl flow/route_hold_repair.tcl flow/save_def.tcl,$(ORFS) $(LATE_CORNERS) $(PNR_CMD)))
$(ROUTE_DEF): $(CTS_DEF) $(STAMPS)/route.sha256
	@mkdir -p $(dir $@)
	@echo "route: $(VARIANT)"
	$(ORFS) $(LATE_CORNERS) do-route > $(BUILD)/route/route.log 2>&1 || { tail -30 $(BUILD)/route/route.log; exit 1; }
	@grep -h "^Global route: \|Number of violations" $(BUILD)/route/route.log | tail -2
	IN_DB=$(RESULTS)/5_route.odb OUT_DEF=$@ $(PNR_CMD) flow/save_def.tcl

# Global route alone, to judge a change before detailed routing
.PHONY: global-route
global-route: $(CTS_DEF) $(STAMPS)/route.sha256
	@mkdir -p $(BUILD)/route
	@echo "global route: $(VARIANT)"
	rm -f $(RESULTS)/5_1_grt.odb
	$(ORFS) $(LATE_CORNERS) do-5_1_grt > $(BUILD)/route/global_route.log 2>&1 \
	  || { tail -30 $(BUILD)/route/global_route.log; exit 1; }
	@grep -h "^Global route: \|^Global route setup: " $(BUILD)/route/global_route.log

# Path families at three points of the flow: the placed netlist before setup
# repair, the built tree on global routes before their repair, and the
# global-route database that detailed routing starts from. Each lists every
# endpoint within 5% of the period and the ten worst paths.
PATHS_DIR := $(BUILD)/paths
PATH_POINTS := place_gp:3_3_place_gp:place:1 cts_grt:4_cts:global_route:0 grt:5_1_grt:global_route:0
.PHONY: paths
paths: $(CTS_DEF)
	@mkdir -p $(PATHS_DIR)
	@for point in $(PATH_POINTS); do \
	  set -- $$(echo $$point | tr : ' '); name=$$1; db=$$2; stage=$$3; repair=$$4; \
	  IN_DB=$(RESULTS)/$$db.odb SDC=constraints/func.sdc PATH_STAGE=$$stage REPAIR_DESIGN=$$repair \
	    SLACK_LIMIT_PS=$$(( $(CORE_PERIOD_PS) / 20 )) WORST_PATHS=10 \
	    OUT_ENDPOINTS=$(PATHS_DIR)/$$name.tsv OUT_PATHS=$(PATHS_DIR)/$$name.json \
	    $(PNR_CMD) flow/report_paths.tcl > $(PATHS_DIR)/$$name.log 2>&1 || { tail -20 $(PATHS_DIR)/$$name.log; exit 1; }; \
	  python3 scripts/path_families.py $(PATHS_DIR)/$$name.tsv $(PATHS_DIR)/$$name.json --title $$name \
	    > $(PATHS_DIR)/$$name.txt || exit 1; \
	  head -1 $(PATHS_DIR)/$$name.txt; \
	done

# Final: the routed layout's DEF, netlist and GDS, a report and a picture
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_REPORT := $(FINAL_DIR)/report.txt
final: $(FINAL_DEF) $(FINAL_REPORT) $(FINAL_DIR)/$(DESIGN).png $(FINAL_DIR)/grid.png $(FINAL_DIR)/spares.png
$(eval $(call stamp,final,flow/final_setup.tcl,$(ORFS) $(LATE_CORNERS)))
$(FINAL_DEF): $(ROUTE_DEF) $(STAMPS)/final.sha256
	@mkdir -p $(dir $@)
	@echo "final: $(VARIANT)"
	$(ORFS) $(LATE_CORNERS) do-finish do-gds > $(FINAL_DIR)/final.log 2>&1 || { tail -30 $(FINAL_DIR)/final.log; exit 1; }
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds
	cp $(RESULTS)/scan_chains.tsv $(FINAL_DIR)/scan_chains.tsv
	cp $(RESULTS)/spare_sites.tsv $(FINAL_DIR)/spare_sites.tsv
	cp $(RESULTS)/6_final.def $@

$(eval $(call stamp,final_report,flow/report_routed.tcl flow/clock_arrival.tcl $(CONSTRAINTS),$(PNR_CMD) $(FAST_VIEW_LIBS)))
$(FINAL_REPORT): $(FINAL_DEF) $(STAMPS)/final_report.sha256
	IN_DB=$(RESULTS)/6_final.odb SDC=constraints/func.sdc FAST_LIBS="$(FAST_VIEW_LIBS)" DRC_REPORT=$(ORFS_WORK)/reports/asap7/$(DESIGN)/$(VARIANT)/5_route_drc.rpt \
	  $(PNR_CMD) flow/report_routed.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }
	@grep -h -A16 "^Summary" $@

$(eval $(call stamp,final_picture,flow/routed_picture.tcl,$(PICTURE_CMD)))
$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DEF) $(STAMPS)/final_picture.sha256
	IN_DEF=$< OUT_PNG=$@ $(PICTURE_CMD) flow/routed_picture.tcl > $(FINAL_DIR)/picture.log 2>&1

# Supply straps over the register files
$(eval $(call stamp,spare_picture,flow/spare_picture.tcl,$(PICTURE_CMD)))
$(FINAL_DIR)/spares.png: $(FINAL_DEF) $(STAMPS)/spare_picture.sha256
	IN_DEF=$< OUT_PNG=$@ $(PICTURE_CMD) flow/spare_picture.tcl > $(FINAL_DIR)/spare_picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/spare_picture.log; exit 1; }

$(eval $(call stamp,grid_picture,flow/grid_picture.tcl,$(PICTURE_CMD)))
$(FINAL_DIR)/grid.png: $(FINAL_DEF) $(STAMPS)/grid_picture.sha256
	IN_DEF=$< OUT_PNG=$@ $(PICTURE_CMD) flow/grid_picture.tcl > $(FINAL_DIR)/grid_picture.log 2>&1

# ECO stage, its targets named by ECO=name
include eco/eco.mk

# Hand-off layout: the base layout of make final, the one layout of both
# speed grades. The equivalence, scan shift, views and own checks below
# judge it.
HANDOFF_DIR := $(FINAL_DIR)
HANDOFF_DEF := $(FINAL_DEF)
HANDOFF_DB := $(RESULTS)/6_final.odb
HANDOFF_HINTS := $(SYNTH_HINTS)
HANDOFF_RTL = $(RTL_FILES)

# Equivalence of the hand-off netlist with its RTL
FINAL_EQUIV := $(BUILD)/equiv/final/result.txt
equiv-final: $(FINAL_EQUIV)
$(FINAL_EQUIV): $(HANDOFF_DEF) $(SYNTH_NETLIST) $(STAMPS)/equiv.sha256
	$(EQUIV_CMD) $(dir $@) $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_HINTS) $(THREADS) $(EQUIV_BUDGET) $(DESIGN) $(HANDOFF_RTL)

# Scan shift through every chain of the hand-off netlist, and through a copy
# with one chain cut, which must fail
SCAN_TEST := $(HANDOFF_DIR)/scan_shift.txt
scan-test: $(SCAN_TEST)
$(eval $(call stamp,scan_test,scripts/scan_shift.py tb/tamarack_zc_scan_tb.sv $(wildcard tb/models/fakeregfile_*.sv) \
  tests/cases/scan_chain_cut.py,$(SCAN_SIM_CMD)))
$(SCAN_TEST): $(HANDOFF_DEF) $(STAMPS)/scan_test.sha256
	python3 scripts/scan_shift.py --netlist $(HANDOFF_DIR)/$(DESIGN).v --chains $(HANDOFF_DIR)/scan_chains.tsv \
	  --work $(BUILD)/scan_shift/final --simulator "$(SCAN_SIM_CMD)" > $@.part 2>&1 || { cat $@.part; exit 1; }
	python3 tests/cases/scan_chain_cut.py $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/scan_chains.tsv $(BUILD)/scan_shift/cut.v
	@if python3 scripts/scan_shift.py --netlist $(BUILD)/scan_shift/cut.v --chains $(HANDOFF_DIR)/scan_chains.tsv \
	     --work $(BUILD)/scan_shift/cut --simulator "$(SCAN_SIM_CMD)" > $(BUILD)/scan_shift/cut.txt 2>&1; \
	  then echo "scan_chain_cut: FAIL, the cut chain passed"; exit 1; \
	  else grep -h "FAIL" $(BUILD)/scan_shift/cut.txt; echo "scan_chain_cut: PASS, the cut chain failed"; fi
	@grep -h "passed,\|FAIL" $@.part
	mv $@.part $@

# The layout checks and the equivalence check must fail on bad input
LAYOUT_CASES := bit_slice_moved reserve_violation scan_swap_latch pin_place_extra_port \
  constraints_unmatched_port constraints_unconstrained \
  layout_macro_overlap layout_supply_pin layout_macro_unfed layout_cell_overlap layout_grid_cut \
  floorplan_utilization floorplan_keep_out floorplan_pin_side floorplan_macro_flipped \
  floorplan_plain_flop floorplan_scan_port floorplan_layer_setting floorplan_layer_pin floorplan_die_ratio \
  pin_place_overlap count_crossings_overfull
TEST_DIR := $(BUILD)/place/test
test: $(PLACE_DEF) $(PLACE_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(TEST_DIR)
	@pass=0; fail=0; \
	for case in $(LAYOUT_CASES); do \
	  if IN_DB=$(RESULTS)/3_place.odb SITES=$(RESULTS)/bit_slice_sites.tsv CASE_DIR=$(abspath $(TEST_DIR)) \
	     $(PNR_CMD) tests/cases/$$case.tcl > $(TEST_DIR)/$$case.log 2>&1; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -h "^$$case:" $(TEST_DIR)/$$case.log || echo "$$case: FAIL, no result line"; \
	done; \
	case=equiv_inverted_output; \
	IN_DB=$(RESULTS)/3_place.odb OUT_NETLIST=$(TEST_DIR)/$$case.v \
	  $(PNR_CMD) tests/cases/$$case.tcl > $(TEST_DIR)/$$case.log 2>&1; \
	grep -h "^$$case:" $(TEST_DIR)/$$case.log; \
	$(EQUIV_CMD) $(TEST_DIR)/$$case $(TEST_DIR)/$$case.v $(SYNTH_HINTS) $(THREADS) $(EQUIV_BUDGET) $(DESIGN) \
	  $(RTL_FILES) >> $(TEST_DIR)/$$case.log 2>&1; \
	if grep -q "^result: not equivalent" $(TEST_DIR)/$$case/result.txt 2>/dev/null; then \
	  pass=$$((pass + 1)); echo "$$case: PASS, $$(cat $(TEST_DIR)/$$case/result.txt)"; \
	else \
	  fail=$$((fail + 1)); echo "$$case: FAIL, $$(cat $(TEST_DIR)/$$case/result.txt 2>/dev/null || echo no result)"; \
	fi; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# Function checks of the sign-off, mutants included. Its faults check
# (308 s of a 1,628 s CI run on an idle machine) runs in make signoff alone,
# since it judges the testbench, which seldom changes.
FUNCTION_OUT ?= $(BUILD)/function
ci-function:
	@mkdir -p $(BUILD)
	signoff run $(CONFIG_1G1) --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT) -j $(THREADS) 2>&1 \
	  | tee $(BUILD)/function.log
	@grep -q "^SIGNOFF PARTIAL" $(BUILD)/function.log

# Continuous integration: each step in turn, timed, all run whatever fails.
# The derivative's placement with its floorplan check, equivalence and
# early sign-off run beside the base's steps. Routing, GDS, the views and
# their checks run in make signoff.
CI_STEPS := ci-function check-lanes bench-lanes four-state eco-test place test equiv early
CI_WIDE_STEPS := place equiv early
CI_WIDE_LOGS := build/ci_wide
ci:
	@mkdir -p $(BUILD) $(CI_WIDE_LOGS); rm -f $(BUILD)/ci_times.txt $(CI_WIDE_LOGS)/*; \
	( for step in $(CI_WIDE_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory OUTLINE=wide $$step > $(CI_WIDE_LOGS)/$$step.log 2>&1; \
	    then result=PASS; else result=FAIL; fi; \
	    echo "wide:$$step $$result $$(( $$(date +%s) - start )) s" >> $(CI_WIDE_LOGS)/times.txt; \
	  done ) & wide=$$!; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; \
	  else result=FAIL; fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start )) s" >> $(BUILD)/ci_times.txt; \
	done; \
	wait $$wide; \
	for step in $(CI_WIDE_STEPS); do \
	  echo "== wide:$$step"; cat $(CI_WIDE_LOGS)/$$step.log 2>/dev/null || echo "wide:$$step: no log"; \
	  grep -q "^wide:$$step " $(CI_WIDE_LOGS)/times.txt 2>/dev/null || echo "wide:$$step FAIL 0 s" >> $(CI_WIDE_LOGS)/times.txt; \
	done; \
	cat $(CI_WIDE_LOGS)/times.txt >> $(BUILD)/ci_times.txt; \
	echo "== times"; awk '{ printf "%-12s %-5s %6d s\n", $$1, $$2, $$3 } $$2 == "PASS" { pass++ } $$2 != "PASS" { fail++ } \
	  END { printf "%d passed, %d failed\n", pass, fail; exit fail > 0 }' $(BUILD)/ci_times.txt

clean:
	rm -rf $(BUILD)

# Proofs of the surviving mutants of the sign-off's mutants check, each on a
# patched copy of the RTL, then a caught mutant whose proof must fail. Each
# entry gives the sequence depth and the registers that the mutant changes
# and that are left out of the comparison; every other register and every
# port must be proved equal.
MUTANT_PROOF_DIR := build/mutant_proofs
MUTANT_PROOFS := mutant_wen_stuck:1 mutant_write_test_stuck:1 \
  mutant_issue_block_load:2:u_decoder.issue_block \
  mutant_differential_allowed_load:2:u_evictor.differential_allowed
MUTANT_PROOF_CASE := mutant_plane_slot_zero:1
MUTANT_NAMES := $(foreach entry,$(MUTANT_PROOFS) $(MUTANT_PROOF_CASE),$(firstword $(subst :, ,$(entry))))
.PHONY: mutant-proofs
mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR); rm -f $(MUTANT_PROOF_DIR)/*.result
	@$(MAKE) --no-print-directory -k -j $(THREADS) $(MUTANT_NAMES:%=$(MUTANT_PROOF_DIR)/%.result) || true
	@for name in $(MUTANT_NAMES); do \
	  echo "== $$name"; grep -h "^$$name: \|^  unproven" $(MUTANT_PROOF_DIR)/$$name.log 2>/dev/null || echo "$$name: ERROR, no result line"; \
	done; \
	echo "== mutant proofs"; \
	for name in $(MUTANT_NAMES); do cat $(MUTANT_PROOF_DIR)/$$name.result 2>/dev/null || echo "$$name FAIL 0"; done \
	  | awk '{ printf "%-34s %-5s %6d s\n", $$1, $$2, $$3 } $$2 == "PASS" { pass++ } $$2 != "PASS" { fail++ } \
	    END { printf "%d passed, %d failed\n", pass, fail; exit fail > 0 }'

# One proof. The caught mutant passes only when its proof ends with
# unproven points, not when it cannot run.
$(MUTANT_PROOF_DIR)/%.result: FORCE
	@entry="$(filter $*:%,$(MUTANT_PROOFS) $(MUTANT_PROOF_CASE))"; rest=$${entry#*:}; depth=$${rest%%:*}; \
	free=$$(echo $$rest | cut -s -d: -f2- | tr : ' '); start=$$(date +%s); status=0; \
	bash scripts/mutant_proof.sh $(MUTANT_PROOF_DIR)/$* tests/cases/$*.patch $$depth "$(RTL_FILES)" $$free \
	  > $(MUTANT_PROOF_DIR)/$*.log 2>&1 || status=$$?; \
	if [ "$$entry" = "$(MUTANT_PROOF_CASE)" ]; then expected=1; else expected=0; fi; \
	if [ $$status -eq $$expected ]; then result=PASS; else result=FAIL; fi; \
	echo "$* $$result $$(( $$(date +%s) - start ))" > $@

# Lane-count elaboration check
.PHONY: check-lanes
check-lanes:
	scripts/check_lanes.sh

# Four-state run after reset: no control output unknown. The sign-off's
# faults check runs this target and bench-lanes on copies with a deliberate
# bug, and expects the testbench's error text in their output.
FOUR_STATE_DIR := $(BUILD)/four_state
.PHONY: four-state
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	$(FOUR_STATE_CMD) $(FOUR_STATE_DIR)

# Every testbench run with LANES = 4
BENCH_LANES_DIR := $(BUILD)/bench_lanes
.PHONY: bench-lanes
bench-lanes:
	@mkdir -p $(BENCH_LANES_DIR)
	$(BENCH_LANES_CMD) $(BENCH_LANES_DIR) 4

# Hand-off views of the hand-off layout, under the outline's views folder,
# named by the cell name that they carry. The base's views hold the
# constraints of both grades, the 1.0 GHz grade's named _1g0_.
VIEWS := $(OUTLINE_VIEWS)$(if $(TRIAL),_$(TRIAL))
export VIEW_CELL := $(OUTLINE_CELL)
VIEW_WORK := $(VIEWS)/work
GRADE_SDC := $(if $(filter base,$(OUTLINE)),_1g0_func.sdc _1g0_shift.sdc)
VIEW_FILES := $(addprefix $(VIEWS)/$(VIEW_CELL),.lef .v _pg.v _ss.lib _ff.lib _slow.spef _fast.spef _func.sdc _shift.sdc \
  $(GRADE_SDC) .gds _spares.tsv)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: views
views: $(VIEW_FILES)
	@cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > SHA256SUMS
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS), listed in $(VIEWS)/SHA256SUMS"

# Abstract with the M7 reserve bands left open, and the netlist without and
# with supply pins
$(eval $(call stamp,abstract,flow/write_abstract.tcl flow/view_cell.tcl,$(PNR_CMD) cell=$(VIEW_CELL)))
$(VIEWS)/$(VIEW_CELL).lef $(VIEWS)/$(VIEW_CELL).v $(VIEWS)/$(VIEW_CELL)_pg.v &: $(HANDOFF_DEF) $(STAMPS)/abstract.sha256
	@mkdir -p $(VIEW_WORK)
	IN_DB=$(HANDOFF_DB) OUT_LEF=$(VIEWS)/$(VIEW_CELL).lef OUT_NETLIST=$(VIEWS)/$(VIEW_CELL).v \
	  OUT_SUPPLY_NETLIST=$(VIEWS)/$(VIEW_CELL)_pg.v \
	  $(PNR_CMD) flow/write_abstract.tcl > $(VIEW_WORK)/abstract.log 2>&1 || { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }
	@grep -h "^Abstract" $(VIEW_WORK)/abstract.log

# Constraints of the timing views, without the input drivers, which the
# timing model would otherwise count into every input arc. The copy still
# reads the period from CORE_PERIOD_PS, which this file exports, so both
# Liberty views are written at the 1.1 GHz grade's period.
$(eval $(call stamp,timing_view_sdc,constraints/func.sdc,))
$(VIEW_WORK)/timing_view.sdc: $(STAMPS)/timing_view_sdc.sha256
	@mkdir -p $(dir $@)
	{ echo "# Generated by make views from constraints/func.sdc, set_driving_cell removed"; \
	  sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc; } > $@
	@if grep -q "^[[:space:]]*set_driving_cell" $@; then echo "views: set_driving_cell left in $@"; rm -f $@; exit 1; fi

# Timing view and parasitics of each corner, each in a session of its own.
# The kit has two SIMPLE RVT FF files, and the views take the first, as the
# platform does.
VIEW_FF_LIBS := $(foreach vt,L SL R,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_FF_nldm_*)))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
$(eval $(call stamp,timing_view,flow/write_timing_view.tcl flow/view_cell.tcl,$(PNR_CMD) $(VIEW_FF_LIBS) cell=$(VIEW_CELL)))
$(VIEWS)/$(VIEW_CELL)_ss.lib $(VIEWS)/$(VIEW_CELL)_slow.spef &: $(HANDOFF_DEF) $(VIEW_WORK)/timing_view.sdc $(STAMPS)/timing_view.sha256
	IN_DB=$(HANDOFF_DB) SDC=$(VIEW_WORK)/timing_view.sdc CORNER_NAME=ss \
	  OUT_LIB=$(VIEWS)/$(VIEW_CELL)_ss.lib OUT_SPEF=$(VIEWS)/$(VIEW_CELL)_slow.spef \
	  $(PNR_CMD) flow/write_timing_view.tcl > $(VIEW_WORK)/ss.log 2>&1 || { tail -20 $(VIEW_WORK)/ss.log; exit 1; }
	@grep -h "^Timing view" $(VIEW_WORK)/ss.log
$(VIEWS)/$(VIEW_CELL)_ff.lib $(VIEWS)/$(VIEW_CELL)_fast.spef &: $(HANDOFF_DEF) $(VIEW_WORK)/timing_view.sdc $(STAMPS)/timing_view.sha256
	IN_DB=$(HANDOFF_DB) SDC=$(VIEW_WORK)/timing_view.sdc CORNER_NAME=ff VIEW_LIBS="$(VIEW_FF_LIBS)" \
	  OUT_LIB=$(VIEWS)/$(VIEW_CELL)_ff.lib OUT_SPEF=$(VIEWS)/$(VIEW_CELL)_fast.spef \
	  $(PNR_CMD) flow/write_timing_view.tcl > $(VIEW_WORK)/ff.log 2>&1 || { tail -20 $(VIEW_WORK)/ff.log; exit 1; }
	@grep -h "^Timing view" $(VIEW_WORK)/ff.log

# Constraints of each mode for each grade, with the port budgets resolved on
# the final layout: the 1.1 GHz grade's at the flow's period, and the
# 1.0 GHz grade's, named _1g0_, at the period that its configuration sets.
# Make takes the rule with the shorter stem, so the _1g0_ files never fall
# to the first rule.
PERIOD_1G0_PS := $(shell python3 -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(next(mode["vars"]["CORE_PERIOD_PS"] for mode in modes if mode["name"] == "func"))' $(CONFIG_1G0) 2>/dev/null)
$(foreach mode,$(basename $(notdir $(CONSTRAINTS))),\
  $(eval $(call stamp,mode_$(mode),constraints/$(mode).sdc flow/write_mode_sdc.tcl,$(PNR_CMD)))\
  $(eval $(call stamp,mode_1g0_$(mode),constraints/$(mode).sdc flow/write_mode_sdc.tcl,$(PNR_CMD) period_1g0=$(PERIOD_1G0_PS))))
$(VIEWS)/$(VIEW_CELL)_%.sdc: $(VIEWS)/$(VIEW_CELL)_slow.spef $(STAMPS)/mode_%.sha256
	IN_DB=$(HANDOFF_DB) IN_SPEF=$(VIEWS)/$(VIEW_CELL)_slow.spef SDC=constraints/$*.sdc OUT_SDC=$@ \
	  $(PNR_CMD) flow/write_mode_sdc.tcl > $(VIEW_WORK)/$*_sdc.log 2>&1 || { tail -20 $(VIEW_WORK)/$*_sdc.log; exit 1; }
	@grep -h "^Constraints" $(VIEW_WORK)/$*_sdc.log
$(VIEWS)/$(VIEW_CELL)_1g0_%.sdc: $(VIEWS)/$(VIEW_CELL)_slow.spef $(STAMPS)/mode_1g0_%.sha256
	@test -n "$(PERIOD_1G0_PS)" || { echo "views: no functional period read from $(CONFIG_1G0)"; exit 1; }
	IN_DB=$(HANDOFF_DB) IN_SPEF=$(VIEWS)/$(VIEW_CELL)_slow.spef SDC=constraints/$*.sdc OUT_SDC=$@ CORE_PERIOD_PS=$(PERIOD_1G0_PS) \
	  $(PNR_CMD) flow/write_mode_sdc.tcl > $(VIEW_WORK)/1g0_$*_sdc.log 2>&1 || { tail -20 $(VIEW_WORK)/1g0_$*_sdc.log; exit 1; }
	@grep -h "^Constraints" $(VIEW_WORK)/1g0_$*_sdc.log

$(VIEWS)/$(VIEW_CELL).gds: $(HANDOFF_DEF) scripts/rename_gds_cell.py
	@mkdir -p $(dir $@)
	$(if $(filter $(DESIGN),$(VIEW_CELL)),cp $(HANDOFF_DIR)/$(DESIGN).gds $@,\
	  $(KLAYOUT_PYTHON) scripts/rename_gds_cell.py $(HANDOFF_DIR)/$(DESIGN).gds $@ --cell $(VIEW_CELL))

# Spare cells of the final layout, for changes in the metal layers alone
$(eval $(call stamp,spare_list,flow/report_spares.tcl flow/read_used_spares.tcl flow/settings.tcl flow/config.mk $(OUTLINE_SETTINGS),$(PNR_CMD)))
$(VIEWS)/$(VIEW_CELL)_spares.tsv: $(HANDOFF_DEF) $(STAMPS)/spare_list.sha256
	@mkdir -p $(VIEW_WORK)
	IN_DB=$(HANDOFF_DB) SPARE_SITES=$(FINAL_DIR)/spare_sites.tsv OUT_TSV=$@ \
	  $(PNR_CMD) flow/report_spares.tcl > $(VIEW_WORK)/spares.log 2>&1 || { tail -20 $(VIEW_WORK)/spares.log; rm -f $@; exit 1; }
	@sed -n '/^Spare list/,$$p' $(VIEW_WORK)/spares.log

# Outline, pin, supply and M7 reserve tables of the final layout. The
# integration notes hold a pasted copy, so the target fails until they
# match, then runs the failure cases of the table and of that comparison.
PIN_TABLE := $(VIEWS)/pins.rst
PIN_TABLE_DIR := $(VIEW_WORK)/pin_table
PIN_TABLE_CASES := pin_table_missing_pin pin_table_inner_pin
.PHONY: pin-table
$(eval $(call stamp,pin_table,flow/report_pins.tcl flow/reserve_bands.tcl flow/plan.tcl,$(PNR_CMD)))
$(PIN_TABLE): $(HANDOFF_DEF) $(STAMPS)/pin_table.sha256
	@mkdir -p $(PIN_TABLE_DIR)
	IN_DB=$(HANDOFF_DB) OUT_RST=$@ $(PNR_CMD) flow/report_pins.tcl > $(PIN_TABLE_DIR)/pins.log 2>&1 \
	  || { tail -20 $(PIN_TABLE_DIR)/pins.log; exit 1; }
	@grep -h "^Pin table" $(PIN_TABLE_DIR)/pins.log
pin-table: $(PIN_TABLE) scripts/check_pin_table.py
	@pass=0; fail=0; \
	echo "== check_pin_table"; \
	if python3 scripts/check_pin_table.py --generated $(PIN_TABLE) --doc doc/integration.rst \
	     $(if $(PIN_TABLE_SECTION),--section "$(PIN_TABLE_SECTION)"); \
	then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	for case in $(PIN_TABLE_CASES); do \
	  echo "== $$case"; \
	  if IN_DB=$(HANDOFF_DB) CASE_DIR=$(abspath $(PIN_TABLE_DIR)) $(PNR_CMD) tests/cases/$$case.tcl \
	       > $(PIN_TABLE_DIR)/$$case.log 2>&1; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -h "^$$case:" $(PIN_TABLE_DIR)/$$case.log || echo "$$case: FAIL, no result line"; \
	done; \
	echo "== pin_table_stale_doc"; \
	if python3 tests/cases/pin_table_stale_doc.py $(PIN_TABLE) doc/integration.rst $(PIN_TABLE_DIR)/stale.rst \
	     $(if $(PIN_TABLE_SECTION),"$(PIN_TABLE_SECTION)") \
	     > $(PIN_TABLE_DIR)/stale.log 2>&1; \
	then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	grep -h "^pin_table_stale_doc:" $(PIN_TABLE_DIR)/stale.log || echo "pin_table_stale_doc: FAIL, no result line"; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# Each timing view against the block's own timing at its corner, each corner
# in a session of its own, then the failure cases on damaged copies of the
# slow view
VIEW_CHECK_DIR := $(VIEW_WORK)/checks
VIEW_CHECK_ENV = IN_DB=$(HANDOFF_DB) SDC=constraints/func.sdc RTL_TOP=rtl/$(DESIGN).sv \
  CASE_DIR=$(abspath $(VIEW_CHECK_DIR))
VIEW_CASES := views_arc_scaled views_pin_flipped views_cell_name
.PHONY: check-views
check-views: $(VIEWS)/$(VIEW_CELL)_ss.lib $(VIEWS)/$(VIEW_CELL)_ff.lib flow/check_timing_views.tcl
	@mkdir -p $(VIEW_CHECK_DIR); rm -f $(VIEW_CHECK_DIR)/results.txt; \
	for entry in ss:slow ff:fast; do \
	  corner=$${entry%%:*}; spef=$${entry#*:}; \
	  if [ $$corner = ff ]; then libs="$(VIEW_FF_LIBS)"; else libs="$(VIEW_LIBS)"; fi; \
	  echo "== check_timing_views $$corner"; \
	  if $(VIEW_CHECK_ENV) CORNER_NAME=$$corner VIEW_LIBS="$$libs" VIEW_LIB=$(VIEWS)/$(VIEW_CELL)_$$corner.lib \
	       IN_SPEF=$(VIEWS)/$(VIEW_CELL)_$$spef.spef $(PNR_CMD) flow/check_timing_views.tcl \
	       > $(VIEW_CHECK_DIR)/$$corner.log 2>&1; \
	  then echo "check_timing_views_$$corner PASS" >> $(VIEW_CHECK_DIR)/results.txt; \
	  else echo "check_timing_views_$$corner FAIL" >> $(VIEW_CHECK_DIR)/results.txt; fi; \
	  grep -h "^Timing view check\|^  \|^\[ERROR\|^Error" $(VIEW_CHECK_DIR)/$$corner.log; \
	done; \
	for case in $(VIEW_CASES); do \
	  echo "== $$case"; \
	  if $(VIEW_CHECK_ENV) CORNER_NAME=ss VIEW_LIB=$(VIEWS)/$(VIEW_CELL)_ss.lib IN_SPEF=$(VIEWS)/$(VIEW_CELL)_slow.spef \
	       $(PNR_CMD) tests/cases/$$case.tcl > $(VIEW_CHECK_DIR)/$$case.log 2>&1; \
	  then echo "$$case PASS" >> $(VIEW_CHECK_DIR)/results.txt; \
	  else echo "$$case FAIL" >> $(VIEW_CHECK_DIR)/results.txt; fi; \
	  grep -h "^$$case:" $(VIEW_CHECK_DIR)/$$case.log || echo "$$case: FAIL, no result line"; \
	done; \
	echo "== view checks"; \
	awk '{ printf "%-28s %s\n", $$1, $$2 } $$2 == "PASS" { pass++ } $$2 != "PASS" { fail++ } \
	  END { printf "%d passed, %d failed\n", pass, fail; exit fail > 0 }' $(VIEW_CHECK_DIR)/results.txt

# Own checks of the final layout and the abstract, then the failure case of
# each, all run whatever fails
FINAL_CHECK_DIR := $(HANDOFF_DIR)/checks
FINAL_CHECK_ENV = IN_DB=$(HANDOFF_DB) SITES=$(RESULTS)/bit_slice_sites.tsv \
  ABSTRACT_LEF=$(abspath $(VIEWS)/$(VIEW_CELL).lef) SUPPLY_NETLIST=$(abspath $(VIEWS)/$(VIEW_CELL)_pg.v) \
  SPARE_SITES=$(FINAL_DIR)/spare_sites.tsv SCAN_CHAINS=$(HANDOFF_DIR)/scan_chains.tsv \
  CASE_DIR=$(abspath $(FINAL_CHECK_DIR))
FINAL_CHECKS := check_reserve_routed check_abstract check_final_floorplan check_final_slices check_input_reach \
  check_spares
FINAL_CASES := reserve_violation reserve_routed_wire reserve_band_narrowed abstract_band_obstruction \
  abstract_pin_inside abstract_pin_layer abstract_supply_layer abstract_supply_unconnected \
  final_floorplan_grown final_pin_side bit_slice_moved input_reach_moved_pin \
  spare_output_connected spare_input_untied spare_flop_off_scan_en spare_flop_out_of_chain \
  spare_flop_clock_gated spare_flop_data_untied spare_cell_removed spare_cell_moved spare_cell_unfixed \
  spare_register_far spare_cell_firm spare_cell_unplanned spare_sites_disagree spare_register_past_reach \
  spare_used_miswired spare_used_dont_touch_lost spare_used_list_bad spare_patch_table
.PHONY: final-checks
final-checks: $(HANDOFF_DEF) $(VIEWS)/$(VIEW_CELL).lef $(VIEWS)/$(VIEW_CELL)_pg.v scripts/check_slvt_share.py tests/cases/slvt_share_over.py
	@mkdir -p $(FINAL_CHECK_DIR); rm -f $(FINAL_CHECK_DIR)/results.txt; \
	for check in $(FINAL_CHECKS); do \
	  echo "== $$check"; \
	  if $(FINAL_CHECK_ENV) $(PNR_CMD) flow/$$check.tcl > $(FINAL_CHECK_DIR)/$$check.log 2>&1; \
	  then echo "$$check PASS" >> $(FINAL_CHECK_DIR)/results.txt; \
	  else echo "$$check FAIL" >> $(FINAL_CHECK_DIR)/results.txt; fi; \
	  grep -h -v "^read \|^generated-by\|^\[INFO" $(FINAL_CHECK_DIR)/$$check.log; \
	done; \
	echo "== check_slvt_share"; \
	if python3 scripts/check_slvt_share.py --netlist $(HANDOFF_DIR)/$(DESIGN).v > $(FINAL_CHECK_DIR)/check_slvt_share.log 2>&1; \
	then echo "check_slvt_share PASS" >> $(FINAL_CHECK_DIR)/results.txt; \
	else echo "check_slvt_share FAIL" >> $(FINAL_CHECK_DIR)/results.txt; fi; \
	cat $(FINAL_CHECK_DIR)/check_slvt_share.log; \
	for case in $(FINAL_CASES); do \
	  echo "== $$case"; \
	  if $(FINAL_CHECK_ENV) $(PNR_CMD) tests/cases/$$case.tcl > $(FINAL_CHECK_DIR)/$$case.log 2>&1; \
	  then echo "$$case PASS" >> $(FINAL_CHECK_DIR)/results.txt; \
	  else echo "$$case FAIL" >> $(FINAL_CHECK_DIR)/results.txt; fi; \
	  grep -h "^$$case:" $(FINAL_CHECK_DIR)/$$case.log || echo "$$case: FAIL, no result line"; \
	done; \
	echo "== slvt_share_over"; \
	if python3 tests/cases/slvt_share_over.py $(HANDOFF_DIR)/$(DESIGN).v $(FINAL_CHECK_DIR)/slvt_share_over.v \
	     > $(FINAL_CHECK_DIR)/slvt_share_over.log 2>&1; \
	then echo "slvt_share_over PASS" >> $(FINAL_CHECK_DIR)/results.txt; \
	else echo "slvt_share_over FAIL" >> $(FINAL_CHECK_DIR)/results.txt; fi; \
	grep -h "^slvt_share_over:" $(FINAL_CHECK_DIR)/slvt_share_over.log || echo "slvt_share_over: FAIL, no result line"; \
	echo "== final checks"; \
	awk '{ printf "%-28s %s\n", $$1, $$2 } $$2 == "PASS" { pass++ } $$2 != "PASS" { fail++ } \
	  END { printf "%d passed, %d failed\n", pass, fail; exit fail > 0 }' $(FINAL_CHECK_DIR)/results.txt

# Power and cell accounting of the final layout, with the power and activity
# of a sign-off run of that layout (SIGNOFF_OUT), then its failure case. It
# reads what is built and builds nothing, so run it after the sign-off run.
ACCOUNT_DB ?= $(RESULTS)/6_final.odb
ACCOUNT_NETLIST ?= $(SYNTH_NETLIST)
ACCOUNT_DIR := $(FINAL_DIR)/account
.PHONY: account
account:
	@mkdir -p $(ACCOUNT_DIR)
	IN_DB=$(ACCOUNT_DB) OUT_TSV=$(ACCOUNT_DIR)/cells.tsv OUT_MASTERS=$(ACCOUNT_DIR)/masters.tsv \
	  $(PNR_CMD) flow/account_cells.tcl > $(ACCOUNT_DIR)/cells.log 2>&1 || { tail -20 $(ACCOUNT_DIR)/cells.log; exit 1; }
	@grep -h "^account:" $(ACCOUNT_DIR)/cells.log | tail -1
	IN_DB=$(ACCOUNT_DB) LIBS="$(TYPICAL_LIBS)" SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef \
	  ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl OUT_TSV=$(ACCOUNT_DIR)/clock_pins.tsv \
	  $(PNR_CMD) flow/account_clock_pins.tcl > $(ACCOUNT_DIR)/clock_pins.log 2>&1 || { tail -20 $(ACCOUNT_DIR)/clock_pins.log; exit 1; }
	@grep -h "^account:" $(ACCOUNT_DIR)/clock_pins.log | tail -1
	python3 scripts/account.py --cells $(ACCOUNT_DIR)/cells.tsv --masters $(ACCOUNT_DIR)/masters.tsv \
	  --clock-pins $(ACCOUNT_DIR)/clock_pins.tsv --netlist $(ACCOUNT_NETLIST) --signoff $(SIGNOFF_OUT) \
	  > $(FINAL_DIR)/account.txt.new || { cat $(FINAL_DIR)/account.txt.new; rm -f $(FINAL_DIR)/account.txt.new; exit 1; }
	mv $(FINAL_DIR)/account.txt.new $(FINAL_DIR)/account.txt
	python3 tests/cases/account_power_truncated.py $(ACCOUNT_DIR)/cells.tsv $(ACCOUNT_DIR)/masters.tsv \
	  $(ACCOUNT_DIR)/clock_pins.tsv $(ACCOUNT_NETLIST) $(SIGNOFF_OUT) $(ACCOUNT_DIR)/truncated \
	  > $(ACCOUNT_DIR)/truncated.log 2>&1; status=$$?; grep -h "^account_power_truncated:" $(ACCOUNT_DIR)/truncated.log \
	  || echo "account_power_truncated: FAIL, no result line"; exit $$status

# Sign-off from a clean build: both layouts to GDS and their views, side by
# side, the sign-off command on the three configurations side by side (the
# base layout's two grades and the derivative), then the own checks of
# both hand-off layouts and of the function, each run whatever failed
# before it. The count at the end takes each verdict as one more item,
# which passes only as SIGNOFF PASS.
CONFIG_WIDE := signoff/$(DESIGN)_wide.toml
SIGNOFF_OUT ?= build/signoff_run
SIGNOFF_1G1_OUT ?= build/signoff_run_1g1
SIGNOFF_WIDE_OUT ?= build/signoff_run_wide
SIGNOFF_LOGS := build/signoff.log build/signoff_1g1.log build/signoff_wide.log
LAYOUT_STEPS := final-checks check-views pin-table scan-test equiv-final
SIGNOFF_STEPS := $(LAYOUT_STEPS) $(addprefix wide:,$(LAYOUT_STEPS)) four-state check-lanes bench-lanes eco-probe
.PHONY: signoff signoff-run signoff-run-1g1 signoff-run-wide
signoff:
	rm -rf build/flow build/wide build/views build/views_wide $(SIGNOFF_OUT) $(SIGNOFF_1G1_OUT) $(SIGNOFF_WIDE_OUT) \
	  $(SIGNOFF_LOGS)
	@mkdir -p build; rm -f build/signoff_times.txt; \
	for step in build signoff-runs $(SIGNOFF_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if [ $$step = build ]; then \
	    $(MAKE) --no-print-directory OUTLINE=wide final views > build/build_wide.log 2>&1 & wide=$$!; \
	    $(MAKE) --no-print-directory final views; base=$$?; \
	    wait $$wide; status=$$?; cat build/build_wide.log; \
	    if [ $$base -eq 0 ] && [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  else \
	    case $$step in \
	      signoff-runs) targets="-j 3 signoff-run signoff-run-1g1 signoff-run-wide" ;; \
	      wide:*) targets="OUTLINE=wide $${step#wide:}" ;; \
	      *) targets=$$step ;; \
	    esac; \
	    if $(MAKE) --no-print-directory $$targets; then result=PASS; else result=FAIL; fi; \
	  fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start ))" >> build/signoff_times.txt; \
	done; \
	echo "== summary"; missed=0; \
	for log in $(SIGNOFF_LOGS); do \
	  verdict=$$(grep -h "^SIGNOFF " $$log 2>/dev/null | tail -1); echo "$$log: $${verdict:-no sign-off verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) missed=$$((missed + 1)) ;; esac; \
	done; \
	awk -v missed=$$missed '{ printf "%-20s %-5s %6d s\n", $$1, $$2, $$3 } $$2 == "PASS" { pass++ } $$2 != "PASS" { fail++ } \
	  END { pass += $(words $(SIGNOFF_LOGS)) - missed; fail += missed; printf "%d passed, %d failed\n", pass, fail; exit fail > 0 }' \
	  build/signoff_times.txt

# The sign-off command on the built layouts, one target for each
# configuration; only a full pass counts
signoff-run:
	@mkdir -p build
	signoff run $(CONFIG_1G0) --out $(SIGNOFF_OUT) -j $(THREADS) > build/signoff.log 2>&1; \
	  cat build/signoff.log
	@grep -q "^SIGNOFF PASS" build/signoff.log

signoff-run-1g1:
	@mkdir -p build
	signoff run $(CONFIG_1G1) --out $(SIGNOFF_1G1_OUT) -j $(THREADS) > build/signoff_1g1.log 2>&1; \
	  cat build/signoff_1g1.log
	@grep -q "^SIGNOFF PASS" build/signoff_1g1.log

signoff-run-wide:
	@mkdir -p build
	signoff run $(CONFIG_WIDE) --out $(SIGNOFF_WIDE_OUT) -j $(THREADS) > build/signoff_wide.log 2>&1; \
	  cat build/signoff_wide.log
	@grep -q "^SIGNOFF PASS" build/signoff_wide.log
