HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
HANDOFF_STA = sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

# A0 is the signed-off layout of each level and B0 its ECO. Each revision names its layouts, the lane views that its
# top was built with, its constraints of each level and mode, and its sign-off reports.
HANDOFF_A0_LANE ?= $(LANE_DIR)
HANDOFF_A0_ENGINE ?= $(ENGINE_DIR)
HANDOFF_A0_LANE_VIEWS ?= $(LANE_VIEW_DIR)
HANDOFF_A0_LANE_SDC ?= constraints/smj_lane.sdc
HANDOFF_A0_LANE_SHIFT_SDC ?= constraints/smj_lane_shift.sdc
HANDOFF_A0_ENGINE_SDC ?= constraints/smj_engine.sdc
HANDOFF_A0_ENGINE_SHIFT_SDC ?= constraints/smj_engine_shift.sdc
HANDOFF_A0_LANE_SIGNOFF ?= smj_lane
HANDOFF_A0_ENGINE_SIGNOFF ?= smj_engine
HANDOFF_B0_LANE ?= build/lane_b0
HANDOFF_B0_ENGINE ?= build/engine_b0
HANDOFF_B0_LANE_VIEWS ?= build/engine_b0/lane_views
HANDOFF_B0_LANE_SDC ?= constraints/smj_lane_b0.sdc
HANDOFF_B0_LANE_SHIFT_SDC ?= constraints/smj_lane_shift_b0.sdc
HANDOFF_B0_ENGINE_SDC ?= constraints/smj_engine_b0.sdc
HANDOFF_B0_ENGINE_SHIFT_SDC ?= constraints/smj_engine_shift_b0.sdc
HANDOFF_B0_LANE_SIGNOFF ?= smj_lane_b0
HANDOFF_B0_ENGINE_SIGNOFF ?= smj_engine_b0

# The 1.0 GHz grade has one revision, named 1ghz, built on B0's rules from the start in its own folders.
ifeq ($(GRADE),1ghz)
HANDOFF_REVISIONS ?= 1ghz
handoff_key_1ghz = 1GHZ
HANDOFF_1GHZ_LANE ?= $(LANE_DIR)
HANDOFF_1GHZ_ENGINE ?= $(ENGINE_DIR)
HANDOFF_1GHZ_LANE_VIEWS ?= $(LANE_VIEW_DIR)
HANDOFF_1GHZ_LANE_SDC ?= $(LANE_SDC)
HANDOFF_1GHZ_LANE_SHIFT_SDC ?= $(LANE_SHIFT_SDC)
HANDOFF_1GHZ_ENGINE_SDC ?= $(ENGINE_SDC)
HANDOFF_1GHZ_ENGINE_SHIFT_SDC ?= $(ENGINE_SHIFT_SDC)
HANDOFF_1GHZ_LANE_SIGNOFF ?= smj_lane_1ghz
HANDOFF_1GHZ_ENGINE_SIGNOFF ?= smj_engine_1ghz
HANDOFF_1GHZ_RUN ?= the layouts in $(HANDOFF_1GHZ_LANE) and $(HANDOFF_1GHZ_ENGINE)
endif
HANDOFF_REVISIONS ?= a0 b0

# The summary compares each handed-off slack with the sign-off's report of the same revision and level.
HANDOFF_SIGNOFF_DIR ?= $(SIGNOFF_OUT)
HANDOFF_SIGNOFF_RUN ?= the sign-off in $(HANDOFF_SIGNOFF_DIR)
HANDOFF_LIBERTY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The timing summary names the runs that made each revision's layouts.
HANDOFF_A0_RUN ?= the layouts in $(HANDOFF_A0_LANE) and $(HANDOFF_A0_ENGINE)
HANDOFF_B0_RUN ?= the layouts in $(HANDOFF_B0_LANE) and $(HANDOFF_B0_ENGINE)

handoff_revisions = $(HANDOFF_REVISIONS)
handoff_levels = smj_lane smj_engine
handoff_modes = func shift
handoff_corners = SS TT FF

# A revision's settings are named by its key, such as A0 for a0. $(1) is the revision and $(2) its key.
handoff_key_a0 = A0
handoff_key_b0 = B0

define handoff_settings
handoff_layout_$(1)_smj_lane = $$(HANDOFF_$(2)_LANE)
handoff_layout_$(1)_smj_engine = $$(HANDOFF_$(2)_ENGINE)
handoff_lane_views_$(1) = $$(HANDOFF_$(2)_LANE_VIEWS)
handoff_sdc_$(1)_smj_lane_func = $$(HANDOFF_$(2)_LANE_SDC)
handoff_sdc_$(1)_smj_lane_shift = $$(HANDOFF_$(2)_LANE_SHIFT_SDC)
handoff_sdc_$(1)_smj_engine_func = $$(HANDOFF_$(2)_ENGINE_SDC)
handoff_sdc_$(1)_smj_engine_shift = $$(HANDOFF_$(2)_ENGINE_SHIFT_SDC)
handoff_signoff_name_$(1)_smj_lane = $$(HANDOFF_$(2)_LANE_SIGNOFF)
handoff_signoff_name_$(1)_smj_engine = $$(HANDOFF_$(2)_ENGINE_SIGNOFF)
handoff_run_$(1) = $$(HANDOFF_$(2)_RUN)
endef

$(foreach revision,$(handoff_revisions),$(if $(handoff_key_$(revision)),\
  $(eval $(call handoff_settings,$(revision),$(handoff_key_$(revision)))),$(error revision $(revision) has no key)))

# $(1) is the revision, $(2) the level and $(3) the mode.
handoff_sdc = $(handoff_sdc_$(1)_$(2)_$(3))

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

endef

# resolved constraints
# Each handed-off SDC is the project's file as read in one session of the final layout at SS, TT and FF with
# propagated clocks, written out with every port budget counted from a named register. The log names each clock's
# reference register with its arrival against the mean at each corner. $(1) is the revision, $(2) the level and
# $(3) the mode. A B0 file sources the A0 file beside it.
define handoff_resolved
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).sdc: $(patsubst %_b0.sdc,%.sdc,$(call handoff_sdc,$(1),$(2),$(3))) \
  $(call handoff_sdc,$(1),$(2),$(3)) \
  $(HANDOFF_DIR)/$(1)/$(2)/$(2).v $(HANDOFF_DIR)/$(1)/$(2)/$(2)_SS.spef $(HANDOFF_DIR)/$(1)/$(2)/$(2)_FF.spef \
  $(if $(filter smj_engine,$(2)),$(HANDOFF_DIR)/$(1)/smj_lane/smj_lane.lef \
  $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/$(1)/smj_lane/smj_lane_$(corner).lib)) \
  flow/handoff_sdc.tcl checks/common.tcl
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs $(HANDOFF_WORK)/$(1)/references
	@rm -f $$@
	@HANDOFF_CONSTRAINTS=$(call handoff_sdc,$(1),$(2),$(3)) HANDOFF_RESOLVED=$$@ \
	  HANDOFF_REFERENCES=$(HANDOFF_WORK)/$(1)/references/$(2)_$(3).csv CHECK_TOP=$(2) \
	  CHECK_NETLISTS=$(HANDOFF_DIR)/$(1)/$(2)/$(2).v \
	  $(if $(filter smj_engine,$(2)),CHECK_LEFS=$(HANDOFF_DIR)/$(1)/smj_lane/smj_lane.lef \
	  CHECK_LIBERTY=$(HANDOFF_DIR)/$(1)/smj_lane/smj_lane_CORNER.lib) \
	  CHECK_PARASITICS="$(foreach corner,$(handoff_corners),$(corner) $(2) \
	  $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(call handoff_spef_corner,$(corner)).spef)" \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/logs/sdc_$(2)_$(3).log 2>&1; \
	  status=$$$$?; tail -n 1 $(HANDOFF_WORK)/$(1)/logs/sdc_$(2)_$(3).log; test $$$$status -eq 0 && test -s $$@
endef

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
# Each session times one level in one mode at one corner with the handed-off session script, from the handed-off
# files and the kit's libraries alone. It starts in an empty folder of its own outside the repository, which is
# removed after it. $(1) is the revision, $(2) the level, $(3) the mode and $(4) the corner.
define handoff_session
$(HANDOFF_WORK)/$(1)/timing/$(2)_$(3)_$(4).csv: $(HANDOFF_DIR)/timing_session.tcl $(HANDOFF_DIR)/$(1)/$(2)/$(2).v \
  $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(call handoff_spef_corner,$(4)).spef $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).sdc \
  $(if $(filter smj_engine,$(2)),$(HANDOFF_DIR)/$(1)/smj_lane/smj_lane_$(4).lib)
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs $$(@D)
	@rm -f $$@
	@folder=$$$$(mktemp -d); cd $$$$folder && HANDOFF_LIBERTY_DIR=$(HANDOFF_LIBERTY_DIR) \
	  HANDOFF_REVISION=$(1) HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_FIGURES=$$(abspath $$@) \
	  $(HANDOFF_STA) $(abspath $(HANDOFF_DIR))/timing_session.tcl \
	  > $(abspath $(HANDOFF_WORK))/$(1)/logs/timing_$(2)_$(3)_$(4).log 2>&1; \
	  status=$$$$?; cd $(CURDIR); rm -rf $$$$folder; tail -n 1 $(HANDOFF_WORK)/$(1)/logs/timing_$(2)_$(3)_$(4).log; \
	  test $$$$status -eq 0 && test -s $$@
endef

$(HANDOFF_DIR)/timing_session.tcl: flow/handoff_session.tcl
	@mkdir -p $(@D)
	cp $< $@

# One session on any hand-off folder, for instance a case's.
HANDOFF_SESSION_DIR ?= $(HANDOFF_DIR)
HANDOFF_SESSION ?= $(firstword $(handoff_revisions)) smj_lane func SS

handoff-session:
	@folder=$$(mktemp -d); cd $$folder && HANDOFF_LIBERTY_DIR=$(HANDOFF_LIBERTY_DIR) \
	  HANDOFF_REVISION=$(word 1,$(HANDOFF_SESSION)) HANDOFF_LEVEL=$(word 2,$(HANDOFF_SESSION)) \
	  HANDOFF_MODE=$(word 3,$(HANDOFF_SESSION)) HANDOFF_CORNER=$(word 4,$(HANDOFF_SESSION)) \
	  $(HANDOFF_STA) $(abspath $(HANDOFF_SESSION_DIR))/timing_session.tcl; status=$$?; cd $(CURDIR); rm -rf $$folder; \
	  exit $$status

$(foreach revision,$(handoff_revisions),$(foreach level,$(handoff_levels),\
  $(eval $(call handoff_copies,$(revision),$(level)))))
$(foreach revision,$(handoff_revisions),$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),\
  $(eval $(call handoff_resolved,$(revision),$(level),$(mode))))))
$(foreach revision,$(handoff_revisions),$(eval $(call handoff_lane_views,$(revision))))
$(foreach revision,$(handoff_revisions),$(eval $(call handoff_engine_views,$(revision))))
$(foreach revision,$(handoff_revisions),$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),\
  $(foreach corner,$(handoff_corners),$(eval $(call handoff_session,$(revision),$(level),$(mode),$(corner)))))))

# summary
# A missing sign-off report or figure fails the summary.
handoff_signoff_name = $(handoff_signoff_name_$(1)_$(2))
handoff_signoff_reports = $(foreach revision,$(handoff_revisions),$(foreach level,$(handoff_levels),\
  $(revision) $(level) $(HANDOFF_SIGNOFF_DIR)/$(call handoff_signoff_name,$(revision),$(level))/report.json))

$(HANDOFF_DIR)/timing_summary.csv: $(handoff_sessions) flow/handoff_summary.tcl \
  $(wildcard $(filter %.json,$(handoff_signoff_reports)))
	@cat $(HANDOFF_WORK)/*/references/*.csv | awk 'NR == 1 || !/^constraints,/' > $(HANDOFF_WORK)/references.csv
	HANDOFF_SESSIONS="$(handoff_sessions)" HANDOFF_SUMMARY=$(HANDOFF_DIR)/timing_summary \
	  HANDOFF_RUNS="$(foreach revision,$(handoff_revisions),$(revision) {$(handoff_run_$(revision))})" \
	  HANDOFF_SIGNOFF_REPORTS="$(handoff_signoff_reports)" HANDOFF_SIGNOFF_RUN="$(HANDOFF_SIGNOFF_RUN)" \
	  $(HANDOFF_STA) flow/handoff_summary.tcl

$(HANDOFF_DIR)/timing_summary.rst: $(HANDOFF_DIR)/timing_summary.csv
	@test -s $@

# The manifest lists every handed-off file from the hand-off folder, with its size in bytes and its SHA-256.
handoff_files = $(handoff_views) $(HANDOFF_DIR)/timing_session.tcl $(HANDOFF_DIR)/timing_summary.csv \
  $(HANDOFF_DIR)/timing_summary.rst

$(HANDOFF_DIR)/manifest.txt: $(handoff_files)
	cd $(HANDOFF_DIR) && { echo "file size sha256"; for file in $(patsubst $(HANDOFF_DIR)/%,%,$(handoff_files)); do \
	  echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	done; } > manifest.txt.new
	mv $(HANDOFF_DIR)/manifest.txt.new $@

.PHONY: handoff handoff-session
