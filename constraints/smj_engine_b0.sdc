# A0 constraints
source [file join [file dirname [info script]] smj_engine.sdc]

# core and configuration clocks
# Test-chip correlation for the B0 stepping doubled the hold uncertainty from 5 to 10 ps.
set_clock_uncertainty -hold 10 [get_clocks {core_clk cfg_clk}]

# between the clocks
# The 25 ps that the clock edges may stand apart at the ports stay on top of the B0 hold uncertainty of 10 ps.
set_clock_uncertainty -hold 35 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 35 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# design rules
# The same correlation lowered the data-net transition limit from 150 to 110 ps. Clock paths keep their 80 ps.
set_max_transition 110 [current_design]
