# The including Makefile keeps its own default goal.
lane_default_goal := $(.DEFAULT_GOAL)

LANE_DIR = build/lane
LANE_RTL = $(filter %.sv %.v,$(shell cat rtl/lane.f))
LANE_SDC = constraints/smj_lane.sdc
LANE_COMMON = flow/lane_settings.tcl flow/lane_checks.tcl

# Each stage restarts when the content of its inputs changes, not their dates: a stamp holds their sums and is rewritten only when these differ.
lane_inputs_synth = rtl/lane.f $(LANE_RTL) $(LANE_SDC) tools/synth.tcl
lane_inputs_link = $(LANE_DIR)/1_synth.v $(LANE_SDC) flow/lane_link.tcl $(LANE_COMMON)
lane_inputs_floorplan = $(LANE_DIR)/1_synth.odb flow/lane_floorplan.tcl flow/scan_replace.tcl $(LANE_COMMON)
lane_inputs_pdn = $(LANE_DIR)/2_floorplan.odb flow/lane_pdn.tcl $(LANE_COMMON)
lane_inputs_place = $(LANE_DIR)/3_pdn.odb $(LANE_SDC) flow/lane_place.tcl flow/scan_stitch.tcl flow/lane_picture.py \
  tools/tools.mk $(LANE_COMMON)
lane_inputs_equivalence = $(LANE_DIR)/4_place_equivalence.v $(LANE_RTL) $(LANE_EQUIVALENCE_JOB)

$(LANE_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(lane_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(LANE_DIR)/stamps/link.sum: $(LANE_DIR)/1_synth.v
$(LANE_DIR)/stamps/floorplan.sum: $(LANE_DIR)/1_synth.odb
$(LANE_DIR)/stamps/pdn.sum: $(LANE_DIR)/2_floorplan.odb
$(LANE_DIR)/stamps/place.sum: $(LANE_DIR)/3_pdn.odb
$(LANE_DIR)/stamps/equivalence.sum: $(LANE_DIR)/4_place.odb

$(LANE_DIR)/1_synth.v: $(LANE_DIR)/stamps/synth.sum
	$(lane_synthesize)

$(LANE_DIR)/1_synth.odb: $(LANE_DIR)/stamps/link.sum
	$(call lane_layout,lane_link,1_link)

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/stamps/floorplan.sum
	$(call lane_layout,lane_floorplan,2_floorplan)

$(LANE_DIR)/3_pdn.odb: $(LANE_DIR)/stamps/pdn.sum
	$(call lane_layout,lane_pdn,3_pdn)

$(LANE_DIR)/4_place.odb: $(LANE_DIR)/stamps/place.sum
	$(call lane_layout,lane_place,4_place)
	LANE_BUILD_DIR=$(LANE_DIR) klayout -zz -r flow/lane_picture.py > $(LANE_DIR)/logs/4_picture.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/4_picture.log; exit 1; }

$(LANE_DIR)/equivalence/verdict.txt: $(LANE_DIR)/stamps/equivalence.sum
	$(lane_equivalence)

.PHONY: lane-synth lane-floorplan lane-place lane-equivalence lane-floorplan-check FORCE
lane-synth: $(LANE_DIR)/1_synth.odb
lane-floorplan: $(LANE_DIR)/3_pdn.odb
lane-place: $(LANE_DIR)/4_place.odb
lane-equivalence: $(LANE_DIR)/equivalence/verdict.txt

lane-floorplan-check: $(LANE_DIR)/4_place.odb
	$(call lane_layout,check_floorplan,4_check)
	@grep -E '^(pass|FAIL)' $(LANE_DIR)/logs/4_check.log

.DEFAULT_GOAL := $(lane_default_goal)
