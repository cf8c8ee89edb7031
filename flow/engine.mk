ENGINE_DIR ?= build/engine
ENGINE_RTL = $(shell sed -e 's/[#].*//' rtl/rtl.f)
ENGINE_SDC ?= constraints/smj_engine.sdc
ENGINE_SHIFT_SDC ?= constraints/smj_engine_shift.sdc
ENGINE_COMMON = flow/engine_settings.tcl flow/engine_buses.tcl
ENGINE_TIMING = flow/engine_timing.tcl flow/common.tcl flow/lane_checks.tcl tools/engine_hooks.tcl $(LANE_VIEW_DIR)/smj_lane_FF.lib
ENGINE_THREADS ?= 6
# The top's global route reads the lane's power from the lane's sign-off record.
LANE_RECORD_NAME ?= smj_lane

LANE_VIEW_SOURCE ?= $(LANE_DIR)/7_final.odb
LANE_GDS_SOURCE ?= $(LANE_DIR)/7_final.gds
LANE_VIEW_DIR ?= $(ENGINE_DIR)/lane_views
LANE_VIEWS = $(LANE_VIEW_DIR)/smj_lane.lef $(LANE_VIEW_DIR)/smj_lane_SS.lib $(LANE_VIEW_DIR)/smj_lane_TT.lib \
  $(LANE_VIEW_DIR)/smj_lane_FF.lib

$(ENGINE_DIR)/%: export ENGINE_BUILD = $(ENGINE_DIR)
$(ENGINE_DIR)/%: export ENGINE_THREADS := $(ENGINE_THREADS)
$(ENGINE_DIR)/%: export ENGINE_GRADE := $(GRADE)
$(ENGINE_DIR)/%: export ENGINE_LANE_RECORD = $(ENGINE_DIR)/lane_record.csv
$(ENGINE_DIR)/%: export ENGINE_SDC := $(ENGINE_SDC)
$(ENGINE_DIR)/%: export ENGINE_SHIFT_SDC := $(ENGINE_SHIFT_SDC)
$(ENGINE_DIR)/%: export ENGINE_NETLIST = $(ENGINE_DIR)/1_synth.v
$(ENGINE_DIR)/%: export ENGINE_STAGES = $(ENGINE_DIR)/synth_stages
$(ENGINE_DIR)/%: export ENGINE_REPORTS = $(ENGINE_DIR)/reports
$(ENGINE_DIR)/%: export ENGINE_RTL_FILES = $(ENGINE_RTL)
$(ENGINE_DIR)/%: export LANE_LEF = $(LANE_VIEW_DIR)/smj_lane.lef
$(ENGINE_DIR)/%: export LANE_LIB_SLOW = $(LANE_VIEW_DIR)/smj_lane_SS.lib
$(ENGINE_DIR)/%: export LANE_LIB_FAST = $(LANE_VIEW_DIR)/smj_lane_FF.lib
$(ENGINE_DIR)/%: export LANE_VIEW_CONSTRAINTS = $(LANE_VIEW_DIR)/smj_lane.sdc
$(LANE_VIEW_DIR)/%: export LANE_VIEW_DIR := $(LANE_VIEW_DIR)
$(LANE_VIEW_DIR)/%: export LANE_VIEW_DB = $(LANE_VIEW_SOURCE)
$(LANE_VIEW_DIR)/%: export LANE_VIEW_SDC = $(LANE_VIEW_DIR)/smj_lane.sdc
$(LANE_VIEW_DIR)/%: export LANE_VIEW_THREADS = $(ENGINE_THREADS)
$(LANE_VIEW_DIR)/smj_lane_SS.lib: export LANE_VIEW_CORNER = SS
$(LANE_VIEW_DIR)/smj_lane_TT.lib: export LANE_VIEW_CORNER = TT
$(LANE_VIEW_DIR)/smj_lane_FF.lib: export LANE_VIEW_CORNER = FF

# Each stage restarts when the content of its inputs changes, not their dates.
engine_inputs_views = $(LANE_VIEW_SOURCE) $(LANE_GDS_SOURCE) $(LANE_SDC) flow/lane_views.tcl \
  flow/lane_settings.tcl
engine_inputs_synth = rtl/rtl.f $(ENGINE_RTL) $(ENGINE_SDC) tools/synth_engine.tcl $(LANE_VIEWS)
engine_inputs_floorplan = $(ENGINE_DIR)/1_synth.v $(LANE_VIEWS) flow/engine_floorplan.tcl flow/scan_replace.tcl \
  $(ENGINE_COMMON)
engine_inputs_pdn = $(ENGINE_DIR)/2_floorplan.odb flow/engine_pdn.tcl $(ENGINE_COMMON)
engine_inputs_place = $(ENGINE_DIR)/3_pdn.odb $(ENGINE_SDC) flow/engine_place.tcl flow/scan_stitch.tcl \
  flow/lane_checks.tcl tools/engine_hooks.tcl $(ENGINE_COMMON)
engine_inputs_cts = $(ENGINE_DIR)/4_place.odb $(ENGINE_SDC) flow/engine_cts.tcl flow/scan_order.tcl $(ENGINE_TIMING) \
  $(ENGINE_COMMON)
engine_inputs_route = $(ENGINE_DIR)/5_cts.odb $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) flow/engine_route.tcl $(ENGINE_TIMING) \
  $(ENGINE_COMMON) $(ENGINE_DIR)/lane_record.csv flow/bus_routes.py
engine_inputs_detail = $(ENGINE_DIR)/6_global.odb $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) flow/engine_detail.tcl $(ENGINE_TIMING) \
  $(ENGINE_COMMON)
engine_inputs_final = $(ENGINE_DIR)/6_route.odb $(ENGINE_DIR)/6_route.def $(ENGINE_SDC) flow/engine_final.tcl \
  flow/engine_extract.tcl $(ENGINE_TIMING) $(ENGINE_COMMON)
engine_inputs_gds = $(ENGINE_DIR)/7_final.def $(LANE_VIEW_DIR)/smj_lane.gds $(LANE_VIEW_DIR)/smj_lane.lef flow/engine_gds.py \
  flow/engine_picture.tcl

$(ENGINE_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(engine_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ENGINE_DIR)/stamps/views.sum: $(LANE_VIEW_SOURCE) $(LANE_GDS_SOURCE)
$(ENGINE_DIR)/stamps/synth.sum: $(LANE_VIEWS)
$(ENGINE_DIR)/stamps/floorplan.sum: $(ENGINE_DIR)/1_synth.v
$(ENGINE_DIR)/stamps/pdn.sum: $(ENGINE_DIR)/2_floorplan.odb
$(ENGINE_DIR)/stamps/place.sum: $(ENGINE_DIR)/3_pdn.odb
$(ENGINE_DIR)/stamps/cts.sum: $(ENGINE_DIR)/4_place.odb
$(ENGINE_DIR)/stamps/route.sum: $(ENGINE_DIR)/5_cts.odb $(ENGINE_DIR)/lane_record.csv
$(ENGINE_DIR)/stamps/detail.sum: $(ENGINE_DIR)/6_global.odb
$(ENGINE_DIR)/stamps/final.sum: $(ENGINE_DIR)/6_route.odb
$(ENGINE_DIR)/stamps/gds.sum: $(ENGINE_DIR)/7_final.odb $(LANE_VIEW_DIR)/smj_lane.gds

# lane views, one corner a session
$(LANE_VIEW_DIR)/smj_lane.sdc: $(ENGINE_DIR)/stamps/views.sum
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $(LANE_SDC) > $@

$(LANE_VIEW_DIR)/smj_lane_%.lib: $(LANE_VIEW_DIR)/smj_lane.sdc
	$(call engine_layout,lane_views,0_views_$*)

$(LANE_VIEW_DIR)/smj_lane.lef: $(LANE_VIEW_DIR)/smj_lane_SS.lib
	@test -f $@

# The top's GDS takes the lane's layout from this copy, so that it matches the abstract and timing views.
$(LANE_VIEW_DIR)/smj_lane.gds: $(ENGINE_DIR)/stamps/views.sum
	@mkdir -p $(@D)
	cp $(LANE_GDS_SOURCE) $@

# The lane's rows of the sign-off record, rewritten only when they change, so that a record of another level leaves the
# top's global route alone.
$(ENGINE_DIR)/lane_record.csv: FORCE
	@mkdir -p $(@D)
	@grep '^$(LANE_RECORD_NAME),' runs/signoff.csv > $@.new || { echo "runs/signoff.csv has no rows of $(LANE_RECORD_NAME)"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ENGINE_DIR)/1_synth.v: $(ENGINE_DIR)/stamps/synth.sum
	$(engine_synthesize)

$(ENGINE_DIR)/2_floorplan.odb: $(ENGINE_DIR)/stamps/floorplan.sum
	$(call engine_layout,engine_floorplan,2_floorplan)

$(ENGINE_DIR)/3_pdn.odb: $(ENGINE_DIR)/stamps/pdn.sum
	$(call engine_layout,engine_pdn,3_pdn)

$(ENGINE_DIR)/4_place.odb: $(ENGINE_DIR)/stamps/place.sum
	$(call engine_layout,engine_place,4_place)
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/engine_picture.tcl \
	  > $(ENGINE_DIR)/logs/4_picture.log 2>&1 || { tail -20 $(ENGINE_DIR)/logs/4_picture.log; exit 1; }

$(ENGINE_DIR)/5_cts.odb: $(ENGINE_DIR)/stamps/cts.sum
	$(call engine_layout,engine_cts,5_cts)

$(ENGINE_DIR)/6_global.odb: $(ENGINE_DIR)/stamps/route.sum
	$(call engine_layout,engine_route,6_global)

$(ENGINE_DIR)/6_route.odb: $(ENGINE_DIR)/stamps/detail.sum
	$(call engine_layout,engine_detail,6_route)

# The router's own extraction read the result wires over the lanes at 1.8 times the capacitance that OpenROAD's gives
# from the same rules and layout (run extract-probe-1), and other nets 8% higher. The top's parasitics come from
# OpenROAD, on the routed DEF, which the final stage writes again unchanged.
define engine_extract
	ENGINE_EXTRACT_DEF=$(1) ENGINE_EXTRACT_SPEF=$(2) openroad -threads $(ENGINE_THREADS) -no_init -no_splash -exit \
	  flow/engine_extract.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

$(ENGINE_DIR)/7_final.odb: $(ENGINE_DIR)/stamps/final.sum
	@mkdir -p $(ENGINE_DIR)/logs
	$(call engine_extract,$(ENGINE_DIR)/6_route.def,$(ENGINE_DIR)/7_final,$(ENGINE_DIR)/logs/7_extract.log)
	$(call engine_layout,engine_final,7_final)

# The GDS merges the kit's cells and the lane's GDS into the final DEF. The SRAMs stay black boxes inside the lanes.
$(ENGINE_DIR)/7_final.gds: $(ENGINE_DIR)/stamps/gds.sum
	LANE_GDS=$(LANE_VIEW_DIR)/smj_lane.gds klayout -zz -r flow/engine_gds.py > $(ENGINE_DIR)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/logs/7_gds.log; exit 1; }
	ENGINE_PICTURE_STAGE=7_final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/engine_picture.tcl \
	  > $(ENGINE_DIR)/logs/7_picture.log 2>&1 || { tail -20 $(ENGINE_DIR)/logs/7_picture.log; exit 1; }

.PHONY: lane-views engine-synth engine-floorplan engine-place engine-cts engine-route engine-detail engine-final FORCE
lane-views: $(LANE_VIEWS)
engine-synth: $(ENGINE_DIR)/1_synth.v
engine-floorplan: $(ENGINE_DIR)/3_pdn.odb
engine-place: $(ENGINE_DIR)/4_place.odb
engine-cts: $(ENGINE_DIR)/5_cts.odb
engine-route: $(ENGINE_DIR)/6_global.odb
engine-detail: $(ENGINE_DIR)/6_route.odb
engine-final: $(ENGINE_DIR)/7_final.gds
