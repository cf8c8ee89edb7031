rtl/smj_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/lane_input.sv
rtl/lane_compare.sv
rtl/group_loader.sv
rtl/group_replayer.sv
rtl/lane_emitter.sv
rtl/result_fifo.sv
rtl/lane_counters.sv
rtl/smj_lane.sv
rtl/stream_slice.sv
rtl/result_merge.sv
rtl/axil_slave.sv
rtl/engine_regs.sv
rtl/smj_engine.sv
