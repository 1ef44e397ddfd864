# ECO 1 of release 1.2: status code 7 for an evict of an empty slot
#
# The frozen design of release 1.1 stays as it is. This file patches a copy
# of its RTL and testbench, synthesizes that copy with the same script, and
# changes the routed database of release 1.1 by script.

ECO := eco1
ECO_DIR := build/$(ECO)
ECO_SOURCE := $(ECO_DIR)/src
# RTL patch first, then the others in name order
ECO_RTL_PATCH := eco/$(ECO)_rtl.patch
ECO_PATCHES := $(wildcard $(ECO_RTL_PATCH)) $(filter-out $(ECO_RTL_PATCH),$(sort $(wildcard eco/$(ECO)_*.patch)))
ECO_DESIGN := $(ECO_DIR)/design.json

# Patched copy of the RTL and testbench, and a design file that names it
.PHONY: eco-source
eco-source: $(ECO_DESIGN)
$(eval $(call stamp,eco_source,$(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv),))
$(ECO_DESIGN): $(STAMPS)/eco_source.sha256
	rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE) $@

# Synthesis of the patched copy, with the script and settings of the base
ECO_SYNTH := $(ECO_DIR)/synth/$(DESIGN).v
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)
$(eval $(call stamp,eco_synth,$(ECO_PATCHES) $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT),$(SYNTH_CMD) $(THREADS)))
$(ECO_SYNTH): $(ECO_DESIGN) $(STAMPS)/eco_synth.sha256
	@mkdir -p $(dir $@)
	@echo "eco-synth: $(words $(RTL_FILES)) patched RTL files, $(THREADS) threads"
	$(SYNTH_CMD) $@ $(dir $@)reports $(THREADS) $(ECO_RTL_FILES) > $(dir $@)synth.log 2>&1 \
	  || (tail -20 $(dir $@)synth.log; exit 1)
	@grep -h "FLOW-040" $(dir $@)synth.log

# Register-by-register comparison of the frozen and the patched RTL, whose
# unproven registers are the ones whose fan-in changed
ECO_COMPARE := $(ECO_DIR)/compare.log
$(eval $(call stamp,eco_compare,$(ECO_PATCHES) $(RTL_FILES) scripts/eco_compare.sh scripts/eco_stubs.v,))
$(ECO_COMPARE): $(ECO_DESIGN) $(STAMPS)/eco_compare.sha256
	bash scripts/eco_compare.sh $(ECO_DIR)/compare scripts/eco_stubs.v "$(RTL_FILES)" "$(ECO_RTL_FILES)" > $@.part 2>&1 \
	  || { tail -20 $@.part; exit 1; }
	@grep -h "^eco_compare" $@.part
	mv $@.part $@

# The new cones of the changed registers, taken from the patched netlist
ECO_CONES := $(ECO_DIR)/cones.tsv
$(eval $(call stamp,eco_cones,scripts/eco_cones.py tests/cases/eco_cones_unproven_lost.py,))
$(ECO_CONES): $(ECO_SYNTH) $(ECO_COMPARE) $(SYNTH_NETLIST) $(STAMPS)/eco_cones.sha256
	python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --compare $(ECO_COMPARE) \
	  --lef $(filter-out %tech_1x_201209.lef,$(VIEW_LEFS)) --out $@.part > $(ECO_DIR)/cones.log 2>&1 \
	  || { cat $(ECO_DIR)/cones.log; rm -f $@.part; exit 1; }
	@grep -h "^eco_cones: [0-9]\|^  " $(ECO_DIR)/cones.log
	python3 tests/cases/eco_cones_unproven_lost.py $(ECO_COMPARE) $(ECO_DIR)/cones_test --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) \
	  --lef $(filter-out %tech_1x_201209.lef,$(VIEW_LEFS)) > $(ECO_DIR)/cones_test.log 2>&1 \
	  || { cat $(ECO_DIR)/cones_test.log; rm -f $@.part; exit 1; }
	@grep -h "^eco_cones_unproven_lost:" $(ECO_DIR)/cones_test.log | tail -1
	mv $@.part $@
.PHONY: eco-cones
eco-cones: $(ECO_CONES)

# The ECO on the routed database of release 1.1, with the sign-off's
# parasitics of that database, written as the routed stage of the flow
# variant $(ECO), whose final stage then writes the DEF, netlist and GDS
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/$(ECO)
ECO_ROUTED := $(ECO_RESULTS)/5_route.odb

# Parasitics of the routed database of release 1.1, from the sign-off's own
# extraction
BASE_PARASITICS_OUT := $(ECO_DIR)/base_parasitics
BASE_SPEF := $(BASE_PARASITICS_OUT)/parasitics
$(BASE_SPEF)/SS.spef $(BASE_SPEF)/FF.spef &: $(FINAL_DEF)
	@mkdir -p $(ECO_DIR)
	signoff run signoff/$(DESIGN).toml --only parasitics --out $(BASE_PARASITICS_OUT) -j $(THREADS) \
	  > $(ECO_DIR)/base_parasitics.log 2>&1 || { tail -20 $(ECO_DIR)/base_parasitics.log; exit 1; }
	@grep -h "parasitics\|^SIGNOFF" $(ECO_DIR)/base_parasitics.log
	@grep -q "^SIGNOFF PARTIAL" $(ECO_DIR)/base_parasitics.log

# Hold is repaired only below the sign-off's bar of 10 ps at the fast
# corner, which release 1.1 meets with 10.8 ps, so that the ECO leaves the
# rest of the layout alone
ECO_HOLD_MARGIN_PS := 10
$(eval $(call stamp,eco_layout,flow/eco.tcl $(CONSTRAINTS),$(PNR_CMD) $(FAST_VIEW_LIBS)))
$(ECO_ROUTED): $(ECO_CONES) $(FINAL_DEF) $(BASE_SPEF)/SS.spef $(BASE_SPEF)/FF.spef $(STAMPS)/eco_layout.sha256
	@mkdir -p $(ECO_RESULTS) $(ECO_DIR)/layout
	IN_DB=$(RESULTS)/6_final.odb SDC=constraints/func.sdc FAST_LIBS="$(FAST_VIEW_LIBS)" \
	  SLOW_SPEF=$(BASE_SPEF)/SS.spef FAST_SPEF=$(BASE_SPEF)/FF.spef CONES=$(ECO_CONES) ECO_NAME=$(ECO) HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	  OUT_REPORT=$(ECO_DIR)/layout/report.txt OUT_DRC=$(ECO_DIR)/layout/route_drc.rpt OUT_DB=$@.part.odb \
	  $(PNR_CMD) flow/eco.tcl > $(ECO_DIR)/layout/eco.log 2>&1 || { tail -30 $(ECO_DIR)/layout/eco.log; rm -f $@.part.odb; exit 1; }
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.part.odb $@
.PHONY: eco-layout
eco-layout: $(ECO_ROUTED)

# Final stage of the ECO'd layout: the flow's report, DEF, netlist and GDS
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO)
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_FINAL_DB := $(ECO_RESULTS)/6_final.odb
.PHONY: eco-final
eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_DIR)/$(DESIGN).png
$(ECO_FINAL_DEF): $(ECO_ROUTED)
	@mkdir -p $(dir $@)
	@echo "final: $(ECO)"
	$(ECO_ORFS) $(LATE_CORNERS) do-finish do-gds > $(ECO_FINAL_DIR)/final.log 2>&1 \
	  || { tail -30 $(ECO_FINAL_DIR)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/$(DESIGN).gds
	cp $(RESULTS)/scan_chains.tsv $(ECO_FINAL_DIR)/scan_chains.tsv
	cp $(ECO_RESULTS)/6_final.def $@

# Function checks of the ECO's sign-off configuration on the patched copy
ECO_FUNCTION_OUT ?= $(ECO_DIR)/function
.PHONY: eco-function
eco-function: $(ECO_DESIGN)
	signoff run signoff/$(DESIGN)_$(ECO).toml --only lock,design,bench --out $(ECO_FUNCTION_OUT) -j $(THREADS) 2>&1 \
	  | tee $(ECO_DIR)/function.log
	@grep -q "^SIGNOFF PARTIAL" $(ECO_DIR)/function.log

# Picture of the ECO'd layout with its new nets alone
$(eval $(call stamp,eco_picture,flow/eco_picture.tcl,$(PICTURE_CMD)))
$(ECO_FINAL_DIR)/$(DESIGN).png: $(ECO_FINAL_DEF) $(STAMPS)/eco_picture.sha256
	IN_DEF=$< OUT_PNG=$@ ECO_NAME=$(ECO) $(PICTURE_CMD) flow/eco_picture.tcl > $(ECO_FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_FINAL_DIR)/picture.log; exit 1; }

# Four-state and four-lane runs of the patched copy
.PHONY: eco-four-state eco-bench-lanes
eco-four-state: eco-source
	@mkdir -p $(ECO_DIR)/four_state
	DESIGN_JSON=$(ECO_DESIGN) $(FOUR_STATE_CMD) $(ECO_DIR)/four_state

eco-bench-lanes: eco-source
	@mkdir -p $(ECO_DIR)/bench_lanes
	DESIGN_JSON=$(ECO_DESIGN) $(BENCH_LANES_CMD) $(ECO_DIR)/bench_lanes 4
