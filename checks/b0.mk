CHECKS_B0_DIR ?= build/checks_b0

# The B0 folders, their constraints and the A0 layouts that the ECO started from are named in the ECO's make include.
# The checks of the routed layouts run again with every input taken from B0. The B0 readiness check is left out,
# because it forecasts B0's changes from an A0 layout and the change count below measures them. The four-state
# simulation is left out too, because it reads the synthesized netlists, which B0 shares with A0.
checks_b0_inputs = CHECKS_DIR=$(CHECKS_B0_DIR) \
  CHECKS_LANE_LAYOUT=$(LANE_B0_DIR)/7_final.def CHECKS_ENGINE_LAYOUT=$(ENGINE_B0_DIR)/7_final.def \
  CHECKS_LANE_NETLIST=$(LANE_B0_DIR)/7_final.v CHECKS_ENGINE_NETLIST=$(ENGINE_B0_DIR)/7_final.v \
  CHECKS_LANE_SPEF=$(LANE_B0_DIR)/7_final_CORNER.spef CHECKS_ENGINE_SPEF=$(ENGINE_B0_DIR)/7_final_CORNER.spef \
  CHECKS_LANE_VIEWS=$(LANE_B0_VIEW_DIR) CHECKS_LANE_MODES="func $(LANE_B0_SDC) shift $(LANE_B0_SHIFT_SDC)" \
  CHECKS_ENGINE_MODES="func $(ENGINE_B0_SDC) shift $(ENGINE_B0_SHIFT_SDC)"
checks_b0_targets = $(filter-out b0-readiness-% four-state-%,$(CHECKS_TARGETS)) \
  frozen-layout-lane frozen-layout-engine change-count-lane change-count-engine

# B0 against A0
# The A0 top is read with the lane views that it was built on.
checks_b0_lane_pair = CHECK_START=$(LANE_B0_START)/7_final.def CHECK_LAYOUT=$(LANE_B0_DIR)/7_final.def
checks_b0_engine_pair = CHECK_START=$(ENGINE_B0_START)/7_final.def \
  CHECK_START_LEFS=$(ENGINE_B0_START)/lane_views/smj_lane.lef CHECK_LAYOUT=$(ENGINE_B0_DIR)/7_final.def \
  CHECK_LEFS=$(LANE_B0_VIEW_DIR)/smj_lane.lef

frozen-layout-lane frozen-layout-engine change-count-lane change-count-engine: CHECKS_DIR = $(CHECKS_B0_DIR)

# macro places and supply wires
frozen-layout-lane:
	$(call run_check,frozen_layout,lane,$(CHECKS_OPENROAD),$(checks_b0_lane_pair))

frozen-layout-engine:
	$(call run_check,frozen_layout,engine,$(CHECKS_OPENROAD),$(checks_b0_engine_pair))

# change count
change-count-lane:
	$(call run_check,change_count,lane,$(CHECKS_OPENROAD),$(checks_b0_lane_pair) \
	  CHECK_REPORT=$(CHECKS_DIR)/lane/change_count.txt)

change-count-engine:
	$(call run_check,change_count,engine,$(CHECKS_OPENROAD),$(checks_b0_engine_pair) \
	  CHECK_REPORT=$(CHECKS_DIR)/engine/change_count.txt)

frozen-layout: frozen-layout-lane frozen-layout-engine
change-count: change-count-lane change-count-engine

# Every check runs, and the target fails when any of them fails.
own-checks-b0:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(checks_b0_targets) $(checks_b0_inputs)

.PHONY: own-checks-b0 frozen-layout change-count frozen-layout-lane frozen-layout-engine change-count-lane \
  change-count-engine
