# Reset status check

# Include after the RTL lists of the Makefile. Each domain of the partition
# is a functional clock input and the raw reset of that domain.
RESET_STATUS_DOMAINS := \
    --domain core_clk=core_rst_n \
    --domain rx_clk=rx_rst_n \
    --domain tx_clk=tx_rst_n \
    --scan-clock scan_clk

RESET_STATUS = python3 -B tests/reset/reset_status.py --work $(BUILD)/reset_status
RESET_STATUS_MODELS := $(sort $(wildcard rtl/macros/*.sv))

# The netlist keeps the clock gate and the memories as instances, which the
# Liberty views describe without a function
RESET_STATUS_NETLIST_MODELS := rtl/macros/ICGx1_ASAP7_75t_R.sv $(foreach macro,$(PORT_MACROS),rtl/macros/$(macro).sv)

.PHONY: reset-status reset-status-self-test reset-status-netlist

# A status register sampled by two registers, on which the check must fail
reset-status-self-test:
	@$(RESET_STATUS) --label self_test --top status_pair --domain a_clk=a_rst_n --domain b_clk=b_rst_n \
	    --expect status_raw tests/cases/reset_status/status_pair.sv

reset-status: reset-status-self-test
	@$(RESET_STATUS) --label rtl --top rtr_port $(RESET_STATUS_DOMAINS) $(PORT_RTL) $(RESET_STATUS_MODELS)

reset-status-netlist: reset-status-self-test $(PORT)/synth/rtr_port.v
	@$(RESET_STATUS) --label netlist --top rtr_port $(RESET_STATUS_DOMAINS) --netlist \
	    $(foreach lib,$(SLOW_CELL_LIBS),--liberty $(lib)) \
	    $(foreach model,$(RESET_STATUS_NETLIST_MODELS),--model $(model)) $(PORT)/synth/rtr_port.v
