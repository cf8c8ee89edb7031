# core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# functional mode
# test_mode low leaves the SRAMs' chip enables to the logic.
set_case_analysis 0 [get_ports test_mode]
# scan_en low holds every scan flop on its functional input and leaves each clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]

# design rules
set_max_transition 110 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram_256x64 has a typical view only, so its delays are derated by 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# The budgets are the engine's measured time at each pin group on the grade's final top with margin, as the constraints
# document derives them in section 1.0 GHz grade. A negative minimum output budget is the time that the engine's
# capturing registers need the lane's output held after the lane's mean clock arrival.

# input streams
set outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {outer_tdata outer_tvalid outer_tlast outer_tuser inner_tdata inner_tvalid inner_tlast inner_tuser}]
set_input_delay {*}$outside -max 360 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set stream_outputs [get_ports {outer_tready inner_tready}]
set_output_delay {*}$outside -max 390 $stream_outputs
set_output_delay {*}$outside -min -30 $stream_outputs

# reset
set_input_delay {*}$outside -max 230 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# result stream
set result_inputs [get_ports res_tready]
set_input_delay {*}$outside -max 410 $result_inputs
set_input_delay {*}$outside -min 10 $result_inputs
set result_outputs [get_ports {res_tdata res_tvalid res_tlast res_tuser}]
set_output_delay {*}$outside -max 550 $result_outputs
set_output_delay {*}$outside -min -40 $result_outputs

# configuration and status
set config_inputs [get_ports {cfg_join_type cfg_command cfg_select cfg_write cfg_write_data}]
set_input_delay {*}$outside -max 650 $config_inputs
set_input_delay {*}$outside -min 60 $config_inputs
set status_outputs [get_ports {stat_data stat_busy stat_overflow}]
set_output_delay {*}$outside -max 720 $status_outputs
set_output_delay {*}$outside -min -30 $status_outputs

# scan and test
set test_inputs [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$outside -max 620 $test_inputs
set_input_delay {*}$outside -min 40 $test_inputs
set test_outputs [get_ports scan_out]
set_output_delay {*}$outside -max 660 $test_outputs
set_output_delay {*}$outside -min -10 $test_outputs
