# the team's simulator for the bench, beside Verilator
BENCH_SIMULATOR_NAME := poppy
BENCH_SIMULATOR := poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps --top smj_engine_tb
bench_simulator_seed = --seed $(1)

# the reset runs start the design from a random state and from all ones
bench_simulator_start_resets-1 := --two-state=random:11 --two-state-module smj_engine
bench_simulator_start_resets-2 := --two-state=1 --two-state-module smj_engine

# its report of a failed assertion
BENCH_SIMULATOR_FAILURES := -e 'ProcAssertFail'
