+incdir+tb
model/smj_model_pkg.sv
tb/smj_bench_pkg.sv
tb/smj_engine_tb.sv
