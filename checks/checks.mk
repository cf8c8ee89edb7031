# The including Makefile keeps its own default goal.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_DIR = build/checks
CHECK_THREADS ?= 2
CHECKS_OPENROAD = openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit
CHECKS_STA = sta -threads $(CHECK_THREADS) -no_init -no_splash -exit

include tools/checks.mk

# databases
# The lane is read as the routed flow leaves it. The engine's routed flow is still to come, so its SLVT share and
# hold buffers read its placed DEF, and its B0 readiness, clock slew, flat timing and core skew fail until its
# routed DEF, final netlist and SPEFs exist under the lane's names. The checks run in OpenROAD, which cannot read
# the router's .odb, so they take DEFs.
CHECKS_LANE_LAYOUT ?= build/lane/7_final.def
CHECKS_ENGINE_PLACED ?= build/engine/4_place.def
CHECKS_ENGINE_LAYOUT ?= build/engine/7_final.def
CHECKS_LANE_NETLIST ?= build/lane/7_final.v
CHECKS_ENGINE_NETLIST ?= build/engine/7_final.v
CHECKS_LANE_SPEF ?= build/lane/7_final_CORNER.spef
CHECKS_ENGINE_SPEF ?= build/engine/7_final_CORNER.spef
CHECKS_LANE_SYNTH ?= build/lane/1_synth.v
CHECKS_ENGINE_SYNTH ?= build/engine/1_synth.v
CHECKS_LANE_VIEWS ?= build/engine/lane_views
CHECKS_LANE_MODES = func constraints/smj_lane.sdc shift constraints/smj_lane_shift.sdc
CHECKS_ENGINE_MODES = func constraints/smj_engine.sdc shift constraints/smj_engine_shift.sdc

# triples of corner, cell and SPEF: $(1) is the cell, $(2) the corners and $(3) the SPEF with CORNER in its name
# The kit has one set of extraction rules and the flow writes SPEFs for SS and FF alone, so TT reads the SS one.
checks_parasitics = $(foreach corner,$(2),$(corner) $(1) $(subst CORNER,$(subst TT,SS,$(corner)),$(3)))
checks_engine_views = CHECK_LEFS=$(CHECKS_LANE_VIEWS)/smj_lane.lef CHECK_LIBERTY=$(CHECKS_LANE_VIEWS)/smj_lane_CORNER.lib

# $(1) is the check, $(2) the level, $(3) the program and $(4) the check's settings.
# The log keeps the whole run, and its last line, the result, is shown.
define run_check
	@mkdir -p $(CHECKS_DIR)/$(2)
	@$(4) CHECK_THREADS=$(CHECK_THREADS) CHECK_LOGS=$(CHECKS_DIR)/$(2)/$(1) $(3) checks/$(1).tcl \
	  > $(CHECKS_DIR)/$(2)/$(1).log 2>&1; status=$$?; tail -n 1 $(CHECKS_DIR)/$(2)/$(1).log; exit $$status
endef

# SLVT share
slvt-share-lane:
	$(call run_check,slvt_share,lane,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_LANE_LAYOUT))

slvt-share-engine:
	$(call run_check,slvt_share,engine,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_ENGINE_PLACED) $(checks_engine_views))

# hold buffers
hold-buffers-lane:
	$(call run_check,hold_buffers,lane,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_LANE_LAYOUT))

hold-buffers-engine:
	$(call run_check,hold_buffers,engine,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_ENGINE_PLACED) $(checks_engine_views))

# B0 readiness
b0-readiness-lane:
	$(call run_check,b0_readiness,lane,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_LANE_LAYOUT) \
	  CHECK_PARASITICS="$(call checks_parasitics,smj_lane,SS FF,$(CHECKS_LANE_SPEF))" \
	  CHECK_MODES="$(CHECKS_LANE_MODES)" CHECK_REPORT=$(CHECKS_DIR)/lane/b0_readiness.txt)

b0-readiness-engine:
	$(call run_check,b0_readiness,engine,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_ENGINE_LAYOUT) $(checks_engine_views) \
	  CHECK_PARASITICS="$(call checks_parasitics,smj_engine,SS FF,$(CHECKS_ENGINE_SPEF))" \
	  CHECK_MODES="$(CHECKS_ENGINE_MODES)" CHECK_REPORT=$(CHECKS_DIR)/engine/b0_readiness.txt)

# clock slew
clock-slew-lane:
	$(call run_check,clock_slew,lane,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_LANE_LAYOUT) \
	  CHECK_PARASITICS="$(call checks_parasitics,smj_lane,SS TT FF,$(CHECKS_LANE_SPEF))" \
	  CHECK_MODES="$(CHECKS_LANE_MODES)")

clock-slew-engine:
	$(call run_check,clock_slew,engine,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_ENGINE_LAYOUT) $(checks_engine_views) \
	  CHECK_PARASITICS="$(call checks_parasitics,smj_engine,SS TT FF,$(CHECKS_ENGINE_SPEF))" \
	  CHECK_MODES="$(CHECKS_ENGINE_MODES)")

# flat timing and core skew across the hierarchy, on the final netlists
checks_flat = CHECK_TOP=smj_engine CHECK_NETLISTS="$(CHECKS_ENGINE_NETLIST) $(CHECKS_LANE_NETLIST)" \
  CHECK_PARASITICS="$(call checks_parasitics,smj_engine,SS FF,$(CHECKS_ENGINE_SPEF)) \
  $(call checks_parasitics,smj_lane,SS FF,$(CHECKS_LANE_SPEF))"

flat-timing:
	$(call run_check,flat_timing,engine,$(CHECKS_STA),$(checks_flat) CHECK_MODES="$(CHECKS_ENGINE_MODES)" \
	  CHECK_REPORT=$(CHECKS_DIR)/engine/flat_timing.txt)

# core_clk exists in the functional mode alone
core-skew:
	$(call run_check,core_skew,engine,$(CHECKS_STA),$(checks_flat) CHECK_MODES="$(wordlist 1,2,$(CHECKS_ENGINE_MODES))")

# four-state simulation of the synthesized netlists
# The kit's cell models are written for RVT, so the simulation takes a copy under the LVT and SLVT names.
CHECKS_CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v

$(CHECKS_CELL_MODELS):
	@mkdir -p $(@D)
	set -e; for flavour in L SL; do \
	  for group in AO INVBUF OA SEQ SIMPLE; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$${group}_RVT_TT_*.v; \
	  done; \
	done > $@.new
	mv $@.new $@

# $(1) is the level and $(2) its netlists, its own first. A run passes on exit 0 with its pass line and no error.
define run_four_state
	@mkdir -p $(CHECKS_DIR)/$(1)
	@$(call four_state_simulation,$(CHECKS_DIR)/$(1)/four_state.log,$(1),tb/four_state_tb.sv $(2) $(CHECKS_CELL_MODELS) tb/fakeram_256x64.sv); \
	  status=$$?; log=$(CHECKS_DIR)/$(1)/four_state.log; \
	  if [ $$status -eq 0 ] && grep -q '^FOUR-STATE PASS' $$log && ! grep -q -i -e 'FOUR-STATE FAIL' -e '^error' $$log; then \
	    echo "four_state $(firstword $(2)): pass, $$(grep -h -m 1 '^FOUR-STATE PASS' $$log | cut -d ' ' -f 3-)"; \
	  else \
	    echo "four_state $(firstword $(2)): FAIL, $$(grep -h -m 1 -i -e 'FOUR-STATE FAIL' -e 'error' $$log || echo 'no result in the log')"; \
	    exit 1; \
	  fi
endef

four-state-lane: $(CHECKS_CELL_MODELS)
	$(call run_four_state,lane,$(CHECKS_LANE_SYNTH))

four-state-engine: $(CHECKS_CELL_MODELS)
	$(call run_four_state,engine,$(CHECKS_ENGINE_SYNTH) $(CHECKS_LANE_SYNTH))

slvt-share: slvt-share-lane slvt-share-engine
hold-buffers: hold-buffers-lane hold-buffers-engine
b0-readiness: b0-readiness-lane b0-readiness-engine
clock-slew: clock-slew-lane clock-slew-engine
four-state: four-state-lane four-state-engine

CHECKS_TARGETS = slvt-share-lane slvt-share-engine hold-buffers-lane hold-buffers-engine b0-readiness-lane \
  b0-readiness-engine clock-slew-lane clock-slew-engine flat-timing core-skew four-state-lane four-state-engine

# Every check runs, and the target fails when any of them fails.
own-checks:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(CHECKS_TARGETS)

.PHONY: own-checks slvt-share hold-buffers b0-readiness clock-slew four-state $(CHECKS_TARGETS)

.DEFAULT_GOAL := $(checks_default_goal)
