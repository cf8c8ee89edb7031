include tools/bench.mk

BENCH_DIR := build/bench
BENCH_LISTS := -f rtl/rtl.f -f tb/cells.f -f tb/bench.f
BENCH_SOURCES = $(shell cat rtl/rtl.f tb/cells.f tb/bench.f | grep -v '^+') tb/smj_engine_tests.svh
BENCH_PERIOD := +period_ns=1.111
BENCH_SIMULATOR_DIR := $(BENCH_DIR)/$(BENCH_SIMULATOR_NAME)

BENCH_RUNS := workload joins-1 joins-3 groups latency rate discards backpressure registers counters \
	resets-1 resets-2

bench_plusargs_workload := +test=workload
bench_plusargs_joins-1 := +test=joins +seed=1 +rounds=2
bench_plusargs_joins-3 := +test=joins +seed=3
bench_plusargs_groups := +test=groups,unsorted
bench_plusargs_latency := +test=latency
bench_plusargs_rate := +test=rate
bench_plusargs_discards := +test=discards +seed=1 +rounds=2
bench_plusargs_backpressure := +test=backpressure
bench_plusargs_registers := +test=registers
bench_plusargs_counters := +test=counters
bench_plusargs_resets-1 := +test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11
bench_plusargs_resets-2 := +test=resets,reset_access +seed=2 +verilator+rand+reset+1

bench_seed = $(or $(word 2,$(subst =, ,$(filter +seed=%,$(bench_plusargs_$(1))))),1)

VERILATOR_BENCH := $(BENCH_DIR)/verilator/obj/smj_engine_tb

# A run passes on exit 0 with BENCH PASS as its last line and no failure reported before it.
# The lines that Verilator prints as it exits begin with a dash.
define bench_verdict
if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] \
	&& ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' -e 'Assertion failed' $(BENCH_SIMULATOR_FAILURES) $(1); \
	then echo pass; else echo fail; fi
endef

.PHONY: bench throughput

bench: $(BENCH_RUNS:%=$(BENCH_SIMULATOR_DIR)/%.result) $(BENCH_RUNS:%=$(BENCH_DIR)/verilator/%.result)
	@printf '%-14s %-10s %-10s\n' run $(BENCH_SIMULATOR_NAME) verilator
	@for run in $(BENCH_RUNS); do \
		printf '%-14s %-10s %-10s\n' $$run "$$(cat $(BENCH_SIMULATOR_DIR)/$$run.result)" \
			"$$(cat $(BENCH_DIR)/verilator/$$run.result)"; \
	done
	@! grep -q fail $(BENCH_SIMULATOR_DIR)/*.result $(BENCH_DIR)/verilator/*.result

$(BENCH_SIMULATOR_DIR)/%.result: $(BENCH_SOURCES) tools/bench.mk
	@mkdir -p $(@D)
	@start=$$(date +%s.%N); \
	$(BENCH_SIMULATOR) $(BENCH_LISTS) $(call bench_simulator_seed,$(call bench_seed,$*)) \
		$(bench_simulator_start_$*) $(bench_plusargs_$*) $(BENCH_PERIOD) > $(@:.result=.log) 2>&1; \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v now=$$(date +%s.%N) 'BEGIN { printf "%.1f", now - start }'); \
	echo "$$($(call bench_verdict,$(@:.result=.log))) $${seconds}s" > $@

$(VERILATOR_BENCH): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal --top-module smj_engine_tb \
		$(BENCH_LISTS) -Mdir $(BENCH_DIR)/verilator/obj -o smj_engine_tb > $(BENCH_DIR)/verilator/build.log 2>&1 \
		|| { grep -m 20 -e '%Error' -e 'error:' $(BENCH_DIR)/verilator/build.log; exit 1; }

$(BENCH_DIR)/verilator/%.result: $(VERILATOR_BENCH)
	@start=$$(date +%s.%N); \
	$(VERILATOR_BENCH) $(bench_plusargs_$*) $(BENCH_PERIOD) > $(@:.result=.log) 2>&1; \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v now=$$(date +%s.%N) 'BEGIN { printf "%.1f", now - start }'); \
	echo "$$($(call bench_verdict,$(@:.result=.log))) $${seconds}s" > $@

# the throughput runs take the result FIFO at both ends of its accepted depths
BENCH_DEPTHS := 4 10
BENCH_FIGURES := workload:engine_tuples_per_kcycle:min:1995 rate:lane_records_per_kcycle:min:995 \
	rate:lane_tuples_per_kcycle:min:995 latency:lane_latency_cycles:max:10

throughput: $(foreach depth,$(BENCH_DEPTHS),$(foreach run,workload rate latency,$(BENCH_DIR)/throughput/$(depth)/$(run).log))
	@printf '%-6s %-26s %-8s %-10s %-7s %s\n' depth figure value bound figure run
	@failed=0; \
	for depth in $(BENCH_DEPTHS); do \
		for entry in $(BENCH_FIGURES); do \
			run=$${entry%%:*}; rest=$${entry#*:}; name=$${rest%%:*}; rest=$${rest#*:}; \
			kind=$${rest%%:*}; bound=$${rest#*:}; \
			log=$(BENCH_DIR)/throughput/$$depth/$$run.log; \
			value=$$(awk -v name=$$name '$$1 == "FIGURE" && $$2 == name { value = $$3 } END { print value }' $$log); \
			figure=pass; \
			if [ -z "$$value" ]; then figure=fail; value=missing; \
			elif [ $$kind = min ] && [ $$value -lt $$bound ]; then figure=fail; \
			elif [ $$kind = max ] && [ $$value -gt $$bound ]; then figure=fail; fi; \
			status=$$(cat $$log.status); \
			verdict=$$($(call bench_verdict,$$log)); \
			printf '%-6s %-26s %-8s %-10s %-7s %s\n' $$depth $$name $$value "$$kind $$bound" $$figure $$verdict; \
			[ $$figure = pass ] && [ $$verdict = pass ] || failed=1; \
		done; \
	done; \
	exit $$failed

$(BENCH_DIR)/throughput/%.log: $(BENCH_SOURCES) tools/bench.mk
	@mkdir -p $(@D)
	$(BENCH_SIMULATOR) +define+SMJ_RESULT_FIFO_DEPTH=$(notdir $(*D)) $(BENCH_LISTS) $(call bench_simulator_seed,1) \
		$(bench_plusargs_$(notdir $*)) $(BENCH_PERIOD) > $@ 2>&1; echo $$? > $@.status
