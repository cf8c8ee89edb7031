# The including Makefile keeps its own default goal.
cases_default_goal := $(.DEFAULT_GOAL)

CASES_DIR = build/cases
CASES_FAULTS = python3 -B tests/cases/faults.py
CASES_HOLD_REPAIR = openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit tests/cases/hold_repair.tcl

# $(1) is the case and $(2) the command that writes its bad input into the case's folder. The command's line that
# begins with 'fault:' says what it changed.
define make_case
	@rm -rf $(CASES_DIR)/$(1) && mkdir -p $(CASES_DIR)/$(1)
	@$(2) > $(CASES_DIR)/$(1)/fault.log 2>&1 \
	  || { tail -n 5 $(CASES_DIR)/$(1)/fault.log; echo "$(1) case: FAIL, its bad input was not made"; exit 1; }
	@echo "$(1) case: $$(grep -h -m 1 '^fault: ' $(CASES_DIR)/$(1)/fault.log | cut -d ' ' -f 2-)"
endef

# $(1) is the case, $(2) the check's target and $(3) the check's inputs. The case passes when the check exits
# non-zero and its result line matches cases_expected_$(1), an extended regular expression, so that a crash or a
# missing input does not pass.
define run_case
	@$(MAKE) --no-print-directory $(2) CHECKS_DIR=$(CASES_DIR)/$(1) $(3) > $(CASES_DIR)/$(1)/check.log 2>&1; \
	  status=$$?; result=$$(grep -h -E '^[a-z0-9_]+ .*: (pass|FAIL), ' $(CASES_DIR)/$(1)/check.log | tail -n 1); \
	  if [ $$status -ne 0 ] && printf '%s\n' "$$result" | grep -q -E -e '$(cases_expected_$(1))'; then \
	    echo "$(1) case: pass, the check fails with: $$result"; \
	  else \
	    echo "$(1) case: FAIL, the check ended with status $$status and '$${result:-no result line}'"; \
	    exit 1; \
	  fi
endef

# SLVT share
# The first LVT cells of the lane's layout become SLVT, one cell more than the check's limit allows.
cases_slvt_limit := $(shell sed -n 's/^set share_limit //p' checks/slvt_share.tcl)
cases_expected_slvt_share = ^slvt_share .*: FAIL, [0-9]+ of [0-9]+ standard cells are SLVT

own-checks-selftest-slvt-share:
	$(call make_case,slvt_share,$(CASES_FAULTS) slvt --layout $(CHECKS_LANE_LAYOUT) --share $(cases_slvt_limit) \
	  --output $(CASES_DIR)/slvt_share/smj_lane.def)
	$(call run_case,slvt_share,slvt-share-lane,CHECKS_LANE_LAYOUT=$(CASES_DIR)/slvt_share/smj_lane.def)

# hold buffers
# The lane's hold buffers are removed and hold is repaired again at 20 ps, twice the flow's margin.
cases_expected_hold_buffers = ^hold_buffers .*: FAIL, [0-9]+ hold buffers take

own-checks-selftest-hold-buffers:
	$(call make_case,hold_buffers,CASE_LAYOUT=$(CHECKS_LANE_LAYOUT) CASE_SDC=constraints/smj_lane.sdc CASE_HOLD_MARGIN=20 \
	  CASE_OUTPUT=$(CASES_DIR)/hold_buffers/smj_lane $(CASES_HOLD_REPAIR))
	$(call run_case,hold_buffers,hold-buffers-lane,CHECKS_LANE_LAYOUT=$(CASES_DIR)/hold_buffers/smj_lane.def)

# clock-tree pin slew
# The leaf clock buffer of the lane's slowest clock pin at A0 becomes the smallest buffer, under the same routed
# wires.
CASES_CLOCK_SLEW_REGISTER = u_counters.counter[1][28]$$_SDFFE_PP0P_
cases_expected_clock_slew = ^clock_slew .*: FAIL, worst clock slew [0-9.]+ ps at .*, [1-9][0-9]* slews over

own-checks-selftest-clock-slew:
	$(call make_case,clock_slew,$(CASES_FAULTS) clock-driver --input $(CHECKS_LANE_LAYOUT) \
	  --register '$(CASES_CLOCK_SLEW_REGISTER)' --cell BUFx2 --output $(CASES_DIR)/clock_slew/smj_lane.def)
	$(call run_case,clock_slew,clock-slew-lane,CHECKS_LANE_LAYOUT=$(CASES_DIR)/clock_slew/smj_lane.def)

# B0 readiness
# The lane's hold buffers are removed and hold is repaired again to no margin, so that every end that missed hold
# is left short of B0's.
cases_expected_b0_readiness = ^b0_readiness .*: FAIL, [0-9]+ data nets over [0-9]+ ps and [0-9]+ hold endpoints

own-checks-selftest-b0-readiness:
	$(call make_case,b0_readiness,CASE_LAYOUT=$(CHECKS_LANE_LAYOUT) CASE_SDC=constraints/smj_lane.sdc CASE_HOLD_MARGIN=0 \
	  CASE_OUTPUT=$(CASES_DIR)/b0_readiness/smj_lane $(CASES_HOLD_REPAIR))
	$(call run_case,b0_readiness,b0-readiness-lane,CHECKS_LANE_LAYOUT=$(CASES_DIR)/b0_readiness/smj_lane.def \
	  CHECKS_LANE_SPEF=$(CASES_DIR)/b0_readiness/smj_lane.spef)

# core skew
# The top's leaf clock buffer of its latest core register at A0 becomes the smallest delay cell.
CASES_CORE_SKEW_REGISTER = u_result_merge.g_transit[2].u_transit_slice.skid_entry[22]$$_DFF_P_
cases_expected_core_skew = ^core_skew .*: FAIL, core_clk skew [0-9.]+ ps at SS

own-checks-selftest-core-skew:
	$(call make_case,core_skew,$(CASES_FAULTS) clock-driver --input $(CHECKS_ENGINE_NETLIST) --top smj_engine \
	  --register '$(CASES_CORE_SKEW_REGISTER)' --cell HB1xp67 --output $(CASES_DIR)/core_skew/smj_engine.v)
	$(call run_case,core_skew,core-skew,CHECKS_ENGINE_NETLIST=$(CASES_DIR)/core_skew/smj_engine.v)

# flat timing
# Every hold buffer of the lane's final netlist becomes a plain buffer, under the same parasitics.
cases_expected_flat_timing = ^flat_timing .*: FAIL, worst slack .* hold -[0-9.]+ ps

own-checks-selftest-flat-timing:
	$(call make_case,flat_timing,$(CASES_FAULTS) plain-hold --input $(CHECKS_LANE_NETLIST) --top smj_lane \
	  --output $(CASES_DIR)/flat_timing/smj_lane.v)
	$(call run_case,flat_timing,flat-timing,CHECKS_LANE_NETLIST=$(CASES_DIR)/flat_timing/smj_lane.v)

# four-state reset
# The lane's outer_tready register loads its own state, so that reset never reaches it.
CASES_FOUR_STATE_REGISTER = u_outer_input.tready$$_SDFF_PP0_
cases_expected_four_state = ^four_state .*: FAIL, .*FOUR-STATE FAIL: [1-9][0-9]* unknown control outputs

own-checks-selftest-four-state:
	$(call make_case,four_state,$(CASES_FAULTS) reset-cut --input $(CHECKS_LANE_SYNTH) --top smj_lane \
	  --register '$(CASES_FOUR_STATE_REGISTER)' --output $(CASES_DIR)/four_state/smj_lane.v)
	$(call run_case,four_state,four-state-lane,CHECKS_LANE_SYNTH=$(CASES_DIR)/four_state/smj_lane.v)

# hand-off timing session
# A copy of the A0 lane's hand-off whose func constraints are tests/cases/handoff_session/smj_lane_func.sdc, a file
# that sources another which the hand-off does not hold. The case needs a built hand-off in HANDOFF_DIR and is left
# out of own-checks-selftest for that reason.
cases_handoff_session = $(CASES_DIR)/handoff_session/handoff
cases_handoff_session_lane = $(cases_handoff_session)/a0/smj_lane
cases_expected_handoff_session = ^timing_session a0 smj_lane func SS: FAIL, smj_lane_func.sdc: .*read file "port_budgets.tcl"
cases_handoff_session_fault = { mkdir -p $(cases_handoff_session_lane) \
  && cp $(HANDOFF_DIR)/timing_session.tcl $(cases_handoff_session) \
  && cp $(HANDOFF_DIR)/a0/smj_lane/smj_lane.v $(HANDOFF_DIR)/a0/smj_lane/smj_lane_SS.spef $(cases_handoff_session_lane) \
  && cp tests/cases/handoff_session/smj_lane_func.sdc $(cases_handoff_session_lane) \
  && echo 'fault: smj_lane_func.sdc of A0 sources port_budgets.tcl, which the hand-off does not hold'; }

own-checks-selftest-handoff-session:
	$(call make_case,handoff_session,$(cases_handoff_session_fault))
	$(call run_case,handoff_session,handoff-session,HANDOFF_SESSION_DIR=$(cases_handoff_session) \
	  HANDOFF_SESSION="a0 smj_lane func SS")

.PHONY: own-checks-selftest-handoff-session

CASES_TARGETS = own-checks-selftest-slvt-share own-checks-selftest-hold-buffers own-checks-selftest-clock-slew \
  own-checks-selftest-b0-readiness own-checks-selftest-core-skew own-checks-selftest-flat-timing \
  own-checks-selftest-four-state

# Every case runs, and the target fails when any of them fails.
own-checks-selftest:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(CASES_TARGETS)

.PHONY: own-checks-selftest $(CASES_TARGETS)

.DEFAULT_GOAL := $(cases_default_goal)
