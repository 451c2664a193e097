# Top-level testbench on Verilator

BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BENCH_DIR := $(BENCH_ROOT)/build/bench
BENCH_TOP := gap_recovery_tb
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1.111

# Packages first, then the modules; the macro and clock-gate models stand in for the kit's cells
BENCH_RTL ?= $(wildcard $(BENCH_ROOT)/rtl/*_pkg.sv) \
             $(filter-out %_pkg.sv,$(wildcard $(BENCH_ROOT)/rtl/*.sv))
BENCH_MODELS := $(wildcard $(BENCH_ROOT)/sim/macros/*.v) $(wildcard $(BENCH_ROOT)/sim/cells/*.v)
BENCH_SOURCES := $(addprefix $(BENCH_ROOT)/tb/,gap_recovery_tb_pkg.sv stream_source.sv stream_sink.sv \
                   rewinder_model.sv snapshot_sink.sv ring_master.sv traffic_tests.sv gap_tests.sv \
                   recovery_tests.sv control_tests.sv rule_tests.sv gap_recovery_tb.sv)

BENCH_RUNS := workload latency gaps races retries hold heap stall ring core_reset ring_reset backpressure

.PHONY: sim bench-build

bench-build: $(BENCH_DIR)/V$(BENCH_TOP)

$(BENCH_DIR)/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	  -o $@ $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Each run from the project's root, as sign-off runs it; the last line is the verdict
sim: $(BENCH_DIR)/V$(BENCH_TOP)
	@cd $(BENCH_ROOT) && failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/V$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf '%-13s %6d ms  %s\n' $$run $$elapsed "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
