# HAND-OFF VIEWS
# The views are built from final.odb, final.gds and the SPEF of the sign-off
# run in SIGNOFF_OUT, never through the stage rules, so a missing input
# stops the target instead of starting the flow again. The final revision
# takes BUILD_DIR=build/fde_final DESIGN_JSON=eco/final/design.json
# SIGNOFF_OUT=build/signoff/fde_final.
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD := openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func capture shift
HANDOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics
HANDOFF_ENV := $(TOOL_ENV) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)"

HANDOFF_SPEF_IN := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fde_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fde_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/fde_$(mode).sdc)
HANDOFF_LAYOUT := $(HANDOFF_DIR)/fde.lef $(HANDOFF_DIR)/fde.v $(HANDOFF_DIR)/fde_power.v $(HANDOFF_DIR)/fde_pins.rpt
HANDOFF_INPUTS := $(FLOW_COMMON) $(CONSTRAINTS) $(foreach mode,$(HANDOFF_MODES),constraints/fde_$(mode).sdc) \
  $(wildcard flow/fde/handoff*)

.PHONY: handoff
.NOTPARALLEL: handoff

$(BUILD_DIR)/handoff.hash: FORCE
	$(call stage_hash,$(HANDOFF_INPUTS))

# INPUTS
# A sign-off run's parasitics belong to the layout of the same revision.
ifneq ($(filter handoff $(HANDOFF_DIR)/%,$(MAKECMDGOALS)),)
ifneq ($(notdir $(BUILD_DIR)),$(notdir $(SIGNOFF_OUT)))
$(error handoff: BUILD_DIR $(BUILD_DIR) and SIGNOFF_OUT $(SIGNOFF_OUT) name different revisions)
endif
endif

$(BUILD_DIR)/final.odb:
	@echo "handoff: $@ is missing; the finish or ECO stage writes it"; exit 1

$(HANDOFF_SPEF_IN):
	@echo "handoff: $@ is missing; a sign-off run on the finished layout writes it"; exit 1

# VIEWS
$(HANDOFF_DIR)/fde.gds: $(BUILD_DIR)/final.odb
	@test -s $(BUILD_DIR)/final.gds || { echo "handoff: $(BUILD_DIR)/final.gds is missing or empty"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/final.gds $@.tmp
	mv $@.tmp $@

$(HANDOFF_LAYOUT) &: $(BUILD_DIR)/final.odb $(BUILD_DIR)/handoff.hash
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/fde/handoff_layout.tcl 2>&1 | tee $(BUILD_DIR)/logs/handoff_layout.log

# One session a corner, with that corner's Liberty and SPEF alone.
$(HANDOFF_LIBS): $(HANDOFF_DIR)/fde_%.lib: $(BUILD_DIR)/final.odb $(HANDOFF_PARASITICS)/%.spef $(BUILD_DIR)/handoff.hash
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/fde/handoff.tcl 2>&1 | tee $(BUILD_DIR)/logs/handoff_$*.log

$(HANDOFF_SDC): $(HANDOFF_DIR)/fde_%.sdc: $(BUILD_DIR)/final.odb $(HANDOFF_SPEF_IN) $(BUILD_DIR)/handoff.hash
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) HANDOFF_MODE=$* $(HANDOFF_OPENROAD) flow/fde/handoff_sdc.tcl 2>&1 | tee $(BUILD_DIR)/logs/handoff_$*.log

$(HANDOFF_SPEF): $(HANDOFF_DIR)/fde_%.spef: $(HANDOFF_PARASITICS)/%.spef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@.tmp
	mv $@.tmp $@

# READ-BACK
handoff: $(HANDOFF_DIR)/fde.gds $(HANDOFF_LAYOUT) $(HANDOFF_LIBS) $(HANDOFF_SPEF) $(HANDOFF_SDC)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/fde/handoff_check.tcl 2>&1 | tee $(BUILD_DIR)/logs/handoff_check.log
	klayout -zz -r flow/fde/handoff_gds.py -rd design=fde -rd gds_file=$(HANDOFF_DIR)/fde.gds
