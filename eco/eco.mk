# ECO stage

# Cone finder on the small netlists in tests/cases: the placing mode's table
# must equal the expected one, a comparison log that lost its result or part
# of its list must stop either mode, and each metal-only case must give its
# expected patch table. Needs no ECO.
ECO_TEST_DIR := $(BUILD)/eco_test
ECO_TEST_LEFS := $(filter-out %tech_1x_201209.lef,$(VIEW_LEFS))
ECO_TEST_LIBS := $(foreach lib,$(VIEW_LIBS),$(if $(findstring _LVT_SS_,$(lib)),$(lib)))
ECO_TEST_PLACE := $(ECO_TEST_DIR)/place
ECO_TEST_INPUTS := --old $(ECO_TEST_PLACE)/old.v --new $(ECO_TEST_PLACE)/new.v --lef $(ECO_TEST_LEFS)
ECO_TEST_EXPECTED ?= tests/cases/eco_cones_expected.tsv
ECO_TEST_CASES := eco_cones_unproven_lost eco_cones_unproven_cut
ECO_METAL_CASES := eco_cones_same_name eco_cones_clock_gate eco_cones_bounded eco_cones_rare
.PHONY: eco-test
eco-test:
	@rm -rf $(ECO_TEST_DIR); mkdir -p $(ECO_TEST_DIR); pass=0; fail=0; \
	python3 tests/cases/eco_cones_case.py tests/cases/eco_cones_place.case $(ECO_TEST_PLACE) --split || exit 1; \
	echo "== eco_cones"; \
	if python3 scripts/eco_cones.py $(ECO_TEST_INPUTS) --compare tests/cases/eco_cones_compare.txt \
	     --out $(ECO_TEST_DIR)/cones.tsv > $(ECO_TEST_DIR)/cones.log 2>&1; then \
	  cat $(ECO_TEST_DIR)/cones.log; \
	  grep -v "^#" $(ECO_TEST_DIR)/cones.tsv > $(ECO_TEST_DIR)/cones_found.tsv; \
	  grep -v "^#" $(ECO_TEST_EXPECTED) > $(ECO_TEST_DIR)/cones_expected.tsv; \
	  if diff $(ECO_TEST_DIR)/cones_expected.tsv $(ECO_TEST_DIR)/cones_found.tsv; then \
	    pass=$$((pass + 1)); echo "eco_cones: PASS, the table equals $(ECO_TEST_EXPECTED)"; \
	  else fail=$$((fail + 1)); echo "eco_cones: FAIL, the table differs from $(ECO_TEST_EXPECTED)"; fi; \
	else \
	  fail=$$((fail + 1)); cat $(ECO_TEST_DIR)/cones.log; echo "eco_cones: FAIL, the cone finder stopped on good inputs"; \
	fi; \
	for case in $(ECO_TEST_CASES); do \
	  for mode in place metal; do \
	    echo "== $$case ($$mode)"; \
	    if [ $$mode = metal ]; then inputs="--metal $(ECO_TEST_INPUTS) --liberty $(ECO_TEST_LIBS) --work $(ECO_TEST_DIR)/$$case.run"; \
	    else inputs="$(ECO_TEST_INPUTS)"; fi; \
	    if python3 tests/cases/$$case.py tests/cases/eco_cones_compare.txt $(ECO_TEST_DIR)/$$case.$$mode \
	         $$inputs > $(ECO_TEST_DIR)/$$case.$$mode.log 2>&1; \
	    then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	    grep -h "^$$case:" $(ECO_TEST_DIR)/$$case.$$mode.log || echo "$$case: FAIL, no result line"; \
	  done; \
	done; \
	for case in $(ECO_METAL_CASES); do \
	  echo "== $$case"; \
	  if python3 tests/cases/eco_cones_case.py tests/cases/$$case.case $(ECO_TEST_DIR)/$$case \
	       --lef $(ECO_TEST_LEFS) --liberty $(ECO_TEST_LIBS) > $(ECO_TEST_DIR)/$$case.log 2>&1; \
	  then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  grep -h "^  \|^$$case:\|^eco_cones: [0-9]" $(ECO_TEST_DIR)/$$case.log || echo "$$case: FAIL, no result line"; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# Probe ECO of the metal-only mode: the one-register change of
# tests/cases/eco_probe_rtl.patch, made on the base layout of make final in
# build/eco_probe, then the rule check and the failure cases of the held-net
# route, binding and apply steps on it. The probe keeps its routed database
# in its own folder, and make is told never to remake the base layout (-o),
# so the base folder and the hand-off must come out as they went in; their
# hashes are compared to hold that.
ECO_PROBE := eco_probe
ECO_PROBE_DIR := build/$(ECO_PROBE)
ECO_PROBE_MAKE = $(MAKE) --no-print-directory ECO=$(ECO_PROBE) ECO_PATCH_DIR=tests/cases \
  ECO_RESULTS=$(abspath $(ECO_PROBE_DIR))/results -o $(FINAL_DEF)
ECO_PROBE_BASE = { find $(FINAL_DIR) $(STAMPS) -maxdepth 1 -type f; ls $(RESULTS)/6_final.*; } | sort | xargs sha256sum
ECO_PROBE_STEPS := eco-route-check eco-route-test eco-metal-test
.PHONY: eco-probe
eco-probe:
	@test -f $(FINAL_DEF) -a -f $(RESULTS)/6_final.odb -a -f $(STAMPS)/final.sha256 \
	  || { echo "eco-probe: FAIL, no base layout; run make final first"; exit 1; }
	@mkdir -p $(ECO_PROBE_DIR); rm -f $(ECO_PROBE_DIR)/times.txt; \
	$(ECO_PROBE_BASE) > $(ECO_PROBE_DIR)/base_before.sha256 || exit 1; \
	for step in eco-layout $(ECO_PROBE_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(ECO_PROBE_MAKE) $$step; then result=PASS; else result=FAIL; fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start ))" >> $(ECO_PROBE_DIR)/times.txt; \
	  if [ $$step = eco-layout ] && [ $$result = FAIL ]; then \
	    echo "eco-probe: the probe ECO was not built, so its checks were not run"; \
	    for skipped in $(ECO_PROBE_STEPS); do echo "$$skipped NOTRUN 0" >> $(ECO_PROBE_DIR)/times.txt; done; \
	    break; \
	  fi; \
	done; \
	echo "== base layout"; $(ECO_PROBE_BASE) > $(ECO_PROBE_DIR)/base_after.sha256 || exit 1; \
	if diff $(ECO_PROBE_DIR)/base_before.sha256 $(ECO_PROBE_DIR)/base_after.sha256; then \
	  echo "eco_probe_base: PASS, $$(wc -l < $(ECO_PROBE_DIR)/base_after.sha256) files of the base layout unchanged"; \
	  echo "base-unchanged PASS 0" >> $(ECO_PROBE_DIR)/times.txt; \
	else \
	  echo "eco_probe_base: FAIL, the probe changed files of the base layout"; \
	  echo "base-unchanged FAIL 0" >> $(ECO_PROBE_DIR)/times.txt; \
	fi; \
	echo "== times"; awk '{ printf "%-16s %-6s %6d s\n", $$1, $$2, $$3 } $$2 == "PASS" { pass++ } $$2 != "PASS" { fail++ } \
	  END { printf "%d passed, %d failed\n", pass, fail; exit fail > 0 }' $(ECO_PROBE_DIR)/times.txt

# The ECO's name selects its patches, configuration, build folder and flow
# variant, as in make eco-layout ECO=name. Its patches and settings are read
# from ECO_PATCH_DIR.
ECO ?=
ECO_PATCH_DIR ?= eco
ECO_TARGETS := eco-source eco-synth eco-cones eco-layout eco-final eco-equiv eco-function eco-four-state \
  eco-bench-lanes signoff-run-eco eco-route-check eco-route-test eco-metal-test
.PHONY: $(ECO_TARGETS)
ECO_DIR := build/$(ECO)
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_RTL_PATCH := $(ECO_PATCH_DIR)/$(ECO)_rtl.patch
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml

# Refuse a missing name, one that would share a folder or flow variant with
# the base layout or the probe, and an ECO without its RTL patch
ifeq ($(strip $(ECO)),)
ECO_ERROR := no ECO named; run it as make $(firstword $(MAKECMDGOALS) eco-layout) ECO=name, with its patches in $(ECO_PATCH_DIR)/name_*.patch
else ifneq ($(shell printf '%s\n' '$(subst ',-,$(ECO))' | grep -cxE '[a-z][a-z0-9_]*'),1)
ECO_ERROR := the ECO's name must be lower-case letters, digits and underscores, starting with a letter
else ifneq ($(filter $(ECO),eco flow views signoff_run signoff_run_1g1 $(VARIANT)),)
ECO_ERROR := the ECO's name $(ECO) is taken by the base layout's build folder or flow variant, or by this file
else ifeq ($(ECO)$(filter tests/cases,$(ECO_PATCH_DIR)),$(ECO_PROBE))
ECO_ERROR := the ECO's name $(ECO) is taken by the probe of make eco-probe
else ifeq ($(wildcard $(ECO_RTL_PATCH)),)
ECO_ERROR := no patch $(ECO_RTL_PATCH) for ECO $(ECO)
endif

# An ECO's own settings, in NAME.mk of ECO_PATCH_DIR. ECO_MODE = place
# places the new cones' cells in fill, as ECO 1 of release 1.2 did;
# ECO_MODE = metal rewires spare cells and routes the changed nets alone, so
# that only the metal masks change.
ECO_MODE := place
ifeq ($(ECO_ERROR),)
-include $(ECO_PATCH_DIR)/$(ECO).mk
ifeq ($(filter place metal,$(ECO_MODE)),)
ECO_ERROR := $(ECO_PATCH_DIR)/$(ECO).mk sets ECO_MODE to $(ECO_MODE); it must be place or metal
endif
endif

ifneq ($(ECO_ERROR),)
$(ECO_TARGETS):
	$(error $@: $(ECO_ERROR))
else

# RTL patch first, then the others in name order
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(ECO_RTL_PATCH) $(filter-out $(ECO_RTL_PATCH),$(sort $(wildcard $(ECO_PATCH_DIR)/$(ECO)_*.patch)))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_STAMP := eco_$(ECO)

# Patched copy of the RTL and testbench, and a design file that names it
eco-source: $(ECO_DESIGN)
$(eval $(call stamp,$(ECO_STAMP)_source,$(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv),,$(ECO_STAMPS)))
$(ECO_DESIGN): $(ECO_STAMPS)/$(ECO_STAMP)_source.sha256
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
eco-synth: $(ECO_SYNTH)
$(eval $(call stamp,$(ECO_STAMP)_synth,$(ECO_PATCHES) $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT),$(SYNTH_CMD) $(THREADS),$(ECO_STAMPS)))
$(ECO_SYNTH): $(ECO_DESIGN) $(ECO_STAMPS)/$(ECO_STAMP)_synth.sha256
	@mkdir -p $(dir $@)
	@echo "eco-synth: $(words $(RTL_FILES)) patched RTL files of $(ECO), $(THREADS) threads"
	$(SYNTH_CMD) $@ $(dir $@)reports $(THREADS) $(ECO_RTL_FILES) > $(dir $@)synth.log 2>&1 \
	  || (tail -20 $(dir $@)synth.log; exit 1)
	@grep -h "FLOW-040" $(dir $@)synth.log

# Register-by-register comparison of the base and the patched RTL, whose
# unproven registers are the ones whose fan-in changed
ECO_COMPARE := $(ECO_DIR)/compare.log
$(eval $(call stamp,$(ECO_STAMP)_compare,$(ECO_PATCHES) $(RTL_FILES) scripts/eco_compare.sh scripts/eco_stubs.v,,$(ECO_STAMPS)))
$(ECO_COMPARE): $(ECO_DESIGN) $(ECO_STAMPS)/$(ECO_STAMP)_compare.sha256
	bash scripts/eco_compare.sh $(ECO_DIR)/compare scripts/eco_stubs.v "$(RTL_FILES)" "$(ECO_RTL_FILES)" > $@.part 2>&1 \
	  || { tail -20 $@.part; exit 1; }
	@grep -h "^eco_compare" $@.part
	mv $@.part $@

# The metal-only patch: new logic on the spare cell types, cut into the base
# layout's routed netlist, with every boundary net and changed next value
# proven
ECO_PATCH := $(ECO_DIR)/patch.tsv
ECO_BASE_NETLIST := $(FINAL_DIR)/$(DESIGN).v
$(eval $(call stamp,$(ECO_STAMP)_patch,scripts/eco_cones.py,$(VIEW_LIBS),$(ECO_STAMPS)))
$(ECO_PATCH): $(ECO_SYNTH) $(ECO_COMPARE) $(FINAL_DEF) $(ECO_STAMPS)/$(ECO_STAMP)_patch.sha256
	python3 scripts/eco_cones.py --metal --old $(ECO_BASE_NETLIST) --new $(ECO_SYNTH) --compare $(ECO_COMPARE) \
	  --lef $(ECO_TEST_LEFS) --liberty $(VIEW_LIBS) --def $(FINAL_DEF) --work $(ECO_DIR)/patch --out $@.part \
	  > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; rm -f $@.part; exit 1; }
	@grep -h "^eco_cones: [0-9]\|^  boundary" $(ECO_DIR)/patch.log
	mv $@.part $@

# The ECO on the base layout's routed database from make final, written as
# the routed stage of flow variant $(ECO), whose final stage then writes the
# DEF, netlist and GDS
ECO_RESULTS ?= $(ORFS_WORK)/results/asap7/$(DESIGN)/$(ECO)
ECO_ROUTED := $(ECO_RESULTS)/5_route.odb

# Hold is repaired only below the sign-off's bar of 10 ps at the fast
# corner, so that the ECO leaves the rest of the layout alone
ECO_HOLD_MARGIN_PS := 10

ifeq ($(ECO_MODE),place)

# The new cones of the changed registers, taken from the patched netlist,
# then the cut-log case on this ECO's own comparison
ECO_CONES := $(ECO_DIR)/cones.tsv
$(eval $(call stamp,$(ECO_STAMP)_cones,scripts/eco_cones.py tests/cases/eco_cones_unproven_lost.py,,$(ECO_STAMPS)))
$(ECO_CONES): $(ECO_SYNTH) $(ECO_COMPARE) $(SYNTH_NETLIST) $(ECO_STAMPS)/$(ECO_STAMP)_cones.sha256
	python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --compare $(ECO_COMPARE) \
	  --lef $(ECO_TEST_LEFS) --out $@.part > $(ECO_DIR)/cones.log 2>&1 \
	  || { cat $(ECO_DIR)/cones.log; rm -f $@.part; exit 1; }
	@grep -h "^eco_cones: [0-9]\|^  " $(ECO_DIR)/cones.log
	python3 tests/cases/eco_cones_unproven_lost.py $(ECO_COMPARE) $(ECO_DIR)/cones_test --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) \
	  --lef $(ECO_TEST_LEFS) > $(ECO_DIR)/cones_test.log 2>&1 \
	  || { cat $(ECO_DIR)/cones_test.log; rm -f $@.part; exit 1; }
	@grep -h "^eco_cones_unproven_lost:" $(ECO_DIR)/cones_test.log | tail -1
	mv $@.part $@

eco-cones: $(ECO_CONES)

# Parasitics of the base layout, from the sign-off's own extraction
BASE_PARASITICS_OUT := $(ECO_DIR)/base_parasitics
BASE_SPEF := $(BASE_PARASITICS_OUT)/parasitics
$(BASE_SPEF)/SS.spef $(BASE_SPEF)/FF.spef &: $(FINAL_DEF)
	@mkdir -p $(ECO_DIR)
	signoff run signoff/$(DESIGN).toml --only parasitics --out $(BASE_PARASITICS_OUT) -j $(THREADS) \
	  > $(ECO_DIR)/base_parasitics.log 2>&1 || { tail -20 $(ECO_DIR)/base_parasitics.log; exit 1; }
	@grep -h "parasitics\|^SIGNOFF" $(ECO_DIR)/base_parasitics.log
	@grep -q "^SIGNOFF PARTIAL" $(ECO_DIR)/base_parasitics.log

$(eval $(call stamp,$(ECO_STAMP)_layout,flow/eco.tcl flow/eco_corners.tcl $(CONSTRAINTS),$(PNR_CMD) $(FAST_VIEW_LIBS),$(ECO_STAMPS)))
$(ECO_ROUTED): $(ECO_CONES) $(FINAL_DEF) $(BASE_SPEF)/SS.spef $(BASE_SPEF)/FF.spef $(ECO_STAMPS)/$(ECO_STAMP)_layout.sha256
	@mkdir -p $(ECO_RESULTS) $(ECO_DIR)/layout
	IN_DB=$(RESULTS)/6_final.odb SDC=constraints/func.sdc FAST_LIBS="$(FAST_VIEW_LIBS)" \
	  SLOW_SPEF=$(BASE_SPEF)/SS.spef FAST_SPEF=$(BASE_SPEF)/FF.spef CONES=$(ECO_CONES) ECO_NAME=$(ECO) HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	  OUT_REPORT=$(ECO_DIR)/layout/report.txt OUT_DRC=$(ECO_DIR)/layout/route_drc.rpt OUT_DB=$@.part.odb \
	  $(PNR_CMD) flow/eco.tcl > $(ECO_DIR)/layout/eco.log 2>&1 || { tail -30 $(ECO_DIR)/layout/eco.log; rm -f $@.part.odb; exit 1; }
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.part.odb $@
eco-layout: $(ECO_ROUTED)

else

eco-cones: $(ECO_PATCH)

# Bind the patch to the nearest free spares and rewire them on the base
# layout's routed database. A hold fix found by the apply step below comes
# back as NAME_hold.tsv in ECO_PATCH_DIR, a second table of the same form.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_PATCH_TABLE := $(ECO_PATCH)
ECO_HOLD_TABLE := $(wildcard $(ECO_PATCH_DIR)/$(ECO)_hold.tsv)
ECO_PATCH_TABLES := $(ECO_PATCH_TABLE) $(ECO_HOLD_TABLE)
ECO_TAKEN_SPARES ?=
$(eval $(call stamp,$(ECO_STAMP)_bind,flow/eco_bind.tcl flow/settings.tcl flow/config.mk $(ECO_HOLD_TABLE),$(PNR_CMD),$(ECO_STAMPS)))
$(ECO_LAYOUT)/rewired.odb $(ECO_LAYOUT)/rewired.def $(ECO_LAYOUT)/changed_nets.tsv $(ECO_LAYOUT)/used_spares.tsv &: \
    $(ECO_PATCH_TABLE) $(FINAL_DEF) $(ECO_STAMPS)/$(ECO_STAMP)_bind.sha256
	@mkdir -p $(ECO_LAYOUT)
	IN_DB=$(RESULTS)/6_final.odb PATCH="$(ECO_PATCH_TABLES)" SPARE_SITES=$(FINAL_DIR)/spare_sites.tsv \
	  TAKEN_SPARES="$(ECO_TAKEN_SPARES)" ECO_NAME=$(ECO) OUT_DIR=$(ECO_LAYOUT) \
	  $(PNR_CMD) flow/eco_bind.tcl > $(ECO_LAYOUT)/bind.log 2>&1 || { tail -20 $(ECO_LAYOUT)/bind.log; exit 1; }
	@grep -h "^eco_bind: bound\|^eco_bind: nets changed" $(ECO_LAYOUT)/bind.log

# Timing of the base layout at the patch's endpoints and changed nets
$(eval $(call stamp,$(ECO_STAMP)_base_timing,flow/eco_timing.tcl flow/eco_corners.tcl $(CONSTRAINTS),$(PNR_CMD) $(FAST_VIEW_LIBS),$(ECO_STAMPS)))
$(ECO_LAYOUT)/base_timing.tsv: $(ECO_LAYOUT)/changed_nets.tsv $(FINAL_DEF) $(ECO_STAMPS)/$(ECO_STAMP)_base_timing.sha256
	IN_DB=$(RESULTS)/6_final.odb SDC=constraints/func.sdc FAST_LIBS="$(FAST_VIEW_LIBS)" PATCH="$(ECO_PATCH_TABLES)" \
	  CHANGED_NETS=$(ECO_LAYOUT)/changed_nets.tsv OUT_SPEF=$(ECO_LAYOUT)/base.spef OUT_TIMING=$@.part \
	  $(PNR_CMD) flow/eco_timing.tcl > $(ECO_LAYOUT)/base_timing.log 2>&1 || { tail -20 $(ECO_LAYOUT)/base_timing.log; exit 1; }
	mv $@.part $@

# Held-net route: a scratch layout from the rewired DEF in which every other
# net is special wiring, the changed nets routed there on M2 to M6, and
# their wiring checked and cut out for the database
$(eval $(call stamp,$(ECO_STAMP)_held,scripts/eco_route.py,,$(ECO_STAMPS)))
$(ECO_LAYOUT)/scratch.def $(ECO_LAYOUT)/held_rules.tsv &: $(ECO_LAYOUT)/rewired.def $(ECO_LAYOUT)/changed_nets.tsv \
    $(ECO_STAMPS)/$(ECO_STAMP)_held.sha256
	python3 scripts/eco_route.py prepare --def $(ECO_LAYOUT)/rewired.def --changed $(ECO_LAYOUT)/changed_nets.tsv \
	  --lef $(VIEW_LEFS) --out $(ECO_LAYOUT)/scratch.def --held-rules $(ECO_LAYOUT)/held_rules.tsv \
	  > $(ECO_LAYOUT)/prepare.log 2>&1 || { tail -20 $(ECO_LAYOUT)/prepare.log; rm -f $(ECO_LAYOUT)/scratch.def; exit 1; }
	@grep -h "^eco_route: [0-9]" $(ECO_LAYOUT)/prepare.log

$(eval $(call stamp,$(ECO_STAMP)_route,flow/eco_route_held.tcl,$(PNR_CMD),$(ECO_STAMPS)))
$(ECO_LAYOUT)/routed.def: $(ECO_LAYOUT)/scratch.def $(ECO_STAMPS)/$(ECO_STAMP)_route.sha256
	IN_DEF=$< OUT_DEF=$@.part OUT_DRC=$(ECO_LAYOUT)/route_drc.rpt OUT_REPORT=$(ECO_LAYOUT)/route_report.txt \
	  $(PNR_CMD) flow/eco_route_held.tcl > $(ECO_LAYOUT)/route.log 2>&1 || { tail -30 $(ECO_LAYOUT)/route.log; rm -f $@.part; exit 1; }
	@sed 's/^/eco_route_held: /' $(ECO_LAYOUT)/route_report.txt
	@grep -q "^violations left: 0$$" $(ECO_LAYOUT)/route_report.txt || { echo "eco_route_held: FAIL, violations left"; exit 1; }
	mv $@.part $@

$(ECO_LAYOUT)/wiring.def $(ECO_LAYOUT)/route_summary.tsv &: $(ECO_LAYOUT)/routed.def $(ECO_LAYOUT)/held_rules.tsv \
    $(ECO_STAMPS)/$(ECO_STAMP)_held.sha256
	python3 scripts/eco_route.py splice --scratch $(ECO_LAYOUT)/scratch.def --routed $(ECO_LAYOUT)/routed.def \
	  --lef $(VIEW_LEFS) --held-rules $(ECO_LAYOUT)/held_rules.tsv --out $(ECO_LAYOUT)/wiring.def \
	  --summary $(ECO_LAYOUT)/route_summary.tsv > $(ECO_LAYOUT)/splice.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/splice.log; rm -f $(ECO_LAYOUT)/wiring.def; exit 1; }
	@grep -h "held nets came back\|wire added" $(ECO_LAYOUT)/splice.log


# Splice the wiring into the rewired database, time it and check hold
$(eval $(call stamp,$(ECO_STAMP)_apply,flow/eco_apply.tcl flow/eco_timing.tcl flow/eco_corners.tcl $(CONSTRAINTS),$(PNR_CMD) $(FAST_VIEW_LIBS),$(ECO_STAMPS)))
$(ECO_ROUTED): $(ECO_LAYOUT)/wiring.def $(ECO_LAYOUT)/rewired.odb $(ECO_LAYOUT)/base_timing.tsv $(ECO_STAMPS)/$(ECO_STAMP)_apply.sha256
	@mkdir -p $(ECO_RESULTS)
	IN_DB=$(ECO_LAYOUT)/rewired.odb CHANGED_NETS=$(ECO_LAYOUT)/changed_nets.tsv SPLICED_DEF=$(ECO_LAYOUT)/wiring.def \
	  USED_SPARES=$(ECO_LAYOUT)/used_spares.tsv PATCH="$(ECO_PATCH_TABLES)" SDC=constraints/func.sdc \
	  FAST_LIBS="$(FAST_VIEW_LIBS)" ECO_NAME=$(ECO) BASE_TIMING=$(ECO_LAYOUT)/base_timing.tsv \
	  HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) OUT_REPORT=$(ECO_LAYOUT)/apply_report.txt OUT_SPEF=$(ECO_LAYOUT)/eco.spef \
	  OUT_TIMING=$(ECO_LAYOUT)/timing.tsv OUT_HOLD_PATCH=$(ECO_LAYOUT)/hold_patch.tsv OUT_DB=$@.part.odb \
	  $(PNR_CMD) flow/eco_apply.tcl > $(ECO_LAYOUT)/apply.log 2>&1 || { tail -30 $(ECO_LAYOUT)/apply.log; rm -f $@.part.odb; exit 1; }
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.part.odb $@
eco-layout: $(ECO_ROUTED)

# Rule check of the ECO's routed database around the changed nets, against the base layout over the same box
ECO_ROUTE_CHECK := $(ECO_DIR)/route_check
.PHONY: eco-route-check
eco-route-check: $(ECO_ROUTED)
	@mkdir -p $(ECO_ROUTE_CHECK)
	IN_DB=$(ECO_ROUTED) CHANGED=$(ECO_LAYOUT)/changed_nets.tsv OUT_DRC=$(ECO_ROUTE_CHECK)/eco_drc.rpt \
	  $(PNR_CMD) flow/eco_route_check.tcl > $(ECO_ROUTE_CHECK)/eco.log 2>&1 || { tail -20 $(ECO_ROUTE_CHECK)/eco.log; exit 1; }
	IN_DB=$(RESULTS)/6_final.odb BOX="$$(sed -n 's/^eco_route_check: box //p' $(ECO_ROUTE_CHECK)/eco.log)" \
	  OUT_DRC=$(ECO_ROUTE_CHECK)/base_drc.rpt \
	  $(PNR_CMD) flow/eco_route_check.tcl > $(ECO_ROUTE_CHECK)/base.log 2>&1 || { tail -20 $(ECO_ROUTE_CHECK)/base.log; exit 1; }
	python3 scripts/eco_route.py drc --base $(ECO_ROUTE_CHECK)/base_drc.rpt --eco $(ECO_ROUTE_CHECK)/eco_drc.rpt

# Failure cases of the held-net route (about 40 s for the Python cases, four processes, and 3 s for the router case)
ECO_ROUTE_TEST := $(ECO_DIR)/route_test
.PHONY: eco-route-test
eco-route-test: $(ECO_LAYOUT)/wiring.def
	@rm -rf $(ECO_ROUTE_TEST); mkdir -p $(ECO_ROUTE_TEST); pass=0; fail=0; \
	if python3 tests/cases/eco_route_faults.py $(ECO_LAYOUT)/rewired.def $(ECO_LAYOUT)/scratch.def \
	     $(ECO_LAYOUT)/held_rules.tsv $(ECO_LAYOUT)/routed.def $(ECO_LAYOUT)/changed_nets.tsv $(ECO_ROUTE_TEST) $(VIEW_LEFS) \
	     > $(ECO_ROUTE_TEST)/eco_route_faults.log 2>&1; \
	then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	grep -h "^eco_route_[a-z_]*: \(PASS\|FAIL\)" $(ECO_ROUTE_TEST)/eco_route_faults.log || echo "eco_route_faults: FAIL, no result line"; \
	if IN_DEF=$(ECO_LAYOUT)/rewired.def WIRING=$(ECO_LAYOUT)/wiring.def CHANGED=$(ECO_LAYOUT)/changed_nets.tsv \
	     OUT_DRC=$(ECO_ROUTE_TEST)/check_short_drc.rpt $(PNR_CMD) tests/cases/eco_route_check_short.tcl \
	     > $(ECO_ROUTE_TEST)/eco_route_check_short.log 2>&1; \
	then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	grep -h "^eco_route_check_short: \(PASS\|FAIL\)" $(ECO_ROUTE_TEST)/eco_route_check_short.log \
	  || echo "eco_route_check_short: FAIL, no result line"; \
	for layout in rewired scratch held_moved; do \
	  def=$(ECO_LAYOUT)/$$layout.def; test $$layout = held_moved && def=$(ECO_ROUTE_TEST)/held_moved.def; \
	  IN_DEF=$$def CHANGED=$(ECO_LAYOUT)/changed_nets.tsv OUT_SHAPES=$(ECO_ROUTE_TEST)/$${layout}_shapes.tsv \
	    $(PNR_CMD) flow/eco_route_shapes.tcl > $(ECO_ROUTE_TEST)/$${layout}_shapes.log 2>&1 \
	    || { echo "eco_route_shapes: FAIL, no shape totals of $$layout"; fail=$$((fail + 1)); }; \
	done; \
	if cmp -s $(ECO_ROUTE_TEST)/rewired_shapes.tsv $(ECO_ROUTE_TEST)/scratch_shapes.tsv \
	   && test -s $(ECO_ROUTE_TEST)/scratch_shapes.tsv; then \
	  pass=$$((pass + 1)); echo "eco_route_shapes: PASS, the held nets' shapes are those of the rewired layout"; \
	else fail=$$((fail + 1)); echo "eco_route_shapes: FAIL, the held nets' shapes differ from the rewired layout's"; fi; \
	if test -s $(ECO_ROUTE_TEST)/held_moved_shapes.tsv \
	   && ! cmp -s $(ECO_ROUTE_TEST)/rewired_shapes.tsv $(ECO_ROUTE_TEST)/held_moved_shapes.tsv; then \
	  pass=$$((pass + 1)); echo "eco_route_shapes_moved: PASS, a held shape moved by 1 nm shows"; \
	else fail=$$((fail + 1)); echo "eco_route_shapes_moved: FAIL, a held shape moved by 1 nm went unseen"; fi; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# Failure cases of the binding and apply steps 
ECO_METAL_TEST := $(ECO_DIR)/metal_test
.PHONY: eco-metal-test
eco-metal-test: $(ECO_ROUTED)
	@rm -rf $(ECO_METAL_TEST); mkdir -p $(ECO_METAL_TEST); pass=0; fail=0; \
	if IN_DB=$(RESULTS)/6_final.odb SPARE_SITES=$(FINAL_DIR)/spare_sites.tsv CASE_DIR=$(abspath $(ECO_METAL_TEST)) \
	     $(PNR_CMD) tests/cases/eco_bind_faults.tcl > $(ECO_METAL_TEST)/eco_bind_faults.log 2>&1; \
	then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	grep -h "^eco_bind_faults: \(FAIL\|PASS\)" $(ECO_METAL_TEST)/eco_bind_faults.log || echo "eco_bind_faults: FAIL, no result line"; \
	if IN_DB=$(ECO_LAYOUT)/rewired.odb CHANGED_NETS=$(ECO_LAYOUT)/changed_nets.tsv SPLICED_DEF=$(ECO_LAYOUT)/wiring.def \
	     USED_SPARES=$(ECO_LAYOUT)/used_spares.tsv PATCH="$(ECO_PATCH_TABLES)" SDC=constraints/func.sdc \
	     FAST_LIBS="$(FAST_VIEW_LIBS)" ECO_NAME=$(ECO) BASE_TIMING=$(ECO_LAYOUT)/base_timing.tsv \
	     HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) CASE_DIR=$(abspath $(ECO_METAL_TEST)) \
	     $(PNR_CMD) tests/cases/eco_apply_faults.tcl > $(ECO_METAL_TEST)/eco_apply_faults.log 2>&1; \
	then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	grep -h "^eco_apply_faults: \(FAIL\|PASS\)" $(ECO_METAL_TEST)/eco_apply_faults.log || echo "eco_apply_faults: FAIL, no result line"; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

endif

# Final stage of the ECO'd layout: the flow's report, DEF, netlist and GDS
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO)
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_FINAL_DB := $(ECO_RESULTS)/6_final.odb
eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_DIR)/$(DESIGN).png
$(ECO_FINAL_DEF): $(ECO_ROUTED)
	@mkdir -p $(dir $@)
	@echo "final: $(ECO)"
	$(ECO_ORFS) $(LATE_CORNERS) do-finish do-gds > $(ECO_FINAL_DIR)/final.log 2>&1 \
	  || { tail -30 $(ECO_FINAL_DIR)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_DIR)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/$(DESIGN).gds
	cp $(RESULTS)/scan_chains.tsv $(ECO_FINAL_DIR)/scan_chains.tsv
	cp $(RESULTS)/spare_sites.tsv $(ECO_FINAL_DIR)/spare_sites.tsv
	$(if $(filter metal,$(ECO_MODE)),cp $(ECO_LAYOUT)/used_spares.tsv $(ECO_LAYOUT)/changed_nets.tsv $(ECO_FINAL_DIR)/)
	cp $(ECO_RESULTS)/6_final.def $@

# Pictures of the ECO'd layout with its nets alone, whole and framed
$(eval $(call stamp,$(ECO_STAMP)_picture,flow/eco_picture.tcl,$(PICTURE_CMD),$(ECO_STAMPS)))
$(ECO_FINAL_DIR)/$(DESIGN).png: $(ECO_FINAL_DEF) $(ECO_STAMPS)/$(ECO_STAMP)_picture.sha256
	IN_DEF=$< OUT_PNG=$@ OUT_ZOOM_PNG=$(ECO_FINAL_DIR)/$(DESIGN)_zoom.png ECO_NAME=$(ECO) \
	  CHANGED_NETS=$(wildcard $(ECO_FINAL_DIR)/changed_nets.tsv) $(PICTURE_CMD) flow/eco_picture.tcl > $(ECO_FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_FINAL_DIR)/picture.log; exit 1; }

# Equivalence of the ECO'd netlist with the patched RTL
ECO_EQUIV := $(ECO_DIR)/equiv/result.txt
eco-equiv: $(ECO_EQUIV)
$(ECO_EQUIV): $(ECO_FINAL_DEF) $(ECO_SYNTH) $(STAMPS)/equiv.sha256
	$(EQUIV_CMD) $(dir $@) $(ECO_FINAL_DIR)/$(DESIGN).v $(dir $(ECO_SYNTH))hints $(THREADS) $(EQUIV_BUDGET) $(DESIGN) \
	  $(ECO_RTL_FILES)

# Function checks of the ECO's sign-off configuration on the patched copy
ECO_FUNCTION_OUT ?= $(ECO_DIR)/function
eco-function: $(ECO_DESIGN)
	@test -f $(ECO_CONFIG) || { echo "eco-function: FAIL, no configuration $(ECO_CONFIG)"; exit 1; }
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_FUNCTION_OUT) -j $(THREADS) 2>&1 \
	  | tee $(ECO_DIR)/function.log
	@grep -q "^SIGNOFF PARTIAL" $(ECO_DIR)/function.log

# Four-state and four-lane runs of the patched copy
eco-four-state: eco-source
	@mkdir -p $(ECO_DIR)/four_state
	DESIGN_JSON=$(ECO_DESIGN) $(FOUR_STATE_CMD) $(ECO_DIR)/four_state

eco-bench-lanes: eco-source
	@mkdir -p $(ECO_DIR)/bench_lanes
	DESIGN_JSON=$(ECO_DESIGN) $(BENCH_LANES_CMD) $(ECO_DIR)/bench_lanes 4

# The whole sign-off of the ECO's configuration on the built ECO'd layout;
# only a full pass counts
ECO_SIGNOFF_OUT ?= build/signoff_run_$(ECO)
signoff-run-eco: $(ECO_DESIGN)
	@test -f $(ECO_CONFIG) || { echo "signoff-run-eco: FAIL, no configuration $(ECO_CONFIG)"; exit 1; }
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) > build/signoff_$(ECO).log 2>&1; \
	  cat build/signoff_$(ECO).log
	@grep -q "^SIGNOFF PASS" build/signoff_$(ECO).log

endif
