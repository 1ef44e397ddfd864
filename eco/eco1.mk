# ECO 1 of release 1.2: status code 7 for an evict of an empty slot
#
# The frozen design of release 1.1 stays as it is. This file patches a copy
# of its RTL and testbench, synthesizes that copy with the same script, and
# changes the routed database of release 1.1 by script.

ECO := eco1
ECO_DIR := build/$(ECO)
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)_*.patch))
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
