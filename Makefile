SHELL := /bin/bash
.DEFAULT_GOAL := help

# build/ is a link to a cache folder on the team's machines; a fresh checkout gets a plain folder
$(shell test -e build || mkdir -p build)

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

# 1.0 GHz grade
# GRADE=1ghz builds, checks and signs off the grade of the plan's section "Release 3.0: a 1.0 GHz grade" in folders of
# its own, from its own constraints and configurations. It is closed on B0's rules from the start, so its shift mode
# takes B0's constraints and it has no ECO. A target name ending in -1ghz runs the target of that name for the grade.
GRADE ?=
LANE_CONFIG = smj_lane
ENGINE_CONFIG = smj_engine
ifeq ($(GRADE),1ghz)
LANE_CONFIG = smj_lane_1ghz
ENGINE_CONFIG = smj_engine_1ghz
LANE_DIR = build/lane_1ghz
ENGINE_DIR = build/engine_1ghz
LANE_SDC = constraints/smj_lane_1ghz.sdc
LANE_SHIFT_SDC = constraints/smj_lane_shift_b0.sdc
ENGINE_SDC = constraints/smj_engine_1ghz.sdc
ENGINE_SHIFT_SDC = constraints/smj_engine_shift_b0.sdc
LANE_RECORD_NAME = smj_lane_1ghz
CHECKS_DIR = build/checks_1ghz
HANDOFF_DIR = build/handoff_1ghz
SIGNOFF_LOGS = build/signoff_logs_1ghz
# The B0 readiness check forecasts a B0 ECO, which the grade does not have.
CHECKS_LEFT_OUT = b0-readiness-lane b0-readiness-engine
# The grade's lane budgets come from its final top, which is checked to keep them.
CHECKS_ADDED = lane-budgets
ENGINE_HOLD_MARGIN = 5
ENGINE_FABRIC_LEAD = 5
# The top's last stage runs the B0 ECO's script under the grade's own constraints on the routed top. It mends the
# last transitions and hold ends, and lays again the moved result wires that the router wove across tracks.
ENGINE_B0_START = build/engine_1ghz
ENGINE_B0_DIR = build/engine_1ghz_closing
ENGINE_B0_SDC = constraints/smj_engine_1ghz.sdc
ENGINE_B0_SHIFT_SDC = constraints/smj_engine_shift_b0.sdc
ENGINE_B0_LANE_VIEW_DIR = build/engine_1ghz/lane_views
CHECKS_ENGINE_LAYOUT = build/engine_1ghz_closing/7_final.def
CHECKS_ENGINE_NETLIST = build/engine_1ghz_closing/7_final.v
CHECKS_ENGINE_SPEF = build/engine_1ghz_closing/7_final_CORNER.spef
HANDOFF_1GHZ_ENGINE = build/engine_1ghz_closing
endif

%-1ghz:
	@$(MAKE) --no-print-directory GRADE=1ghz $*

include tools/tools.mk
include flow/flow.mk
include flow/engine.mk
include model/model.mk
include tb/tb.mk
include checks/checks.mk
include checks/breakdown.mk
include checks/b0.mk
include tests/cases/frozen_layout.mk
include tests/cases/cases.mk
include tests/cases/engine_floorplan.mk
include flow/handoff.mk
include tools/eco.mk

.PHONY: help ci ci-function ci-lane-flow ci-early signoff

help:
	@echo "make ci          checks run on every landing"
	@echo "make model       model-check the bank protocol"
	@echo "make lane-place  lane from RTL to placement"
	@echo "make engine-place  engine top from RTL to placement"
	@echo "make lane-b0     the lane's B0 ECO on its routed A0 layout"
	@echo "make engine-b0   the engine top's B0 ECO on its routed A0 layout"
	@echo "make signoff     A0 and B0 of every level to GDS, their sign-off and the own checks"
	@echo "make handoff     the hand-off views of A0 and B0 with their timing summary"
	@echo "make signoff-1ghz  the 1.0 GHz grade of both levels to GDS, its sign-off and own checks"
	@echo "make handoff-1ghz  the hand-off views of the 1.0 GHz grade with their timing summary"

# sign-off of the function at both levels
# The two levels run side by side on half the jobs each, and each level's output is shown whole when it ends.
CI_FUNCTION_JOBS = $(shell echo $$(( ($(SIGNOFF_JOBS) + 1) / 2 )))

ci-function:
	@$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function-lane ci-function-engine

ci-function-lane ci-function-engine: ci-function-%:
	signoff run signoff/smj_$*.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out $(SIGNOFF_OUT)/$*_function

.PHONY: ci-function-lane ci-function-engine

# the lane through placement, its equivalence and its floorplan targets
ci-lane-flow: lane-place lane-equivalence lane-floorplan-check

# constraints and taps of each level before routing, and the top's outline
ci-early: lane-place engine-place engine-floorplan-check
	signoff run signoff/$(LANE_CONFIG).toml --early $(LANE_DIR)/4_place.def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/$(LANE_CONFIG:smj_%=%)_early
	signoff run signoff/$(ENGINE_CONFIG).toml --early $(ENGINE_DIR)/4_place.def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/$(ENGINE_CONFIG:smj_%=%)_early

# Every part runs, even after one fails, and the summary counts the parts by their exit status.
CI_PARTS = ci-function ci-lane-flow ci-early ci-early-1ghz

ci:
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$part; then result=passed; passed=$$((passed + 1)); \
	  else result=failed; failed=$$((failed + 1)); fi; \
	  echo "$$part $$result in $$((SECONDS - start)) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every level is rebuilt to GDS, A0 by its flow and B0 by the ECO on A0's routed layout, and signed off whole, with
# the own checks of both revisions. A top takes its lane's verdict from the lane's own run under build/signoff, so each
# top's sign-off waits for its lane's. The parts run side by side as their inputs are ready, each keeps its log and
# status, and the target fails unless every sign-off gives SIGNOFF PASS and every own check passes.
# SIGNOFF_FLAGS passes --record or --release to every sign-off run.
SIGNOFF_LOGS ?= build/signoff_logs
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 4

ifeq ($(GRADE),1ghz)
signoff_runs = smj_lane_1ghz smj_engine_1ghz
signoff_checks = own_checks

$(SIGNOFF_LOGS)/smj_lane_1ghz.status: lane-final
$(SIGNOFF_LOGS)/smj_engine_1ghz.status: engine-b0 $(SIGNOFF_LOGS)/smj_lane_1ghz.status
$(SIGNOFF_LOGS)/own_checks.status: engine-b0
else
signoff_runs = smj_lane smj_engine smj_lane_b0 smj_engine_b0
signoff_checks = own_checks own_checks_b0 equivalence

$(SIGNOFF_LOGS)/smj_lane.status: lane-final
$(SIGNOFF_LOGS)/smj_lane_b0.status: lane-b0
$(SIGNOFF_LOGS)/smj_engine.status: engine-final $(SIGNOFF_LOGS)/smj_lane.status
# A top's sign-off took up to 14 GB, so the two tops are signed off one after the other.
$(SIGNOFF_LOGS)/smj_engine_b0.status: engine-b0 $(SIGNOFF_LOGS)/smj_lane_b0.status | $(SIGNOFF_LOGS)/smj_engine.status
endif

$(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .status,$(signoff_runs))): $(SIGNOFF_LOGS)/%.status:
	@mkdir -p $(@D)
	@signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$*.log 2>&1; \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$*.log | tail -n 1); \
	  echo "$*: $${verdict:-no verdict in $(SIGNOFF_LOGS)/$*.log}" | tee $@

$(SIGNOFF_LOGS)/own_checks.status: engine-final
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own_checks.log 2>&1; \
	  echo "own checks A0: exit $$?" | tee $@

$(SIGNOFF_LOGS)/own_checks_b0.status: engine-b0
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory own-checks-b0 > $(SIGNOFF_LOGS)/own_checks_b0.log 2>&1; \
	  echo "own checks B0: exit $$?" | tee $@

$(SIGNOFF_LOGS)/equivalence.status: lane-b0 engine-b0
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory lane-b0-equivalence engine-b0-equivalence > $(SIGNOFF_LOGS)/equivalence.log 2>&1; \
	  echo "B0 against A0 equivalence: exit $$?" | tee $@

signoff_statuses = $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .status,$(signoff_runs) $(signoff_checks)))

# The statuses are made again on every call.
signoff:
	@rm -f $(signoff_statuses)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(signoff_statuses) || true
	@grep -h -E ': (pass|FAIL)' $(wildcard $(SIGNOFF_LOGS)/own_checks*.log) || true
	@cat $(signoff_statuses)
	@! grep -h -v -E ': SIGNOFF PASS|: exit 0$$' $(signoff_statuses) > /dev/null

# hand-off views of A0 and B0 at both levels, with their timing summary
handoff: $(HANDOFF_DIR)/manifest.txt
