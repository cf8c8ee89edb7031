# The including Makefile keeps its own default goal.
lane_default_goal := $(.DEFAULT_GOAL)

LANE_DIR ?= build/lane
LANE_RTL = $(filter %.sv %.v,$(shell cat rtl/lane.f))
LANE_SDC ?= constraints/smj_lane.sdc
LANE_SHIFT_SDC ?= constraints/smj_lane_shift.sdc
LANE_COMMON = flow/lane_settings.tcl flow/lane_checks.tcl
LANE_TIMING = flow/lane_timing.tcl flow/common.tcl

# Each stage restarts when the content of its inputs changes, not their dates: a stamp holds their sums and is rewritten only when these differ.
lane_inputs_synth = rtl/lane.f $(LANE_RTL) $(LANE_SDC) tools/synth.tcl
lane_inputs_link = $(LANE_DIR)/1_synth.v $(LANE_SDC) flow/lane_link.tcl $(LANE_COMMON)
lane_inputs_floorplan = $(LANE_DIR)/1_synth.odb flow/lane_floorplan.tcl flow/scan_replace.tcl $(LANE_COMMON)
lane_inputs_pdn = $(LANE_DIR)/2_floorplan.odb flow/lane_pdn.tcl $(LANE_COMMON)
lane_inputs_place = $(LANE_DIR)/3_pdn.odb $(LANE_SDC) flow/lane_place.tcl flow/scan_stitch.tcl flow/lane_picture.py \
  tools/tools.mk $(LANE_COMMON)
lane_inputs_cts = $(LANE_DIR)/4_place.odb $(LANE_SDC) flow/lane_cts.tcl flow/scan_order.tcl $(LANE_TIMING) tools/tools.mk $(LANE_COMMON)
lane_inputs_route = $(LANE_DIR)/5_cts.odb $(LANE_SDC) $(LANE_SHIFT_SDC) flow/lane_route.tcl $(LANE_TIMING) tools/tools.mk \
  $(LANE_COMMON)
lane_inputs_final = $(LANE_DIR)/6_route.odb $(LANE_SDC) flow/lane_final.tcl $(LANE_TIMING) $(LANE_COMMON)
lane_inputs_gds = $(LANE_DIR)/7_final.def flow/lane_gds.py flow/lane_picture.py
lane_inputs_equivalence = $(LANE_DIR)/4_place_equivalence.v $(LANE_RTL) $(LANE_EQUIVALENCE_JOB)

$(LANE_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(lane_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(LANE_DIR)/stamps/link.sum: $(LANE_DIR)/1_synth.v
$(LANE_DIR)/stamps/floorplan.sum: $(LANE_DIR)/1_synth.odb
$(LANE_DIR)/stamps/pdn.sum: $(LANE_DIR)/2_floorplan.odb
$(LANE_DIR)/stamps/place.sum: $(LANE_DIR)/3_pdn.odb
$(LANE_DIR)/stamps/cts.sum: $(LANE_DIR)/4_place.odb
$(LANE_DIR)/stamps/route.sum: $(LANE_DIR)/5_cts.odb
$(LANE_DIR)/stamps/final.sum: $(LANE_DIR)/6_route.odb
$(LANE_DIR)/stamps/gds.sum: $(LANE_DIR)/7_final.odb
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

$(LANE_DIR)/5_cts.odb: $(LANE_DIR)/stamps/cts.sum
	$(call lane_layout,lane_cts,5_cts)

$(LANE_DIR)/6_route.odb: $(LANE_DIR)/stamps/route.sum
	$(call lane_layout,lane_route,6_route)

$(LANE_DIR)/7_final.odb: $(LANE_DIR)/stamps/final.sum
	$(call lane_layout,lane_final,7_final)

# The GDS merges the kit's cell layouts into the routed DEF, with the SRAM left as a black box.
$(LANE_DIR)/7_final.gds: $(LANE_DIR)/stamps/gds.sum
	LANE_BUILD_DIR=$(LANE_DIR) klayout -zz -r flow/lane_gds.py > $(LANE_DIR)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/7_gds.log; exit 1; }
	LANE_BUILD_DIR=$(LANE_DIR) LANE_PICTURE_STAGE=7_final klayout -zz -r flow/lane_picture.py \
	  > $(LANE_DIR)/logs/7_picture.log 2>&1 || { tail -20 $(LANE_DIR)/logs/7_picture.log; exit 1; }

$(LANE_DIR)/equivalence/verdict.txt: $(LANE_DIR)/stamps/equivalence.sum
	$(lane_equivalence)

# The routed lane's picture for the run records shows the SRAMs, the pin edge and the kept M6 tracks apart.
$(LANE_DIR)/7_final_overview.png: $(LANE_DIR)/7_final.def flow/lane_route_picture.py
	LANE_BUILD_DIR=$(LANE_DIR) LANE_PICTURE_FILE=$@ klayout -zz -r flow/lane_route_picture.py \
	  > $(LANE_DIR)/logs/7_overview.log 2>&1 || { tail -20 $(LANE_DIR)/logs/7_overview.log; exit 1; }

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-equivalence lane-floorplan-check lane-picture FORCE
lane-synth: $(LANE_DIR)/1_synth.odb
lane-floorplan: $(LANE_DIR)/3_pdn.odb
lane-place: $(LANE_DIR)/4_place.odb
lane-cts: $(LANE_DIR)/5_cts.odb
lane-route: $(LANE_DIR)/6_route.odb
lane-final: $(LANE_DIR)/7_final.gds
lane-equivalence: $(LANE_DIR)/equivalence/verdict.txt
lane-picture: $(LANE_DIR)/7_final_overview.png

lane-floorplan-check: $(LANE_DIR)/4_place.odb
	$(call lane_layout,check_floorplan,4_check)
	@grep -E '^(pass|FAIL)' $(LANE_DIR)/logs/4_check.log

.DEFAULT_GOAL := $(lane_default_goal)
