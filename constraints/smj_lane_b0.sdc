# A0 constraints
source [file join [file dirname [info script]] smj_lane.sdc]

# core clock
# Test-chip correlation for the B0 stepping doubled the hold uncertainty from 5 to 10 ps.
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# design rules
# The same correlation lowered the data-net transition limit from 150 to 110 ps. Clock paths keep their 80 ps.
set_max_transition 110 [current_design]
