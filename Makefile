# Tamarack-ZC build

include tools/tools.mk

DESIGN := tamarack_zc
BUILD := build/flow
THREADS ?= 4
VARIANT ?= base

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
FLOORPLAN_SCRIPTS := $(addprefix flow/,config.mk plan.tcl floorplan.tcl pin_place.tcl scan_swap.tcl \
  macro_place.tcl tapcell.tcl pdn.tcl pdn_finish.tcl check_reserve.tcl)
PLACE_SCRIPTS := $(addprefix flow/,bit_slice_place.tcl place_repair.tcl bit_slice_release.tcl bit_slice_check.tcl)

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
# the command line, with the flip-flops that have no scan twin.
ORFS_WORK := $(abspath $(BUILD))/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/$(VARIANT)
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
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
.DELETE_ON_ERROR:
all: place route-probe ir test

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) design.json
	@mkdir -p $(BUILD)/synth
	@echo "synth: $(words $(RTL_FILES)) RTL files, $(THREADS) threads"
	$(SYNTH_CMD) $@ $(BUILD)/synth/reports $(THREADS) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log

# Floorplan: outline, pins, scan swap, macros, taps and power grid
floorplan: $(FLOORPLAN_DEF)
$(FLOORPLAN_DEF): $(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS)
	@mkdir -p $(RESULTS) $(dir $@)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	@echo "floorplan: $(VARIANT)"
	$(ORFS) do-1_synth do-floorplan
	IN_DB=$(RESULTS)/2_floorplan.odb OUT_DEF=$@ $(PNR_CMD) flow/save_def.tcl

# Constraints of both modes against the floorplan's netlist
CONSTRAINT_CHECK := $(BUILD)/floorplan/constraints.txt
$(CONSTRAINT_CHECK): $(FLOORPLAN_DEF) flow/check_constraints.tcl $(CONSTRAINTS)
	@rm -f $@
	@for sdc in $(CONSTRAINTS); do \
	  IN_DB=$(RESULTS)/2_floorplan.odb SDC=$$sdc $(PNR_CMD) flow/check_constraints.tcl >> $@ 2>&1 \
	    || { grep -h -v "^read " $@ | tail -30; exit 1; }; \
	done
	@grep -h "^Constraint check" $@

# Placement: bit slices, global placement, repair and legalisation
place: $(PLACE_DEF) $(PLACE_REPORT) $(PLACE_PICTURE) $(LAYOUT_CHECK) $(FLOORPLAN_CHECK)
$(PLACE_DEF): $(FLOORPLAN_DEF) $(CONSTRAINT_CHECK) $(PLACE_SCRIPTS)
	@mkdir -p $(dir $@)
	@echo "place: $(VARIANT)"
	$(ORFS) do-place
	IN_DB=$(RESULTS)/3_place.odb OUT_DEF=$@ $(PNR_CMD) flow/save_def.tcl

$(PLACE_REPORT): $(PLACE_DEF) flow/report_timing.tcl $(CONSTRAINTS)
	IN_DB=$(RESULTS)/3_place.odb SDC=constraints/func.sdc $(PNR_CMD) flow/report_timing.tcl > $@
	IN_DB=$(RESULTS)/3_place.odb SDC=constraints/shift.sdc $(PNR_CMD) flow/report_timing.tcl > $(BUILD)/place/report_shift.txt
	@grep -A13 "^Summary" $@
	@grep -h -A3 "^Summary" $(BUILD)/place/report_shift.txt | sed 's/^/shift /'

$(PLACE_PICTURE): $(PLACE_DEF) flow/picture.tcl
	IN_DEF=$< OUT_PNG=$@ $(PICTURE_CMD) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# Legal placement, register files and supply connections of the placed layout
$(LAYOUT_CHECK): $(PLACE_DEF) flow/check_layout.tcl
	IN_DB=$(RESULTS)/3_place.odb $(PNR_CMD) flow/check_layout.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }
	@grep -h "^Layout check" $@

# Floorplan and scan targets of the placed layout and the settings
$(FLOORPLAN_CHECK): $(PLACE_DEF) flow/check_floorplan.tcl flow/config.mk
	IN_DB=$(RESULTS)/3_place.odb $(PNR_CMD) flow/check_floorplan.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }
	@grep -h "^[A-Z][a-z -]*: " $@ | grep -v "^Error:"

# Global route of the placed layout, to compare floorplans
ROUTE_PROBE := $(BUILD)/place/global_route.txt
route-probe: $(ROUTE_PROBE)
$(ROUTE_PROBE): $(PLACE_DEF) flow/route_probe.tcl
	IN_DB=$(RESULTS)/3_place.odb SDC=constraints/func.sdc OUT_REPORT=$(BUILD)/place/congestion.rpt \
	  $(PNR_CMD) flow/route_probe.tcl > $@
	@grep -h "Total \|GRT-0018\|Tightest\|Global route timing" $@

# Static IR drop of the placed layout at the typical corner
IR_REPORT := $(BUILD)/place/ir.txt
ir: $(IR_REPORT)
$(IR_REPORT): $(PLACE_DEF) flow/ir_estimate.tcl
	IN_DB=$(RESULTS)/3_place.odb SDC=constraints/func.sdc VIEW_LIBS="$(TYPICAL_LIBS)" SUPPLY_VOLTS=0.7 \
	  $(PNR_CMD) flow/ir_estimate.tcl > $@
	@grep -h "Total power\|Worstcase voltage\|Average IR\|Worstcase IR\|Percentage drop" $@

# Equivalence of the placed netlist with the RTL, within a wall-clock budget
EQUIV_BUDGET ?= 900
EQUIV_RESULT := $(BUILD)/equiv/placed/result.txt
equiv: $(EQUIV_RESULT)
$(PLACE_NETLIST): $(PLACE_DEF) flow/save_netlist.tcl
	IN_DB=$(RESULTS)/3_place.odb OUT_NETLIST=$@ $(PNR_CMD) flow/save_netlist.tcl > $(BUILD)/place/netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/place/netlist.log; exit 1; }
$(EQUIV_RESULT): $(PLACE_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPT)
	$(EQUIV_CMD) $(dir $@) $(PLACE_NETLIST) $(SYNTH_HINTS) $(THREADS) $(EQUIV_BUDGET) $(DESIGN) $(RTL_FILES)

# Early sign-off of the placed layout, whose best verdict is PARTIAL
EARLY_OUT ?= $(BUILD)/early
early: $(PLACE_DEF)
	@mkdir -p $(BUILD)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF) --out $(EARLY_OUT) -j $(THREADS) 2>&1 \
	  | tee $(BUILD)/early.log
	@grep -q "^SIGNOFF PARTIAL" $(BUILD)/early.log

# The layout checks and the equivalence check must fail on bad input
LAYOUT_CASES := bit_slice_moved reserve_violation scan_swap_latch pin_place_extra_port \
  constraints_unmatched_port constraints_unconstrained \
  layout_macro_overlap layout_supply_pin layout_macro_unfed layout_cell_overlap layout_grid_cut \
  floorplan_utilization floorplan_keep_out floorplan_pin_side floorplan_macro_flipped \
  floorplan_plain_flop floorplan_scan_port floorplan_layer_setting floorplan_layer_pin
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

# Function checks of the sign-off: lock, design, bench, coverage and mutants
FUNCTION_OUT ?= $(BUILD)/function
ci-function:
	@mkdir -p $(BUILD)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT) -j $(THREADS) 2>&1 \
	  | tee $(BUILD)/function.log
	@grep -q "^SIGNOFF PARTIAL" $(BUILD)/function.log

# Continuous integration: each step in turn, timed, all run whatever fails
CI_STEPS := ci-function check-lanes four-state place test equiv early
ci:
	@mkdir -p $(BUILD); rm -f $(BUILD)/ci_times.txt; \
	pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; pass=$$((pass + 1)); \
	  else result=FAIL; fail=$$((fail + 1)); fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start )) s" >> $(BUILD)/ci_times.txt; \
	done; \
	echo "== times"; awk '{ printf "%-12s %-5s %6d s\n", $$1, $$2, $$3 }' $(BUILD)/ci_times.txt; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

clean:
	rm -rf $(BUILD)

# Lane-count elaboration check
.PHONY: check-lanes
check-lanes:
	scripts/check_lanes.sh

# Four-state run after reset: no control output unknown, and a reset taken
# off the L2 offer must be caught
FOUR_STATE_DIR := $(BUILD)/four_state
.PHONY: four-state
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	$(FOUR_STATE_CMD) $(FOUR_STATE_DIR)/clean
	@if $(FOUR_STATE_CMD) $(FOUR_STATE_DIR)/unreset tests/cases/four_state_unreset_offer.patch \
	     > $(FOUR_STATE_DIR)/unreset.txt 2>&1; \
	  then echo "four_state_unreset_offer: FAIL, the patched run passed"; exit 1; \
	  else echo "four_state_unreset_offer: pass, the patched run failed"; fi
