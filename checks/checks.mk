# The including Makefile keeps its own default goal.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECKS_OPENROAD = openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit
CHECKS_STA = sta -threads $(CHECK_THREADS) -no_init -no_splash -exit

include tools/checks.mk

# databases
# Each level is read as its routed flow leaves it. The checks run in OpenROAD, which cannot read the router's .odb,
# so they take DEFs.
CHECKS_LANE_LAYOUT ?= $(LANE_DIR)/7_final.def
CHECKS_ENGINE_LAYOUT ?= $(ENGINE_DIR)/7_final.def
CHECKS_LANE_NETLIST ?= $(LANE_DIR)/7_final.v
CHECKS_ENGINE_NETLIST ?= $(ENGINE_DIR)/7_final.v
CHECKS_LANE_SPEF ?= $(LANE_DIR)/7_final_CORNER.spef
CHECKS_ENGINE_SPEF ?= $(ENGINE_DIR)/7_final_CORNER.spef
CHECKS_LANE_SYNTH ?= $(LANE_DIR)/1_synth.v
CHECKS_ENGINE_SYNTH ?= $(ENGINE_DIR)/1_synth.v
CHECKS_LANE_VIEWS ?= $(ENGINE_DIR)/lane_views
CHECKS_LANE_MODES = func $(LANE_SDC) shift $(LANE_SHIFT_SDC)
CHECKS_ENGINE_MODES = func $(ENGINE_SDC) shift $(ENGINE_SHIFT_SDC)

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
	$(call run_check,slvt_share,engine,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_ENGINE_LAYOUT) $(checks_engine_views))

# hold buffers
hold-buffers-lane:
	$(call run_check,hold_buffers,lane,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_LANE_LAYOUT))

hold-buffers-engine:
	$(call run_check,hold_buffers,engine,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_ENGINE_LAYOUT) $(checks_engine_views))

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

# engine floorplan
# The top is judged as its placement leaves it, against the plan's outline, spine, channels and pin sides. The width
# and the limits are release 2.0's, from "Release 2.0: the top's area" of the engine architecture, and the spine's
# limit is set again once the spine is sized.
ENGINE_FLOORPLAN_LAYOUT ?= $(ENGINE_DIR)/4_place.def
ENGINE_FLOORPLAN_LANE_LEF ?= $(CHECKS_LANE_VIEWS)/smj_lane.lef
ENGINE_DIE_WIDTH_UM ?= 624.132
ENGINE_DIE_AREA_MAX_UM2 ?= 121600
ENGINE_SPINE_MAX_UM ?= 53.3

engine-floorplan-check:
	$(call run_check,engine_floorplan,engine,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(ENGINE_FLOORPLAN_LAYOUT) \
	  CHECK_LEFS=$(ENGINE_FLOORPLAN_LANE_LEF) CHECK_DIE_WIDTH_UM=$(ENGINE_DIE_WIDTH_UM) \
	  CHECK_DIE_AREA_MAX_UM2=$(ENGINE_DIE_AREA_MAX_UM2) CHECK_SPINE_MAX_UM=$(ENGINE_SPINE_MAX_UM))

.PHONY: engine-floorplan-check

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

# hold buffers on the worst setup paths of each level at SS, a report for the run records
setup-path-hold-lane:
	$(call run_check,setup_path_hold,lane,$(CHECKS_STA),CHECK_TOP=smj_lane CHECK_NETLISTS=$(CHECKS_LANE_NETLIST) \
	  CHECK_PARASITICS="$(call checks_parasitics,smj_lane,SS,$(CHECKS_LANE_SPEF))" CHECK_SDC=$(LANE_SDC) \
	  CHECK_REPORT=$(CHECKS_DIR)/lane/setup_path_hold.txt)

setup-path-hold-engine:
	$(call run_check,setup_path_hold,engine,$(CHECKS_STA),CHECK_TOP=smj_engine CHECK_NETLISTS=$(CHECKS_ENGINE_NETLIST) \
	  $(checks_engine_views) CHECK_PARASITICS="$(call checks_parasitics,smj_engine,SS,$(CHECKS_ENGINE_SPEF))" \
	  CHECK_SDC=$(ENGINE_SDC) CHECK_REPORT=$(CHECKS_DIR)/engine/setup_path_hold.txt)

# the top's worst setup slack at SS by kind of path, a report for the run records
path-groups-engine:
	$(call run_check,path_groups,engine,$(CHECKS_STA),CHECK_TOP=smj_engine CHECK_NETLISTS=$(CHECKS_ENGINE_NETLIST) \
	  $(checks_engine_views) CHECK_PARASITICS="$(call checks_parasitics,smj_engine,SS,$(CHECKS_ENGINE_SPEF))" \
	  CHECK_SDC=$(ENGINE_SDC) CHECK_REPORT=$(CHECKS_DIR)/engine/path_groups.txt)

# the engine's time at each lane pin group against the lane's budgets, maximum at SS and minimum at FF
lane-budgets:
	$(call run_check,lane_budgets,engine,$(CHECKS_STA),$(checks_flat) CHECK_SDC=$(ENGINE_SDC) \
	  CHECK_LANE_NETLIST=$(CHECKS_LANE_NETLIST) CHECK_LANE_SDC=$(LANE_SDC) CHECK_REPORT=$(CHECKS_DIR)/engine/lane_budgets.txt)

# The check is seen to fail on a copy of the lane's constraints that gives the results 500 ps outside and the stream
# inputs a minimum of 200 ps.
lane-budgets-cases:
	@mkdir -p build/cases/lane_budgets
	@sed -e 's/-max [0-9]* $$result_outputs/-max 500 $$result_outputs/' -e 's/-min [0-9]* $$stream_inputs/-min 200 $$stream_inputs/' \
	  $(LANE_SDC) > build/cases/lane_budgets/lane.sdc
	@grep -q -e '-max 500 $$result_outputs' build/cases/lane_budgets/lane.sdc && grep -q -e '-min 200 $$stream_inputs' build/cases/lane_budgets/lane.sdc \
	  || { echo "lane_budgets case: FAIL, the faulty constraints were not written"; exit 1; }
	@if $(MAKE) --no-print-directory lane-budgets LANE_SDC=build/cases/lane_budgets/lane.sdc CHECKS_DIR=build/cases/lane_budgets; then \
	  echo "lane_budgets case: FAIL, the check passed"; exit 1; \
	else echo "lane_budgets case: pass, the check failed"; fi

# the top's hold buffers by kind of end and by cause at FF, a report for the run records
# The repair margin and the fabric inputs' lead are the top flow's, in flow/engine_settings.tcl.
ENGINE_HOLD_MARGIN ?= 15
ENGINE_FABRIC_LEAD ?= 25
hold-causes-engine:
	$(call run_check,hold_causes,engine,$(CHECKS_OPENROAD),CHECK_TOP=smj_engine CHECK_NETLISTS=$(CHECKS_ENGINE_NETLIST) \
	  CHECK_LAYOUT=$(CHECKS_ENGINE_LAYOUT) $(checks_engine_views) \
	  CHECK_PARASITICS="$(call checks_parasitics,smj_engine,FF,$(CHECKS_ENGINE_SPEF))" CHECK_MODES="$(CHECKS_ENGINE_MODES)" \
	  CHECK_HOLD_MARGIN=$(ENGINE_HOLD_MARGIN) CHECK_FABRIC_LEAD=$(ENGINE_FABRIC_LEAD) \
	  CHECK_REPORT=$(CHECKS_DIR)/engine/hold_causes.txt)

.PHONY: setup-path-hold-lane setup-path-hold-engine path-groups-engine hold-causes-engine lane-budgets lane-budgets-cases

# the grade's lane abstract against release 2.0's: size, pins with the supply pins, and the M6 obstructions that keep
# the top's tracks free
LANE_ABSTRACT_REFERENCE = build/engine/lane_views/smj_lane.lef
LANE_ABSTRACT_GRADE = build/engine_1ghz/lane_views/smj_lane.lef

lane-abstract-check:
	@$(MAKE) --no-print-directory GRADE= $(LANE_ABSTRACT_REFERENCE)
	@$(MAKE) --no-print-directory GRADE=1ghz $(LANE_ABSTRACT_GRADE)
	@python3 -B checks/lane_abstract.py $(LANE_ABSTRACT_REFERENCE) $(LANE_ABSTRACT_GRADE)

# The check must fail on a moved pin and on one more M6 obstruction.
lane-abstract-cases: lane-abstract-check
	@mkdir -p build/cases/lane_abstract
	@for fault in pin obstruction; do \
	  python3 -B checks/lane_abstract.py --fault $$fault $(LANE_ABSTRACT_REFERENCE) build/cases/lane_abstract/$$fault.lef; \
	  if python3 -B checks/lane_abstract.py $(LANE_ABSTRACT_REFERENCE) build/cases/lane_abstract/$$fault.lef; then \
	    echo "lane_abstract case $$fault: FAIL, the check passed"; exit 1; \
	  else echo "lane_abstract case $$fault: pass, the check failed"; fi; \
	done

.PHONY: lane-abstract-check lane-abstract-cases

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

# scan shift
# Each chain is traced in the final netlists from its scan_out back to its scan_in, and a random pattern is then
# shifted through every chain in shift mode. A chain passes when it keeps within the plan's limit, and its scan_out
# gives back its own scan_in after as many cycles as the trace found flops, inverted once a flop.
SCAN_SHIFT_LIBERTY = $(wildcard $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_2*.lib*)))
SCAN_SHIFT_SETTINGS = --liberty $(SCAN_SHIFT_LIBERTY) --models tb/fakeram_256x64.sv --limit 1000

# $(1) is the level, $(2) the run's folder and $(3) the netlists, the level's own first. The result is the last line
# of the run's log, and the shell's status variable holds the run's exit status.
define scan_shift_run
rm -rf $(2)/scan_shift && mkdir -p $(2)/scan_shift; \
  python3 -B checks/scan_shift.py trace --top smj_$(1) --netlists $(3) $(SCAN_SHIFT_SETTINGS) --work $(2)/scan_shift \
  > $(2)/scan_shift.log 2>&1 \
  && { $(call scan_shift_simulation,$(2)/scan_shift,$(1)); echo $$? > $(2)/scan_shift/simulation.status; }; \
  python3 -B checks/scan_shift.py judge --work $(2)/scan_shift --label $(firstword $(3)) >> $(2)/scan_shift.log 2>&1; \
  status=$$?
endef

scan-shift-lane:
	@$(call scan_shift_run,lane,$(CHECKS_DIR)/lane,$(CHECKS_LANE_NETLIST)); \
	  tail -n 1 $(CHECKS_DIR)/lane/scan_shift.log; exit $$status

scan-shift-engine:
	@$(call scan_shift_run,engine,$(CHECKS_DIR)/engine,$(CHECKS_ENGINE_NETLIST) $(CHECKS_LANE_NETLIST)); \
	  tail -n 1 $(CHECKS_DIR)/engine/scan_shift.log; exit $$status

# scan shift self-test
# Each fault is made in a copy of the lane's netlist. The check must fail on it, and its simulation must fault the
# chains given after the fault's name and no other.
SCAN_SHIFT_FAULTS = rerouted:2 inverted:3 swapped:0,1
SCAN_SHIFT_SELFTEST_DIR = $(CHECKS_DIR)/scan_shift_selftest
scan_shift_selftests = $(foreach fault,$(SCAN_SHIFT_FAULTS),scan-shift-selftest-$(firstword $(subst :, ,$(fault))))

$(scan_shift_selftests): scan-shift-selftest-%:
	@folder=$(SCAN_SHIFT_SELFTEST_DIR)/$*; mkdir -p $$folder; \
	  python3 -B checks/scan_shift.py break --top smj_lane --netlist $(CHECKS_LANE_NETLIST) --fault $* \
	    $(SCAN_SHIFT_SETTINGS) --output $$folder/smj_lane.v > $$folder/break.log 2>&1 \
	    || { echo "scan_shift self-test $*: FAIL, $$(tail -n 1 $$folder/break.log)"; exit 1; }; \
	  $(call scan_shift_run,lane,$$folder,$$folder/smj_lane.v); \
	  python3 -B checks/scan_shift.py expect --fault $* --failing $(patsubst $*:%,%,$(filter $*:%,$(SCAN_SHIFT_FAULTS))) \
	    --work $$folder/scan_shift --log $$folder/scan_shift.log

scan-shift: scan-shift-lane scan-shift-engine
scan-shift-selftest: $(scan_shift_selftests)

.PHONY: scan-shift scan-shift-selftest $(scan_shift_selftests)

slvt-share: slvt-share-lane slvt-share-engine
hold-buffers: hold-buffers-lane hold-buffers-engine
b0-readiness: b0-readiness-lane b0-readiness-engine
clock-slew: clock-slew-lane clock-slew-engine
four-state: four-state-lane four-state-engine

CHECKS_TARGETS = slvt-share-lane slvt-share-engine hold-buffers-lane hold-buffers-engine b0-readiness-lane \
  b0-readiness-engine clock-slew-lane clock-slew-engine flat-timing core-skew four-state-lane four-state-engine \
  scan-shift-lane scan-shift-engine $(CHECKS_ADDED)

# Every check runs, and the target fails when any of them fails.
own-checks:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(filter-out $(CHECKS_LEFT_OUT),$(CHECKS_TARGETS))

.PHONY: own-checks slvt-share hold-buffers b0-readiness clock-slew four-state $(CHECKS_TARGETS)

.DEFAULT_GOAL := $(checks_default_goal)
