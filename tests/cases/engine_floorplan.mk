# engine floorplan cases
# Each case edits one thing in a copy of the top's placed DEF and runs the engine floorplan check on it through
# make_case and run_case of the own checks' cases. The start must pass the check at the limits in force, so that the
# expected result line names the fault and nothing else.
ENGINE_FLOORPLAN_CASE_START ?= $(ENGINE_FLOORPLAN_LAYOUT)
ENGINE_FLOORPLAN_CASE_LANE = u_lane_3
ENGINE_FLOORPLAN_CASE_PIN = res0_tdata[0]

# channel
# Twelve sites east take the lane's west channel from 9.864 um to 10.512 um. The lane then also stands east of the
# lane below it.
cases_expected_engine_floorplan_channel = ^engine_floorplan smj_engine: FAIL, channel u_lane_2 to u_lane_3 [0-9.]+ um \
  over 10\.0 um; u_lane_3 stands [0-9.]+ um east of u_lane_7; the other 6 of 8 items pass$$

engine-floorplan-case-channel:
	$(call make_case,engine_floorplan_channel,$(CASES_FAULTS) lane-east --layout $(ENGINE_FLOORPLAN_CASE_START) \
	  --lane $(ENGINE_FLOORPLAN_CASE_LANE) --distance 0.648 --output $(CASES_DIR)/engine_floorplan_channel/smj_engine.def)
	$(call run_case,engine_floorplan_channel,engine-floorplan-check,\
	  ENGINE_FLOORPLAN_LAYOUT=$(CASES_DIR)/engine_floorplan_channel/smj_engine.def)

# result pin on the west edge
# The apostrophe of the expected line stands as a dot, since run_case quotes the expression.
cases_expected_engine_floorplan_result_pin = ^engine_floorplan smj_engine: FAIL, 1 of [0-9]+ placed ports off their \
  sides, first res0_tdata\[0\] on the west edge at y [0-9.]+, not the east edge.s upper half; the other 7 of 8 items pass$$

engine-floorplan-case-result-pin:
	$(call make_case,engine_floorplan_result_pin,$(CASES_FAULTS) pin-west --layout $(ENGINE_FLOORPLAN_CASE_START) \
	  --pin '$(ENGINE_FLOORPLAN_CASE_PIN)' --output $(CASES_DIR)/engine_floorplan_result_pin/smj_engine.def)
	$(call run_case,engine_floorplan_result_pin,engine-floorplan-check,\
	  ENGINE_FLOORPLAN_LAYOUT=$(CASES_DIR)/engine_floorplan_result_pin/smj_engine.def)

# die over the area limit
# The die grows by whole rows until it passes the limit in force, and the north pins move up with its edge. A start
# already over the limit makes no case.
cases_expected_engine_floorplan_die_area = ^engine_floorplan smj_engine: FAIL, die area [0-9.]+ um2 over [0-9.]+ um2; \
  the other 7 of 8 items pass$$

engine-floorplan-case-die-area:
	$(call make_case,engine_floorplan_die_area,$(CASES_FAULTS) die-taller --layout $(ENGINE_FLOORPLAN_CASE_START) \
	  --area-limit $(ENGINE_DIE_AREA_MAX_UM2) --output $(CASES_DIR)/engine_floorplan_die_area/smj_engine.def)
	$(call run_case,engine_floorplan_die_area,engine-floorplan-check,\
	  ENGINE_FLOORPLAN_LAYOUT=$(CASES_DIR)/engine_floorplan_die_area/smj_engine.def)

ENGINE_FLOORPLAN_CASE_TARGETS = engine-floorplan-case-channel engine-floorplan-case-result-pin \
  engine-floorplan-case-die-area

# Every case runs, and the target fails when any of them fails.
engine-floorplan-cases:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(ENGINE_FLOORPLAN_CASE_TARGETS)

.PHONY: engine-floorplan-cases $(ENGINE_FLOORPLAN_CASE_TARGETS)
