SHELL := /bin/bash
.DEFAULT_GOAL := help

# build/ is a link to a cache folder on the team's machines; a fresh checkout gets a plain folder
$(shell test -e build || mkdir -p build)

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff

include tools/tools.mk
include flow/flow.mk
include flow/engine.mk
include model/model.mk
include tb/tb.mk
include checks/checks.mk

.PHONY: help ci ci-function ci-lane-flow ci-early signoff

help:
	@echo "make ci          checks run on every landing"
	@echo "make model       model-check the bank protocol"
	@echo "make lane-place  lane from RTL to placement"
	@echo "make engine-place  engine top from RTL to placement"
	@echo "make signoff     every level to GDS, its sign-off and the own checks"

# sign-off of the function at both levels
ci-function:
	signoff run signoff/smj_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lane_function
	signoff run signoff/smj_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/engine_function

# the lane through placement, its equivalence and its floorplan targets
ci-lane-flow: lane-place lane-equivalence lane-floorplan-check

# constraints and taps of each level before routing
ci-early: lane-place engine-place
	signoff run signoff/smj_lane.toml --early build/lane/4_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lane_early
	signoff run signoff/smj_engine.toml --early build/engine/4_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/engine_early

ci: ci-function ci-lane-flow ci-early
	@echo "ci: 3 passed, 0 failed"

# Every level is rebuilt to GDS and signed off whole, the lane first, since the top's sign-off reads the lane's
# verdict from its default folder. The project's own checks follow.
signoff: lane-final engine-final
	@status=0; \
	signoff run signoff/smj_lane.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/smj_engine.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
