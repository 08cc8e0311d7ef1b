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
# Testbench folder; the ECO's bench is a patched copy
BENCH_TB ?= tb
BENCH_PACKAGES = $(BENCH_TB)/rtr_ref_pkg.sv $(BENCH_TB)/rtr_tb_pkg.sv
BENCH_MODELS = $(BENCH_TB)/rtr_tb_clock.sv $(BENCH_TB)/rtr_tb_link.sv $(BENCH_TB)/rtr_tb_nic.sv
BENCH_SOURCES = $(BENCH_PACKAGE) $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGE),$(BENCH_RTL)) $(BENCH_MODELS)

# One run per entry; test:seed adds +seed
BENCH_RUNS := workload predict crc reset_core reset_rx reset_tx credits nic_class config ppm \
    random:3 kill_order resync_kill exchange_keep predict_pair

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps --threads 1 -j $(BENCH_THREADS) \
    -Wno-fatal -Wno-lint -Wno-style

.PHONY: bench bench-build bench-latency

$(BENCH_DIR)/rtr_tb/Vrtr_tb: $(BENCH_SOURCES) $(BENCH_TB)/rtr_tb.sv
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building rtr_tb"
	@$(VERILATOR) $(BENCH_FLAGS) --top-module rtr_tb -Mdir $(BENCH_DIR)/rtr_tb \
	    $(BENCH_SOURCES) $(BENCH_TB)/rtr_tb.sv > $(BENCH_DIR)/rtr_tb.build.log 2>&1 \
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

# The measured run must pass and print its figure. Two bad inputs must then fail: a limit one
# cycle below the figure, and a configuration without prediction, which measures no hit.
LATENCY_BENCH = $(BENCH_DIR)/latency_tb/Vlatency_tb
LATENCY_LAST = grep -v '^- ' $(1) | tail -n 1

bench-latency: $(BENCH_DIR)/latency_tb/Vlatency_tb
	@$(LATENCY_BENCH) > $(BENCH_DIR)/latency.log 2>&1; \
	figure=$$(sed -n 's/^FIGURE hit_latency_cycles \([0-9][0-9]*\)$$/\1/p' $(BENCH_DIR)/latency.log); \
	last=$$($(call LATENCY_LAST,$(BENCH_DIR)/latency.log)); \
	grep '^FIGURE' $(BENCH_DIR)/latency.log; \
	echo "latency      $$last"; \
	if [ "$$last" != "BENCH PASS" ] || [ -z "$$figure" ]; then \
	    echo "latency      FAIL: no passing run with a figure"; exit 1; fi; \
	tight=$$((figure - 1)); \
	$(LATENCY_BENCH) +limit_cycles=$$tight > $(BENCH_DIR)/latency_tight.log 2>&1; \
	last=$$($(call LATENCY_LAST,$(BENCH_DIR)/latency_tight.log)); \
	if [ "$$last" != "BENCH FAIL" ] || ! grep -q "more than $$tight\$$" $(BENCH_DIR)/latency_tight.log; then \
	    echo "latency      self-test FAIL: a limit of $$tight cycles did not fail the run"; exit 1; fi; \
	echo "latency      self-test: a limit of $$tight cycles fails as it must"; \
	$(LATENCY_BENCH) +predict_en=00 > $(BENCH_DIR)/latency_unpredicted.log 2>&1; \
	last=$$($(call LATENCY_LAST,$(BENCH_DIR)/latency_unpredicted.log)); \
	if [ "$$last" != "BENCH FAIL" ] || ! grep -q "no latency was measured" $(BENCH_DIR)/latency_unpredicted.log \
	    || grep -q '^FIGURE' $(BENCH_DIR)/latency_unpredicted.log; then \
	    echo "latency      self-test FAIL: a run without predicted hits did not fail"; exit 1; fi; \
	echo "latency      self-test: a run without predicted hits fails as it must"
