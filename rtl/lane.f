rtl/smj_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/lane_input.sv
rtl/lane_compare.sv
rtl/group_loader.sv
rtl/group_replayer.sv
rtl/lane_emitter.sv
rtl/result_fifo.sv
rtl/lane_counters.sv
rtl/smj_lane.sv
