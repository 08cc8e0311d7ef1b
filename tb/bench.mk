# Router testbench in Verilator

BENCH_DIR ?= build/t
BENCH_THREADS := 4
BENCH_PERIOD_NS := 0.8889
VERILATOR ?= verilator

# RTL with the memory models, package first
BENCH_PACKAGE := rtl/common/rtr_pkg.sv
BENCH_RTL ?= $(BENCH_PACKAGE) \
    $(filter-out $(BENCH_PACKAGE),$(wildcard rtl/common/*.sv)) \
    $(wildcard rtl/macros/*.sv rtl/port/*.sv rtl/top/*.sv)
BENCH_PACKAGES := tb/rtr_ref_pkg.sv tb/rtr_tb_pkg.sv
BENCH_MODELS := tb/rtr_tb_clock.sv tb/rtr_tb_link.sv tb/rtr_tb_nic.sv
BENCH_SOURCES = $(BENCH_PACKAGE) $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGE),$(BENCH_RTL)) $(BENCH_MODELS)

# One run per entry; test:seed adds +seed
BENCH_RUNS := workload predict crc reset_core reset_rx reset_tx credits nic_class config ppm \
    random:3

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps --threads 1 -j $(BENCH_THREADS) \
    -Wno-fatal -Wno-lint -Wno-style

.PHONY: bench bench-build bench-latency

$(BENCH_DIR)/rtr_tb/Vrtr_tb: $(BENCH_SOURCES) tb/rtr_tb.sv
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building rtr_tb"
	@$(VERILATOR) $(BENCH_FLAGS) --top-module rtr_tb -Mdir $(BENCH_DIR)/rtr_tb \
	    $(BENCH_SOURCES) tb/rtr_tb.sv > $(BENCH_DIR)/rtr_tb.build.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/rtr_tb.build.log; false; }

bench-build: $(BENCH_DIR)/rtr_tb/Vrtr_tb

# Run every entry from the project root; the last line of a passing run is BENCH PASS.
# The simulator's own closing lines start with "- " and are skipped.
bench: $(BENCH_DIR)/rtr_tb/Vrtr_tb
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    test=$${run%%:*}; args="+test=$$test"; name=$$test; \
	    case $$run in *:*) args="$$args +seed=$${run#*:}"; name="$${test}_$${run#*:}";; esac; \
	    $(BENCH_DIR)/rtr_tb/Vrtr_tb $$args +period_ns=$(BENCH_PERIOD_NS) \
	        > $(BENCH_DIR)/$$name.log 2>&1; \
	    last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	    figure=$$(grep '^FIGURE port_throughput_pct' $(BENCH_DIR)/$$name.log); \
	    printf '%-12s %s %s\n' "$$name" "$$last" "$$figure"; \
	    if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Latency of a predicted hit; it probes inside the design, so it is not one of the runs above
$(BENCH_DIR)/latency_tb/Vlatency_tb: $(BENCH_SOURCES) tests/latency/latency_tb.sv
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building latency_tb"
	@$(VERILATOR) $(BENCH_FLAGS) --top-module latency_tb -Mdir $(BENCH_DIR)/latency_tb \
	    $(BENCH_SOURCES) tests/latency/latency_tb.sv > $(BENCH_DIR)/latency_tb.build.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/latency_tb.build.log; false; }

bench-latency: $(BENCH_DIR)/latency_tb/Vlatency_tb
	@$(BENCH_DIR)/latency_tb/Vlatency_tb > $(BENCH_DIR)/latency.log 2>&1; \
	grep '^FIGURE' $(BENCH_DIR)/latency.log; \
	last=$$(grep -v '^- ' $(BENCH_DIR)/latency.log | tail -n 1); \
	echo "latency      $$last"; \
	[ "$$last" = "BENCH PASS" ]
