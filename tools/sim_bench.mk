# Router testbench in poppy

# Include after tools/tools.mk and tb/bench.mk. The runs, sources and
# plusargs are those of the Verilator bench. The bench draws its traffic
# from its own generator (+seed), so the simulator's seed stays at 1.
SIM_BENCH_DIR ?= build/t-sim
SIM_BENCH_TIMEOUT := 600
SIM_BENCH_FLAGS := --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --seed 1 --timescale 1ns/1ps
SIM_BENCH_RUN = timeout $(SIM_BENCH_TIMEOUT) $(SIMULATOR) sim $(SIM_BENCH_FLAGS)

# Last line of the bench in a log. poppy's own closing lines start with
# "poppy: " and are skipped.
SIM_BENCH_LAST = grep -v '^poppy: ' $(1) | tail -n 1

.PHONY: sim-bench sim-bench-latency sim-bench-elab sim-bench-latency-elab

# Write the file list and elaborate once, so that a parse or elaboration
# error stops the target before the runs: top, testbench file
define sim_bench_elab
	@mkdir -p $(SIM_BENCH_DIR)
	@printf '%s\n' $(BENCH_SOURCES) $(2) > $(SIM_BENCH_DIR)/$(1).f
	@echo "sim-bench: elaborating $(1)"
	@$(SIMULATOR) elab $(SIM_BENCH_FLAGS) --top $(1) -f $(SIM_BENCH_DIR)/$(1).f \
	    > $(SIM_BENCH_DIR)/$(1).elab.log 2>&1 \
	    || { tail -n 30 $(SIM_BENCH_DIR)/$(1).elab.log; echo "sim-bench: $(1) does not elaborate"; false; }
endef

sim-bench-elab:
	$(call sim_bench_elab,rtr_tb,$(BENCH_TB)/rtr_tb.sv)

sim-bench-latency-elab:
	$(call sim_bench_elab,latency_tb,tests/latency/latency_tb.sv)

# Run every entry of BENCH_RUNS. A run passes when its last line is
# BENCH PASS and poppy exits 0. A failed assertion in the RTL is reported
# and the run goes on, so the bench can still print BENCH PASS, and only
# the exit status shows it.
sim-bench: sim-bench-elab
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    test=$${run%%:*}; args="+test=$$test"; name=$$test; \
	    case $$run in *:*) args="$$args +seed=$${run#*:}"; name="$${test}_$${run#*:}";; esac; \
	    start=$$(date +%s.%N); \
	    $(SIM_BENCH_RUN) --top rtr_tb -f $(SIM_BENCH_DIR)/rtr_tb.f $$args +period_ns=$(BENCH_PERIOD_NS) \
	        > $(SIM_BENCH_DIR)/$$name.log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	    last=$$($(call SIM_BENCH_LAST,$(SIM_BENCH_DIR)/$$name.log)); \
	    figure=$$(grep '^FIGURE port_throughput_pct' $(SIM_BENCH_DIR)/$$name.log); \
	    case $$status in 0) note="";; 124) note="(timed out after $(SIM_BENCH_TIMEOUT) s)";; *) note="(exit $$status)";; esac; \
	    printf '%-12s %6s s  %s\n' "$$name" "$$seconds" "$$(echo $$last $$figure $$note)"; \
	    if [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Latency bench and its two runs that must fail, checked as in bench-latency
SIM_LATENCY_RUN = $(SIM_BENCH_RUN) --top latency_tb -f $(SIM_BENCH_DIR)/latency_tb.f

sim-bench-latency: sim-bench-latency-elab
	@start=$$(date +%s.%N); \
	$(SIM_LATENCY_RUN) > $(SIM_BENCH_DIR)/latency.log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	figure=$$(sed -n 's/^FIGURE hit_latency_cycles \([0-9][0-9]*\)$$/\1/p' $(SIM_BENCH_DIR)/latency.log); \
	last=$$($(call SIM_BENCH_LAST,$(SIM_BENCH_DIR)/latency.log)); \
	grep '^FIGURE' $(SIM_BENCH_DIR)/latency.log; \
	echo "latency      $$last, exit $$status, $$seconds s"; \
	if [ "$$last" != "BENCH PASS" ] || [ $$status -ne 0 ] || [ -z "$$figure" ]; then \
	    echo "latency      FAIL: no passing run with a figure"; exit 1; fi; \
	tight=$$((figure - 1)); \
	$(SIM_LATENCY_RUN) +limit_cycles=$$tight > $(SIM_BENCH_DIR)/latency_tight.log 2>&1; \
	last=$$($(call SIM_BENCH_LAST,$(SIM_BENCH_DIR)/latency_tight.log)); \
	if [ "$$last" != "BENCH FAIL" ] || ! grep -q "more than $$tight\$$" $(SIM_BENCH_DIR)/latency_tight.log; then \
	    echo "latency      self-test FAIL: a limit of $$tight cycles did not fail the run"; exit 1; fi; \
	echo "latency      self-test: a limit of $$tight cycles fails as it must"; \
	$(SIM_LATENCY_RUN) +predict_en=00 > $(SIM_BENCH_DIR)/latency_unpredicted.log 2>&1; \
	last=$$($(call SIM_BENCH_LAST,$(SIM_BENCH_DIR)/latency_unpredicted.log)); \
	if [ "$$last" != "BENCH FAIL" ] || ! grep -q "no latency was measured" $(SIM_BENCH_DIR)/latency_unpredicted.log \
	    || grep -q '^FIGURE' $(SIM_BENCH_DIR)/latency_unpredicted.log; then \
	    echo "latency      self-test FAIL: a run without predicted hits did not fail"; exit 1; fi; \
	echo "latency      self-test: a run without predicted hits fails as it must"
