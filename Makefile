SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
BUILD_DIR ?= build/fde
THREADS ?= 8
OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS := TMPDIR=/tmp yosys -c
TOOL_ENV := BUILD_DIR=$(BUILD_DIR) DESIGN_JSON=$(DESIGN_JSON)
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

RTL = $(shell tclsh flow/lib/design_files.tcl $(DESIGN_JSON))
FLOW_COMMON := flow/fde/setup.tcl flow/lib/flow.tcl flow/lib/layer_rc.tcl
CONSTRAINTS := constraints/fde_clocks.sdc constraints/fde_ports.sdc

.PHONY: all views synth floorplan pdn place congestion check early ci clean FORCE
all: place

# CONTENT HASHES
# The checkout is laid anew each session while build/ survives, so a stage
# reruns when the content of its committed inputs changes, not their dates.
# Each hash file is rewritten only when its hash changes.
define stage_hash
@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
@sum=$$(sha256sum $(1) | sha256sum | cut -d' ' -f1); \
if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo $$sum > $@; echo "$(notdir $@): inputs changed"; fi
endef

VIEWS_INPUTS := flow/lib/sram_views.tcl $(foreach m,$(SRAMS),$(KIT_SRAM)/lef/$(m).lef $(KIT_SRAM)/verilog/$(m).v)
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL) $(FLOW_COMMON) $(CONSTRAINTS) flow/fde/synth.tcl flow/fde/abc.script flow/fde/scan_replace.tcl
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/fde/floorplan.tcl
PDN_INPUTS := $(FLOW_COMMON) flow/fde/pdn.tcl
PLACE_INPUTS := $(FLOW_COMMON) $(CONSTRAINTS) flow/fde/place.tcl flow/fde/scan_chains.tcl

$(BUILD_DIR)/views.hash: FORCE
	$(call stage_hash,$(VIEWS_INPUTS))
$(BUILD_DIR)/synth.hash: FORCE
	$(call stage_hash,$(SYNTH_INPUTS))
$(BUILD_DIR)/floorplan.hash: FORCE
	$(call stage_hash,$(FLOORPLAN_INPUTS))
$(BUILD_DIR)/pdn.hash: FORCE
	$(call stage_hash,$(PDN_INPUTS))
$(BUILD_DIR)/place.hash: FORCE
	$(call stage_hash,$(PLACE_INPUTS))

# STAGES
views: $(BUILD_DIR)/views/done
$(BUILD_DIR)/views/done: $(BUILD_DIR)/views.hash
	tclsh flow/lib/sram_views.tcl $(BUILD_DIR)/views $(SRAMS)
	touch $@

synth: $(BUILD_DIR)/synth.odb
$(BUILD_DIR)/synth.odb: $(BUILD_DIR)/synth.hash $(BUILD_DIR)/views/done
	$(TOOL_ENV) $(YOSYS) flow/fde/synth.tcl 2>&1 | tee $(BUILD_DIR)/logs/synth.log > /dev/null
	$(TOOL_ENV) $(OPENROAD) flow/fde/scan_replace.tcl 2>&1 | tee $(BUILD_DIR)/logs/scan_replace.log
	cat $(BUILD_DIR)/reports/synth_scan.rpt

floorplan: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.odb $(BUILD_DIR)/floorplan.hash
	$(TOOL_ENV) $(OPENROAD) flow/fde/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/floorplan.log

pdn: $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/pdn.hash
	$(TOOL_ENV) $(OPENROAD) flow/fde/pdn.tcl 2>&1 | tee $(BUILD_DIR)/logs/pdn.log

place: $(BUILD_DIR)/place.odb
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb $(BUILD_DIR)/place.hash
	$(TOOL_ENV) $(OPENROAD) flow/fde/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/place.log

# TRIALS AND CHECKS
# Global route on the placed design, for the congestion of the floorplan.
congestion: $(BUILD_DIR)/place.odb
	$(TOOL_ENV) $(OPENROAD) flow/fde/congestion.tcl 2>&1 | tee $(BUILD_DIR)/logs/congestion.log

# Floorplan picture of a stage (macros, blockages, pins and cell density in
# 20 um bins), for run records: make image-place
image-%:
	$(TOOL_ENV) STAGE=$* $(OPENROAD) flow/lib/layout_boxes.tcl > $(BUILD_DIR)/logs/image-$*.log 2>&1
	python3 flow/lib/layout_image.py $(BUILD_DIR)/$*.boxes $(BUILD_DIR)/$*.png $(wildcard $(BUILD_DIR)/reports/$*_markers.rpt)

# Picture of the streamed layout: make image-gds
image-gds: $(BUILD_DIR)/final.gds
	$(PYTHON_EXE) flow/lib/gds_image.py $(BUILD_DIR)/final.gds $(BUILD_DIR)/final_gds.png

# Both checks run even when the first fails.
PLACE_DB ?= $(BUILD_DIR)/place.odb
.PHONY: check-database
check: $(BUILD_DIR)/place.odb
	$(MAKE) check-database

check-database:
	status=0; \
	$(TOOL_ENV) PLACE_DB=$(PLACE_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan.log || status=1; \
	$(TOOL_ENV) DENSITY_DB=$(PLACE_DB) $(OPENROAD) scripts/density.tcl 2>&1 | tee $(BUILD_DIR)/logs/density.log || status=1; \
	exit $$status

early: $(BUILD_DIR)/place.odb
	signoff run signoff/fde.toml --early $(BUILD_DIR)/place.odb

# CI
# Each revision's RTL checks and the flow through global placement run side
# by side, on 2, 2 and 2 cores, so that CI leaves room for layout runs. The
# place stage ran no faster on 4 threads than on 2, and both revisions'
# checks on 2 jobs each end well before it. The final's checks read its
# patched copy of the sources. A failure anywhere fails ci once the other
# targets have finished.
CI_SIGNOFF_JOBS ?= 2
CI_THREADS ?= 2
CI_SIGNOFF_OUT ?= build/signoff/ci
CI_FINAL_SIGNOFF_OUT ?= build/signoff/ci_final
CI_EARLY_JOBS ?= 4
CI_EARLY_OUT ?= build/signoff/fde.early
CI_PLACE := $(BUILD_DIR)/place_global.odb
.PHONY: place-global ci-rtl ci-rtl-final ci-revision ci-flow ci-early ci-check ci-scan

ci:
	$(MAKE) --jobs=3 --output-sync=target ci-rtl ci-rtl-final ci-flow

ci-rtl: ci-revision

ci-rtl-final:
	$(MAKE) final-src
	$(MAKE) ci-revision $(FINAL_VARS) CI_SIGNOFF_OUT=$(CI_FINAL_SIGNOFF_OUT)

# The four-state and reset-domain checks run even when the sign-off groups
# fail.
ci-revision:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(CI_SIGNOFF_OUT) || status=1; \
	$(TOOL_ENV) tests/xcheck/run.sh || status=1; \
	$(TOOL_ENV) python3 scripts/reset_domains.py || status=1; \
	exit $$status

# The place stage stops after global placement and the scan chains, with
# its checks for supplies, macros and constraints, and writes
# place_global.odb. The early run, the floorplan and density checks and the
# scan flush then read it side by side on 4, 2 and 2 cores, which the RTL
# checks have left free by then.
place-global: $(CI_PLACE)
$(CI_PLACE): $(BUILD_DIR)/pdn.odb $(BUILD_DIR)/place.hash
	$(TOOL_ENV) PLACE_STOP=global $(OPENROAD) flow/fde/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/place_global.log

ci-flow:
	$(MAKE) place-global THREADS=$(CI_THREADS)
	$(MAKE) --jobs=3 ci-early ci-check ci-scan THREADS=2

# The early target's own run takes every core, so CI pins it here.
ci-early: $(CI_PLACE)
	signoff run signoff/fde.toml --early $(CI_PLACE) -j $(CI_EARLY_JOBS) --out $(CI_EARLY_OUT)

ci-check: $(CI_PLACE)
	$(MAKE) check-database PLACE_DB=$(CI_PLACE)

ci-scan: $(CI_PLACE)
	tests/scan/run.sh $(CI_PLACE)

clean:
	rm -rf $(BUILD_DIR)
include flow/fde/back_end.mk
include flow/fde/handoff.mk
include eco/final/final.mk
