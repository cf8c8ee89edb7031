{
  "top": "smj_lane",
  "files": [
    "rtl/smj_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_input.sv",
    "rtl/lane_compare.sv",
    "rtl/group_loader.sv",
    "rtl/group_replayer.sv",
    "rtl/lane_emitter.sv",
    "rtl/result_fifo.sv",
    "rtl/lane_counters.sv",
    "rtl/smj_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "smj_engine_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/stream_slice.sv",
      "rtl/result_merge.sv",
      "rtl/axil_slave.sv",
      "rtl/engine_regs.sv",
      "rtl/smj_engine.sv",
      "model/smj_model_pkg.sv",
      "tb/smj_bench_pkg.sv",
      "tb/smj_engine_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=joins +seed=1 +rounds=2",
      "+test=joins +seed=3",
      "+test=groups,unsorted",
      "+test=latency",
      "+test=rate",
      "+test=discards +seed=1 +rounds=2",
      "+test=backpressure",
      "+test=registers",
      "+test=counters",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets,reset_access +seed=2 +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/smj_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/smj_lane_1ghz.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
