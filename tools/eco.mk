# The including Makefile keeps its own default goal.
eco_default_goal := $(.DEFAULT_GOAL)

# B0 starts from each level's routed A0 layout and writes A0's file names into folders of its own.
LANE_B0_START ?= $(LANE_DIR)
LANE_B0_DIR ?= build/lane_b0
ENGINE_B0_START ?= $(ENGINE_DIR)
ENGINE_B0_DIR ?= build/engine_b0
LANE_B0_VIEW_DIR = $(ENGINE_B0_DIR)/lane_views
# The top's ECO reads the lane's views from here.
ENGINE_B0_LANE_VIEW_DIR ?= $(LANE_B0_VIEW_DIR)
LANE_B0_SDC = constraints/smj_lane_b0.sdc
LANE_B0_SHIFT_SDC = constraints/smj_lane_shift_b0.sdc
ENGINE_B0_SDC ?= constraints/smj_engine_b0.sdc
ENGINE_B0_SHIFT_SDC ?= constraints/smj_engine_shift_b0.sdc
LANE_B0_VIEWS = $(LANE_B0_VIEW_DIR)/smj_lane.lef $(LANE_B0_VIEW_DIR)/smj_lane_SS.lib \
  $(LANE_B0_VIEW_DIR)/smj_lane_TT.lib $(LANE_B0_VIEW_DIR)/smj_lane_FF.lib $(LANE_B0_VIEW_DIR)/smj_lane.gds
ENGINE_B0_LANE_VIEWS = $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane.lef $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane_SS.lib \
  $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane_TT.lib $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane_FF.lib \
  $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane.gds

# Each step restarts when the content of its inputs changes, not their dates.
lane_b0_inputs_eco = $(LANE_B0_START)/7_final.odb $(LANE_B0_START)/7_final_SS.spef $(LANE_B0_START)/7_final_FF.spef \
  $(LANE_B0_SDC) $(LANE_B0_SHIFT_SDC) $(LANE_SDC) $(LANE_SHIFT_SDC) eco/lane_b0.tcl eco/common.tcl $(LANE_COMMON) \
  tools/tools.mk tools/eco.mk
lane_b0_inputs_gds = $(LANE_B0_DIR)/7_final.def flow/lane_gds.py
lane_b0_inputs_equivalence = $(LANE_B0_START)/7_final.v $(LANE_B0_DIR)/7_final.v tools/eqcheck_lane_b0.yaml
engine_b0_inputs_views = $(LANE_B0_DIR)/7_final.odb $(LANE_B0_DIR)/7_final.gds $(LANE_SDC) $(LANE_B0_SDC) \
  flow/lane_views.tcl flow/lane_settings.tcl
engine_b0_inputs_eco = $(ENGINE_B0_START)/7_final.odb $(ENGINE_B0_START)/7_final_SS.spef \
  $(ENGINE_B0_START)/7_final_FF.spef $(ENGINE_B0_SDC) $(ENGINE_B0_SHIFT_SDC) $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) \
  $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane.lef $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane_SS.lib \
  $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane_FF.lib eco/engine_b0.tcl eco/common.tcl $(ENGINE_COMMON) flow/lane_checks.tcl \
  flow/engine_extract.tcl tools/tools.mk tools/eco.mk
engine_b0_inputs_gds = $(ENGINE_B0_DIR)/7_final.def $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane.gds \
  $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane.lef flow/engine_gds.py
engine_b0_inputs_equivalence = $(ENGINE_B0_START)/7_final.v $(ENGINE_B0_DIR)/7_final.v \
  $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane_SS.lib tools/eqcheck_engine_b0.yaml

$(LANE_B0_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(lane_b0_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ENGINE_B0_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(engine_b0_inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(LANE_B0_DIR)/stamps/eco.sum: $(LANE_B0_START)/7_final.odb
$(LANE_B0_DIR)/stamps/gds.sum: $(LANE_B0_DIR)/7_final.odb
$(LANE_B0_DIR)/stamps/equivalence.sum: $(LANE_B0_START)/7_final.odb $(LANE_B0_DIR)/7_final.odb
$(ENGINE_B0_DIR)/stamps/views.sum: $(LANE_B0_DIR)/7_final.odb $(LANE_B0_DIR)/7_final.gds
$(ENGINE_B0_DIR)/stamps/eco.sum: $(ENGINE_B0_START)/7_final.odb $(ENGINE_B0_LANE_VIEWS)
$(ENGINE_B0_DIR)/stamps/gds.sum: $(ENGINE_B0_DIR)/7_final.odb $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane.gds
$(ENGINE_B0_DIR)/stamps/equivalence.sum: $(ENGINE_B0_START)/7_final.odb $(ENGINE_B0_DIR)/7_final.odb \
  $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane_SS.lib

# $(1) is the script under eco/, $(2) the level's B0 folder, $(3) the settings and $(4) the threads.
# A layout that misses a B0 target, or whose ECO stops, is removed so that make runs the ECO again. Its reports stay.
define eco_layout
	@mkdir -p $(2)/logs
	$(3) laypnr -threads $(4) -no_init -exit eco/$(1).tcl > $(2)/logs/7_eco.log 2>&1 \
	  || { rm -f $@; tail -30 $(2)/logs/7_eco.log; exit 1; }
	@grep -E '^(A0|Round [0-9]|B0):' $(2)/logs/7_eco.log
endef

# lane
lane_b0_settings = LANE_B0_START=$(LANE_B0_START) LANE_B0_DIR=$(LANE_B0_DIR) LANE_B0_SDC=$(LANE_B0_SDC) \
  LANE_B0_SHIFT_SDC=$(LANE_B0_SHIFT_SDC) LANE_THREADS=$(LANE_THREADS) LANE_HOLD_OPTIONS="$(LANE_HOLD_OPTIONS)"

$(LANE_B0_DIR)/7_final.odb: $(LANE_B0_DIR)/stamps/eco.sum
	$(call eco_layout,lane_b0,$(LANE_B0_DIR),$(lane_b0_settings),$(LANE_THREADS))

$(LANE_B0_DIR)/7_final.gds: $(LANE_B0_DIR)/stamps/gds.sum
	LANE_BUILD_DIR=$(LANE_B0_DIR) klayout -zz -r flow/lane_gds.py > $(LANE_B0_DIR)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(LANE_B0_DIR)/logs/7_gds.log; exit 1; }

# lane views, one corner a session
# The views read B0's constraints without their set_driving_cell lines, beside a copy of A0's without them, which
# B0's constraints take in as they take in A0's.
$(LANE_B0_VIEW_DIR)/smj_lane_b0.sdc: $(ENGINE_B0_DIR)/stamps/views.sum
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $(LANE_SDC) > $(@D)/$(notdir $(LANE_SDC))
	grep -v -E '^\s*set_driving_cell' $(LANE_B0_SDC) > $@

$(LANE_B0_VIEW_DIR)/smj_lane_%.lib: $(LANE_B0_VIEW_DIR)/smj_lane_b0.sdc
	@mkdir -p $(ENGINE_B0_DIR)/logs
	LANE_VIEW_DIR=$(LANE_B0_VIEW_DIR) LANE_VIEW_DB=$(LANE_B0_DIR)/7_final.odb LANE_VIEW_SDC=$< \
	  LANE_VIEW_THREADS=$(ENGINE_THREADS) LANE_VIEW_CORNER=$* laypnr -threads $(ENGINE_THREADS) -no_init -exit \
	  flow/lane_views.tcl > $(ENGINE_B0_DIR)/logs/0_views_$*.log 2>&1 \
	  || { tail -30 $(ENGINE_B0_DIR)/logs/0_views_$*.log; exit 1; }

$(LANE_B0_VIEW_DIR)/smj_lane.lef: $(LANE_B0_VIEW_DIR)/smj_lane_SS.lib
	@test -f $@

$(LANE_B0_VIEW_DIR)/smj_lane.gds: $(ENGINE_B0_DIR)/stamps/views.sum
	@mkdir -p $(@D)
	cp $(LANE_B0_DIR)/7_final.gds $@

# engine top
engine_b0_settings = ENGINE_BUILD=$(ENGINE_B0_DIR) ENGINE_B0_START=$(ENGINE_B0_START) ENGINE_B0_SDC=$(ENGINE_B0_SDC) \
  ENGINE_B0_SHIFT_SDC=$(ENGINE_B0_SHIFT_SDC) ENGINE_THREADS=$(ENGINE_THREADS) \
  ENGINE_HOLD_OPTIONS="$(ENGINE_HOLD_OPTIONS)" \
  LANE_LEF=$(ENGINE_B0_LANE_VIEW_DIR)/smj_lane.lef LANE_LIB_SLOW=$(ENGINE_B0_LANE_VIEW_DIR)/smj_lane_SS.lib \
  LANE_LIB_FAST=$(ENGINE_B0_LANE_VIEW_DIR)/smj_lane_FF.lib

$(ENGINE_B0_DIR)/7_final.odb: $(ENGINE_B0_DIR)/stamps/eco.sum
	$(call eco_layout,engine_b0,$(ENGINE_B0_DIR),$(engine_b0_settings),$(ENGINE_THREADS))

$(ENGINE_B0_DIR)/7_final.gds: $(ENGINE_B0_DIR)/stamps/gds.sum
	ENGINE_BUILD=$(ENGINE_B0_DIR) LANE_LEF=$(ENGINE_B0_LANE_VIEW_DIR)/smj_lane.lef \
	  LANE_GDS=$(ENGINE_B0_LANE_VIEW_DIR)/smj_lane.gds \
	  klayout -zz -r flow/engine_gds.py > $(ENGINE_B0_DIR)/logs/7_gds.log 2>&1 \
	  || { tail -20 $(ENGINE_B0_DIR)/logs/7_gds.log; exit 1; }

# equivalence of each B0 netlist to its A0 netlist
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs
# one below. $(1) is the level's B0 folder, $(2) its A0 folder, $(3) the libraries, $(4) the level and $(5) the threads.
define b0_equivalence
	rm -rf $(1)/equivalence
	mkdir -p $(1)/equivalence/inputs
	cp $(2)/7_final.v $(1)/equivalence/inputs/a0.v
	cp $(1)/7_final.v $(1)/equivalence/inputs/b0.v
	sed -e 's#@LIBRARIES@#$(foreach lib,$(3),'\''$(lib)'\'',)#' -e 's#,\]#]#' -e 's#@THREADS@#$(5)#' \
	  tools/eqcheck_$(4)_b0.yaml > $(1)/equivalence/job.yaml
	cd $(abspath $(realpath $(1)))/equivalence && eqcheck --config job.yaml > run.txt 2>&1 \
	  || { tail -20 run.txt; exit 1; }
	grep -i verdict $(1)/equivalence/run.txt | tee $(1)/equivalence/verdict.txt
endef

# The top's netlists hold the lanes as boxes, which the B0 lane's view describes. The checker runs in its own folder
# and refuses links, so the view is named by its real path.
LANE_B0_EQUIVALENCE_LIBRARIES = $(LANE_EQUIVALENCE_LIBRARIES) $(LANE_LIBRARY_DIR)/fakeram_256x64.lib
ENGINE_B0_EQUIVALENCE_LIBRARIES = $(sort $(wildcard $(LANE_LIBRARY_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(realpath $(ENGINE_B0_LANE_VIEW_DIR)/smj_lane_SS.lib)

$(LANE_B0_DIR)/equivalence/verdict.txt: $(LANE_B0_DIR)/stamps/equivalence.sum
	$(call b0_equivalence,$(LANE_B0_DIR),$(LANE_B0_START),$(LANE_B0_EQUIVALENCE_LIBRARIES),lane,$(LANE_THREADS))

$(ENGINE_B0_DIR)/equivalence/verdict.txt: $(ENGINE_B0_DIR)/stamps/equivalence.sum
	$(call b0_equivalence,$(ENGINE_B0_DIR),$(ENGINE_B0_START),$(ENGINE_B0_EQUIVALENCE_LIBRARIES),engine,$(ENGINE_THREADS))

.PHONY: lane-b0 lane-b0-views engine-b0 lane-b0-equivalence engine-b0-equivalence FORCE
lane-b0: $(LANE_B0_DIR)/7_final.gds
lane-b0-views: $(LANE_B0_VIEWS)
engine-b0: $(ENGINE_B0_DIR)/7_final.gds
lane-b0-equivalence: $(LANE_B0_DIR)/equivalence/verdict.txt
engine-b0-equivalence: $(ENGINE_B0_DIR)/equivalence/verdict.txt

.DEFAULT_GOAL := $(eco_default_goal)
