BACK_END_THREADS ?= 8
BACK_END_OPENROAD := openroad -threads $(BACK_END_THREADS) -no_init -exit
SIGNOFF_OUT ?= build/signoff/fde
ECO_CORNERS := ss_100C_1v60 ff_n40C_1v95
eco_spef = $(foreach corner,$(ECO_CORNERS),$(BUILD_DIR)/parasitics/$(1)/$(corner).spef)
ECO_END_ITER ?=
ECO_DRC_PASSES ?= 0
ECO_PASS_END_ITER ?= 15
ECO_ANTENNA_ROUNDS ?= 0

.PHONY: cts route extract eco finish signoff

CTS_INPUTS := $(FLOW_COMMON) $(CONSTRAINTS) flow/fde/clock.tcl flow/fde/scan_chains.tcl scripts/utilization.tcl
ROUTE_INPUTS := $(FLOW_COMMON) $(CONSTRAINTS) flow/fde/route.tcl flow/lib/detail_route.tcl scripts/utilization.tcl
FINISH_INPUTS := $(FLOW_COMMON) $(CONSTRAINTS) flow/fde/finish.tcl flow/fde/stream_gds.py scripts/utilization.tcl
EXTRACT_INPUTS := flow/fde/setup.tcl flow/fde/extract.tcl
ECO_INPUTS := $(FLOW_COMMON) $(CONSTRAINTS) $(foreach mode,func capture shift,constraints/fde_$(mode).sdc) flow/fde/eco.tcl

$(BUILD_DIR)/cts.hash: FORCE
	$(call stage_hash,$(CTS_INPUTS))
$(BUILD_DIR)/route.hash: FORCE
	$(call stage_hash,$(ROUTE_INPUTS))
$(BUILD_DIR)/finish.hash: FORCE
	$(call stage_hash,$(FINISH_INPUTS))
$(BUILD_DIR)/extract.hash: FORCE
	$(call stage_hash,$(EXTRACT_INPUTS))
$(BUILD_DIR)/eco.hash: FORCE
	$(call stage_hash,$(ECO_INPUTS))

# STAGES
cts: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(BUILD_DIR)/cts.hash
	$(TOOL_ENV) $(BACK_END_OPENROAD) flow/fde/clock.tcl 2>&1 | tee $(BUILD_DIR)/logs/cts.log

route: $(BUILD_DIR)/route.odb
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/route.hash
	$(TOOL_ENV) $(BACK_END_OPENROAD) flow/fde/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/route.log

# The routed layout is extracted with sign-off's rules, one corner a session,
# and the ECO stage repairs it on those parasitics, in two rounds: the
# second repairs what the first round's reroute gave back, on its own
# extraction. ECO_END_ITER can cap the ECO's detailed route; make leaves it
# at the router's own end (64 iterations). Layout D4's fourth round, capped
# at 30, was still falling there (29, 9, 7 and 7 violations in its last
# four iterations), as its route stage's full route had needed 42. The
# rip-up passes of ECO_DRC_PASSES, each of ECO_PASS_END_ITER iterations,
# are off: on that round they went from 7 violations to 13 and then 19,
# since each pass's first iteration rerouted the named nets' neighbours too.
# Up to 50 leftover violations go to the next attempt instead. The antenna
# rounds after the detailed route are off (ECO_ANTENNA_ROUNDS): in the same
# session each is a detailed route of the whole block (3 h 50 min for 30
# iterations on D4's fifth round), and the second round repairs the first
# round's antennas in a session of its own instead.
extract: $(call eco_spef,route)
$(BUILD_DIR)/parasitics/route/%.spef: $(BUILD_DIR)/route.odb $(BUILD_DIR)/extract.hash
	$(TOOL_ENV) EXTRACT_STAGE=route EXTRACT_CORNER=$* openroad -threads 1 -no_init -exit flow/fde/extract.tcl 2>&1 | tee $(BUILD_DIR)/logs/extract_$*.log > /dev/null
$(BUILD_DIR)/parasitics/eco/%.spef: $(BUILD_DIR)/eco.odb $(BUILD_DIR)/extract.hash
	$(TOOL_ENV) EXTRACT_STAGE=eco EXTRACT_CORNER=$* openroad -threads 1 -no_init -exit flow/fde/extract.tcl 2>&1 | tee $(BUILD_DIR)/logs/extract_eco_$*.log > /dev/null

# Status 3 from a round means that the router stopped on a pin without an
# access point, or left a few violations, whose nets the next attempt routes
# again (see flow/fde/eco.tcl).
ECO_ATTEMPTS ?= 6
define eco_round
	rm -f $(BUILD_DIR)/reports/$(2)_access_pins.txt $(BUILD_DIR)/reports/$(2)_drc_nets.txt $(BUILD_DIR)/logs/$(2).log
	for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  status=0; \
	  $(TOOL_ENV) ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_END_ITER=$(ECO_END_ITER) ECO_DRC_PASSES=$(ECO_DRC_PASSES) ECO_PASS_END_ITER=$(ECO_PASS_END_ITER) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	    $(BACK_END_OPENROAD) flow/fde/eco.tcl 2>&1 | tee -a $(BUILD_DIR)/logs/$(2).log || status=$$?; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	  echo "$(2): attempt $$attempt stopped on pin access"; \
	done; \
	exit 1
endef

eco: $(BUILD_DIR)/eco2.odb
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(BUILD_DIR)/eco.hash $(call eco_spef,route)
	$(call eco_round,route,eco)
$(BUILD_DIR)/eco2.odb: $(BUILD_DIR)/eco.odb $(call eco_spef,eco)
	$(call eco_round,eco,eco2)

finish: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/eco2.odb $(BUILD_DIR)/finish.hash
	$(TOOL_ENV) FINISH_STAGE=eco2 $(BACK_END_OPENROAD) flow/fde/finish.tcl 2>&1 | tee $(BUILD_DIR)/logs/finish.log

# SIGN-OFF
# Every check runs even when an earlier one fails, and the target fails if
# any of them did. The recipe calls $(MAKE), so make -n runs all of it
# instead of printing it. signoff builds and judges both revisions, the
# final after the base, whose final.odb holds the outline, pins and straps
# that the final keeps, and writes the hand-off views of each.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# main figures.
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG ?= signoff/fde.toml
FINAL_VARS := BUILD_DIR=build/fde_final DESIGN_JSON=eco/final/design.json SIGNOFF_CONFIG=signoff/fde_final.toml \
  SIGNOFF_OUT=build/signoff/fde_final UTILIZATION_TARGET=47 PLACE_FACE_DENSITY=0.7
.PHONY: signoff-revision signoff-final final

signoff:
	status=0; \
	$(MAKE) signoff-revision || status=1; \
	$(MAKE) signoff-final || status=1; \
	exit $$status

signoff-final: build/fde/final.gds
	$(MAKE) final-src
	$(MAKE) signoff-revision $(FINAL_VARS)

final: build/fde/final.gds
	$(MAKE) final-src
	$(MAKE) finish $(FINAL_VARS)

signoff-revision: $(BUILD_DIR)/final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j 6 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check || status=1; \
	$(TOOL_ENV) bash tests/xcheck/run.sh || status=1; \
	$(TOOL_ENV) python3 scripts/reset_domains.py || status=1; \
	$(TOOL_ENV) bash scripts/targets.sh || status=1; \
	bash tests/scan/run.sh $(BUILD_DIR)/final.odb || status=1; \
	UTILIZATION_DB=$(BUILD_DIR)/final.odb $(TOOL_ENV) $(BACK_END_OPENROAD) scripts/utilization.tcl || status=1; \
	exit $$status
