HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
HANDOFF_STA = sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

# A0 is the signed-off layout of each level and B0 its ECO.
HANDOFF_A0_LANE ?= $(LANE_DIR)
HANDOFF_A0_ENGINE ?= $(ENGINE_DIR)
HANDOFF_A0_LANE_VIEWS ?= $(LANE_VIEW_DIR)
HANDOFF_A0_CONSTRAINTS ?= constraints
HANDOFF_B0_LANE ?= build/lane_b0
HANDOFF_B0_ENGINE ?= build/engine_b0
HANDOFF_B0_LANE_VIEWS ?= build/engine_b0/lane_views
HANDOFF_B0_CONSTRAINTS ?= constraints

# The timing summary names the runs that made each revision's layouts.
HANDOFF_A0_RUN ?= the layouts in $(HANDOFF_A0_LANE) and $(HANDOFF_A0_ENGINE)
HANDOFF_B0_RUN ?= the layouts in $(HANDOFF_B0_LANE) and $(HANDOFF_B0_ENGINE)

handoff_revisions = a0 b0
handoff_levels = smj_lane smj_engine
handoff_modes = func shift
handoff_corners = SS TT FF

handoff_layout_a0_smj_lane = $(HANDOFF_A0_LANE)
handoff_layout_a0_smj_engine = $(HANDOFF_A0_ENGINE)
handoff_layout_b0_smj_lane = $(HANDOFF_B0_LANE)
handoff_layout_b0_smj_engine = $(HANDOFF_B0_ENGINE)
handoff_lane_views_a0 = $(HANDOFF_A0_LANE_VIEWS)
handoff_lane_views_b0 = $(HANDOFF_B0_LANE_VIEWS)
handoff_constraints_a0 = $(HANDOFF_A0_CONSTRAINTS)
handoff_constraints_b0 = $(HANDOFF_B0_CONSTRAINTS)
handoff_run_a0 = $(HANDOFF_A0_RUN)
handoff_run_b0 = $(HANDOFF_B0_RUN)

# $(1) is the revision, $(2) the level and $(3) the mode.
handoff_sdc = $(handoff_constraints_$(1))/$(2)$(if $(filter shift,$(3)),_shift)$(if $(filter b0,$(1)),_b0).sdc

# The kit has one set of extraction rules and the flow writes SPEFs for SS and FF alone, so TT reads the SS one.
handoff_spef_corner = $(subst TT,SS,$(1))

handoff_view_names = .gds .lef _SS.lib _TT.lib _FF.lib .v _SS.spef _FF.spef _func.sdc _shift.sdc
handoff_views = $(foreach revision,$(handoff_revisions),$(foreach level,$(handoff_levels),\
  $(addprefix $(HANDOFF_DIR)/$(revision)/$(level)/$(level),$(handoff_view_names))))
handoff_sessions = $(foreach revision,$(handoff_revisions),$(foreach level,$(handoff_levels),\
  $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
  $(HANDOFF_WORK)/$(revision)/timing/$(level)_$(mode)_$(corner).csv))))

# copies of the final layouts
# The final stage writes the netlist and the SPEFs beside the database, and the GDS after them, so the GDS stands
# for all of them. $(1) is the revision and $(2) the level.
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(handoff_layout_$(1)_$(2))/7_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(handoff_layout_$(1)_$(2))/7_final.gds
	@mkdir -p $$(@D)
	cp $(handoff_layout_$(1)_$(2))/7_final.v $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.spef: $(handoff_layout_$(1)_$(2))/7_final.gds
	@mkdir -p $$(@D)
	cp $(handoff_layout_$(1)_$(2))/7_final_$$*.spef $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_func.sdc: $(call handoff_sdc,a0,$(2),func) $(call handoff_sdc,$(1),$(2),func)
	@mkdir -p $$(@D)
	$(if $(filter b0,$(1)),$(handoff_b0_sdc),cp $$< $$@)

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_shift.sdc: $(call handoff_sdc,a0,$(2),shift) $(call handoff_sdc,$(1),$(2),shift)
	@mkdir -p $$(@D)
	$(if $(filter b0,$(1)),$(handoff_b0_sdc),cp $$< $$@)
endef

# A B0 file sources its A0 file beside it, so the hand-off copy holds the A0 file followed by the B0 lines.
handoff_b0_sdc = { cat $$<; grep -v -E '^source .*smj_[a-z_]*\.sdc' $$(word 2,$$^); } > $$@

# The lane's abstract and timing models are the views that its revision of the top was built with.
define handoff_lane_views
$(HANDOFF_DIR)/$(1)/smj_lane/smj_lane.lef: $(handoff_lane_views_$(1))/smj_lane.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/smj_lane/smj_lane_%.lib: $(handoff_lane_views_$(1))/smj_lane_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# The top's timing models and abstract are written from its routed DEF and SPEF with the lane's views, one corner a
# session. The abstract comes from the SS session.
define handoff_engine_views
$(HANDOFF_WORK)/$(1)/smj_engine_views.sdc: $(HANDOFF_DIR)/$(1)/smj_engine/smj_engine_func.sdc
	@mkdir -p $$(@D)
	grep -v -E '^\s*set_driving_cell' $$< > $$@

$(HANDOFF_DIR)/$(1)/smj_engine/smj_engine_%.lib: $(handoff_layout_$(1)_smj_engine)/7_final.gds \
  $(HANDOFF_DIR)/$(1)/smj_engine/smj_engine_SS.spef $(HANDOFF_DIR)/$(1)/smj_engine/smj_engine_FF.spef \
  $(HANDOFF_DIR)/$(1)/smj_lane/smj_lane.lef $(HANDOFF_DIR)/$(1)/smj_lane/smj_lane_%.lib \
  $(HANDOFF_WORK)/$(1)/smj_engine_views.sdc flow/handoff_views.tcl checks/common.tcl
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	@rm -f $$@
	@HANDOFF_CORNER=$$* HANDOFF_VIEW_DIR=$$(@D) HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/$(1)/smj_engine_views.sdc \
	  CHECK_TOP=smj_engine CHECK_LAYOUT=$(handoff_layout_$(1)_smj_engine)/7_final.def \
	  CHECK_LEFS=$(HANDOFF_DIR)/$(1)/smj_lane/smj_lane.lef CHECK_LIBERTY=$(HANDOFF_DIR)/$(1)/smj_lane/smj_lane_CORNER.lib \
	  CHECK_PARASITICS="$$* smj_engine $(HANDOFF_DIR)/$(1)/smj_engine/smj_engine_$$(call handoff_spef_corner,$$*).spef" \
	  $(HANDOFF_OPENROAD) flow/handoff_views.tcl > $(HANDOFF_WORK)/$(1)/logs/views_$$*.log 2>&1; \
	  status=$$$$?; tail -n 1 $(HANDOFF_WORK)/$(1)/logs/views_$$*.log; test $$$$status -eq 0 && test -s $$@

$(HANDOFF_DIR)/$(1)/smj_engine/smj_engine.lef: $(HANDOFF_DIR)/$(1)/smj_engine/smj_engine_SS.lib
	@test -s $$@
endef

# timing
# Each session times one level in one mode at one corner from the handed-off netlist, SPEF and constraints, the top
# with the lane's timing model. $(1) is the revision, $(2) the level, $(3) the mode and $(4) the corner.
define handoff_session
$(HANDOFF_WORK)/$(1)/timing/$(2)_$(3)_$(4).csv: $(HANDOFF_DIR)/$(1)/$(2)/$(2).v \
  $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(call handoff_spef_corner,$(4)).spef $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).sdc \
  $(if $(filter smj_engine,$(2)),$(HANDOFF_DIR)/$(1)/smj_lane/smj_lane_$(4).lib) flow/handoff_timing.tcl checks/common.tcl
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	@rm -f $$@
	@CHECK_SESSION="$(3) $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).sdc $(4)" CHECK_TOP=$(2) \
	  CHECK_NETLISTS=$(HANDOFF_DIR)/$(1)/$(2)/$(2).v \
	  $(if $(filter smj_engine,$(2)),CHECK_LIBERTY=$(HANDOFF_DIR)/$(1)/smj_lane/smj_lane_CORNER.lib) \
	  CHECK_PARASITICS="$(4) $(2) $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(call handoff_spef_corner,$(4)).spef" \
	  HANDOFF_REVISION=$(1) HANDOFF_FIGURES=$$@ \
	  $(HANDOFF_STA) flow/handoff_timing.tcl > $(HANDOFF_WORK)/$(1)/logs/timing_$(2)_$(3)_$(4).log 2>&1; \
	  status=$$$$?; tail -n 1 $(HANDOFF_WORK)/$(1)/logs/timing_$(2)_$(3)_$(4).log; test $$$$status -eq 0 && test -s $$@
endef

$(foreach revision,$(handoff_revisions),$(foreach level,$(handoff_levels),\
  $(eval $(call handoff_copies,$(revision),$(level)))))
$(foreach revision,$(handoff_revisions),$(eval $(call handoff_lane_views,$(revision))))
$(foreach revision,$(handoff_revisions),$(eval $(call handoff_engine_views,$(revision))))
$(foreach revision,$(handoff_revisions),$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),\
  $(foreach corner,$(handoff_corners),$(eval $(call handoff_session,$(revision),$(level),$(mode),$(corner)))))))

# summary
$(HANDOFF_DIR)/timing_summary.csv: $(handoff_sessions) flow/handoff_summary.tcl
	HANDOFF_SESSIONS="$(handoff_sessions)" HANDOFF_SUMMARY=$(HANDOFF_DIR)/timing_summary \
	  HANDOFF_RUNS="$(foreach revision,$(handoff_revisions),$(revision) {$(handoff_run_$(revision))})" \
	  $(HANDOFF_STA) flow/handoff_summary.tcl

$(HANDOFF_DIR)/timing_summary.rst: $(HANDOFF_DIR)/timing_summary.csv
	@test -s $@

# The manifest lists every handed-off file from the hand-off folder, with its size in bytes and its SHA-256.
handoff_files = $(handoff_views) $(HANDOFF_DIR)/timing_summary.csv $(HANDOFF_DIR)/timing_summary.rst

$(HANDOFF_DIR)/manifest.txt: $(handoff_files)
	cd $(HANDOFF_DIR) && { echo "file size sha256"; for file in $(patsubst $(HANDOFF_DIR)/%,%,$(handoff_files)); do \
	  echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	done; } > manifest.txt.new
	mv $(HANDOFF_DIR)/manifest.txt.new $@

.PHONY: handoff
