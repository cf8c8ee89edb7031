# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 5 [get_clocks scan_clk]

# shift mode
# test_mode high puts clk on the configuration registers through the clock multiplexer and bypasses both reset synchronizers, so every register shifts on scan_clk.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every scan flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# design rules
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# every port
# cfg_clk carries no clock here and reaches nothing past the multiplexer, and the resets act through their bypass, so each port gets an ordinary budget.
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0 $outputs
