# cell breakdown
# The targets take run_check and the layouts from checks/checks.mk, so this file is included after it. The tables name
# the runs given here, and the top's total counts the lane's cells from the lane's own breakdown.
BREAKDOWN_LANE_RUN ?=
BREAKDOWN_ENGINE_RUN ?=

cell-breakdown-lane:
	$(call run_check,cell_breakdown,lane,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_LANE_LAYOUT) \
	  BREAKDOWN_RUN="$(BREAKDOWN_LANE_RUN)" BREAKDOWN_OUTPUT=$(CHECKS_DIR)/lane/cell_breakdown)

cell-breakdown-engine: cell-breakdown-lane
	$(call run_check,cell_breakdown,engine,$(CHECKS_OPENROAD),CHECK_LAYOUT=$(CHECKS_ENGINE_LAYOUT) $(checks_engine_views) \
	  BREAKDOWN_RUN="$(BREAKDOWN_ENGINE_RUN)" BREAKDOWN_OUTPUT=$(CHECKS_DIR)/engine/cell_breakdown \
	  BREAKDOWN_BLOCKS=$(CHECKS_DIR)/lane/cell_breakdown.figures)

cell-breakdown: cell-breakdown-engine
	@cat $(CHECKS_DIR)/engine/cell_breakdown.md

.PHONY: cell-breakdown cell-breakdown-lane cell-breakdown-engine
