# Tests of release 1.4 on the partition RTL of release 1.3

# Include after tb/bench.mk and tests/reset/reset_status.mk. Each entry is a
# run and the message that its failure must print on the older RTL, with ~
# for each space.
RELEASE13 := $(BUILD)/release13
RELEASE13_RTL := $(RELEASE13)/src/rtl
RELEASE13_RUNS := \
    exchange_keep@neither~arrived~whole~nor~were~cut~by~it \
    predict_pair@was~speculated~or~lost,~although

# Nets on which the reset status check must fail, exactly
RELEASE13_STATUS_NETS := $(foreach fifo,u_output.u_credit_fifo u_output.u_tx_fifo u_rx_fifo,\
    $(foreach sync,u_rd_rst_sync u_rd_status_sync u_wr_rst_sync u_wr_status_sync,$(fifo).$(sync).u_second.state))

.PHONY: bench-1.3 release13-src

# Copy rtl/ and take the partition back to release 1.3. The patch must apply
# cleanly, so it fails once rtl/port or rtl/common change without a new patch.
# Only files whose content changed replace those of the last copy, so that
# the bench is not built again for nothing.
release13-src:
	@rm -rf $(RELEASE13)/next
	@mkdir -p $(RELEASE13)/next $(RELEASE13)/src
	@cp -r rtl $(RELEASE13)/next/
	@cd $(RELEASE13)/next && patch -p1 -s --forward --no-backup-if-mismatch \
	    < $(PROJECT_ROOT)/tests/release13/rtl_1.3.patch \
	    || { echo "bench-1.3: FAIL tests/release13/rtl_1.3.patch does not apply to rtl/"; exit 1; }
	@cd $(RELEASE13)/next && find rtl -type f | while read file; do \
	    mkdir -p $(RELEASE13)/src/$$(dirname $$file); \
	    cmp -s $$file $(RELEASE13)/src/$$file || cp $$file $(RELEASE13)/src/$$file; \
	done
	@cd $(RELEASE13)/src && find rtl -type f | while read file; do \
	    [ -f $(RELEASE13)/next/$$file ] || rm $$file; \
	done
	@echo "bench-1.3: release 1.3 partition RTL in $(RELEASE13_RTL)"

# Run each new test and the reset status check on the older RTL, where each
# must fail for its own reason
bench-1.3: release13-src
	@$(MAKE) --no-print-directory bench-build BENCH_DIR=$(RELEASE13)/t \
	    BENCH_RTL="$(patsubst rtl/%,$(RELEASE13_RTL)/%,$(BENCH_RTL))"
	@status=0; \
	for entry in $(RELEASE13_RUNS); do \
	    run=$${entry%%@*}; pattern=$$(echo "$${entry#*@}" | tr '~' ' '); \
	    $(RELEASE13)/t/rtr_tb/Vrtr_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(RELEASE13)/$$run.log 2>&1; \
	    last=$$(grep -v '^- ' $(RELEASE13)/$$run.log | tail -n 1); \
	    if [ "$$last" = "BENCH FAIL" ] && grep -q -- "$$pattern" $(RELEASE13)/$$run.log; then \
	        echo "bench-1.3: $$run fails on release 1.3 as it must:"; \
	        grep -m 2 -- "$$pattern" $(RELEASE13)/$$run.log | cut -c 1-160 | sed 's/^/    /'; \
	    else \
	        echo "bench-1.3: FAIL $$run ended with '$$last' on release 1.3, without '$$pattern'"; status=1; \
	    fi; \
	done; \
	python3 -B tests/reset/reset_status.py --work $(RELEASE13)/reset_status --label rtl-1.3 --top rtr_port \
	    $(RESET_STATUS_DOMAINS) $(foreach net,$(RELEASE13_STATUS_NETS),--expect $(net)) \
	    $(patsubst rtl/%,$(RELEASE13_RTL)/%,$(PORT_RTL)) $(RESET_STATUS_MODELS) > $(RELEASE13)/reset_status.log 2>&1; \
	if [ $$? -eq 0 ]; then \
	    echo "bench-1.3: reset-status fails on release 1.3 on exactly its $(words $(RELEASE13_STATUS_NETS)) FIFO status nets, as it must"; \
	else \
	    tail -n 5 $(RELEASE13)/reset_status.log; echo "bench-1.3: FAIL reset-status on release 1.3"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "bench-1.3: PASS"; else echo "bench-1.3: FAIL"; fi; \
	exit $$status
