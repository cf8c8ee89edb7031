# core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# configuration clock
# cfg_clk is clk divided by two in the chip's clock generator, so both clocks start at 0 and every path between them is timed.
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# between the clocks
# The rising edges of clk and cfg_clk may stand 25 ps apart at the ports, so that much is added to the uncertainty in both directions.
set_clock_uncertainty -setup 58 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 35 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 58 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 35 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# functional mode
# test_mode low keeps cfg_clk on the configuration registers and both reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports test_mode]
# scan_en low holds every scan flop on its functional input and leaves each clock gate to its enable.
set_case_analysis 0 [get_ports scan_en]
# The clock multiplexer's clk input is disabled as well, because the timer's clock network ignores case analysis and would count core_clk as a second clock on every configuration register.
set_disable_timing -from A2 -to Y [get_cells u_cfg_clock_mux.u_select]

# design rules
set_max_transition 110 [current_design]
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

# fabric streams
set outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {outer_tdata outer_tvalid outer_tlast outer_tuser inner_tdata inner_tvalid inner_tlast inner_tuser}]
set_input_delay {*}$outside -max 450 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set stream_outputs [get_ports {outer_tready inner_tready}]
set_output_delay {*}$outside -max 450 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# result streams
set result_inputs [get_ports {res0_tready res1_tready}]
set_input_delay {*}$outside -max 500 $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs
set result_outputs [get_ports {res0_tdata res0_tvalid res0_tlast res0_tuser res1_tdata res1_tvalid res1_tlast res1_tuser}]
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# scan and test
# In func mode the scan ports carry nothing and test_mode and scan_en are constants. They get 50 ps outside, which keeps them timed without taking time from the lanes' budgets.
set test_inputs [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$outside -max 50 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set test_outputs [get_ports scan_out]
set_output_delay {*}$outside -max 50 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# axi4-lite
set outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready}]
set_input_delay {*}$outside -max 900 $axil_inputs
set_input_delay {*}$outside -min 0 $axil_inputs
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid s_axil_arready s_axil_rdata s_axil_rresp s_axil_rvalid}]
set_output_delay {*}$outside -max 900 $axil_outputs
set_output_delay {*}$outside -min 0 $axil_outputs

# asynchronous resets
# rst_n reaches only the first stage of its synchronizer. The bound lets that stage see a release within one clk cycle of the port.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n may change at any time, so it has no hold check. The synchronizer takes care of its timing.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n reaches only the first stage of its synchronizer. The bound lets that stage see a release within one cfg_clk cycle of the port.
set_max_delay 2000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n may change at any time, so it has no hold check. The synchronizer takes care of its timing.
set_false_path -hold -from [get_ports cfg_rst_n]
