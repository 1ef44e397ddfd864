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

.PHONY: all synth floorplan place route-probe ir early test clean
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

# Placement: bit slices, global placement, repair and legalisation
place: $(PLACE_DEF) $(PLACE_REPORT) $(PLACE_PICTURE)
$(PLACE_DEF): $(FLOORPLAN_DEF) $(PLACE_SCRIPTS)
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

# Early sign-off of the placed layout
EARLY_OUT ?= $(BUILD)/early
early: $(PLACE_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF) --out $(EARLY_OUT)

# The layout checks must fail on a bad layout
test: $(PLACE_DEF)
	@pass=0; fail=0; \
	for case in bit_slice_moved reserve_violation scan_swap_latch pin_place_extra_port; do \
	  if IN_DB=$(RESULTS)/3_place.odb SITES=$(RESULTS)/bit_slice_sites.tsv \
	     $(PNR_CMD) tests/cases/$$case.tcl > $(BUILD)/place/test_$$case.log 2>&1; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -h "^$$case:" $(BUILD)/place/test_$$case.log || echo "$$case: FAIL, no result line"; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

clean:
	rm -rf $(BUILD)
