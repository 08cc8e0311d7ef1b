# Scan shift and four-state simulations

# Include after tools/tools.mk, tools/sim_checks.mk and the level variables
# of the Makefile. Both levels are read from their placed databases until
# they are routed. For the routed levels, set SIM_PORT_ODB and SIM_TOP_ODB
# to their 6_final.odb.
SIM_CHECKS := $(BUILD)/simchecks
SIM_PORT_ODB ?= $(PORT_RESULTS)/3_place.odb
SIM_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
SIM_MEMORY_MODELS := rtl/macros/fakeram7_256x32.sv rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv

.PHONY: scan-shift shift-paths four-state four-state-netlist

# Netlist of a database without supplies and physical cells, in a folder
# named after its stage: database, level
sim_stage = $(basename $(notdir $(1)))
sim_netlist = $(SIM_CHECKS)/netlists/$(call sim_stage,$(1))/$(2).v
define write_sim_netlist
	@mkdir -p $(dir $(call sim_netlist,$(1),$(2)))
	@NETLIST_ODB=$(1) NETLIST_OUT=$(call sim_netlist,$(1),$(2)) \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/tests/scan/netlist.tcl > $(dir $(call sim_netlist,$(1),$(2)))$(2).log 2>&1 \
	    || { tail -n 20 $(dir $(call sim_netlist,$(1),$(2)))$(2).log; exit 1; }
	@grep "^netlist:" $(dir $(call sim_netlist,$(1),$(2)))$(2).log
endef

SCAN_SHIFT = python3 -B tests/scan/scan_shift.py --flow-home $(FLOW_HOME) \
    $(foreach model,$(SIM_MEMORY_MODELS),--memory-model $(model)) --simulate '$(SIM_GATE_RUN)'

# Flush every chain of the partition alone, then every chain of the top with
# the partition netlist in all eight instances. Each level is also shown to
# fail on damaged copies of its netlist. Both levels run before the verdict.
scan-shift:
	$(call write_sim_netlist,$(SIM_PORT_ODB),rtr_port)
	$(call write_sim_netlist,$(SIM_TOP_ODB),pornic_rtr)
	@status=0; \
	$(SCAN_SHIFT) --self-test --top rtr_port --label rtr_port_$(call sim_stage,$(SIM_PORT_ODB)) \
	    --work $(SIM_CHECKS)/scan \
	    --netlist $(call sim_netlist,$(SIM_PORT_ODB),rtr_port) || status=1; \
	$(SCAN_SHIFT) --self-test --top pornic_rtr --label pornic_rtr_$(call sim_stage,$(SIM_TOP_ODB)) \
	    --work $(SIM_CHECKS)/scan \
	    --netlist $(call sim_netlist,$(SIM_TOP_ODB),pornic_rtr) \
	    --netlist $(call sim_netlist,$(SIM_PORT_ODB),rtr_port) || status=1; \
	if [ $$status -eq 0 ]; then echo "scan-shift: PASS"; else echo "scan-shift: FAIL"; fi; \
	exit $$status

# Proof of the shift-mode hold exceptions of both levels on their netlists,
# each also shown to fail on damaged copies
SHIFT_PATHS = python3 -B tests/scan/shift_paths.py --flow-home $(FLOW_HOME) \
    $(foreach model,$(SIM_MEMORY_MODELS),--memory-model $(model))
shift-paths:
	$(call write_sim_netlist,$(SIM_PORT_ODB),rtr_port)
	$(call write_sim_netlist,$(SIM_TOP_ODB),pornic_rtr)
	@status=0; \
	$(SHIFT_PATHS) --self-test --top rtr_port --netlist $(call sim_netlist,$(SIM_PORT_ODB),rtr_port) || status=1; \
	$(SHIFT_PATHS) --self-test --top pornic_rtr --partition rtr_port \
	    --netlist $(call sim_netlist,$(SIM_TOP_ODB),pornic_rtr) \
	    --netlist $(call sim_netlist,$(SIM_PORT_ODB),rtr_port) || status=1; \
	if [ $$status -eq 0 ]; then echo "shift-paths: PASS"; else echo "shift-paths: FAIL"; fi; \
	exit $$status

# Four-state reset run of the RTL, also shown to fail with one register out
# of reset
FOUR_STATE_RTL = $(TOP_RTL) $(sort $(wildcard rtl/macros/*.sv))
four-state:
	@python3 -B tests/reset/four_state.py --self-test --label rtl --work $(SIM_CHECKS)/four_state \
	    --simulate '$(SIM_RTL_RUN)' $(FOUR_STATE_RTL)

# The same run on the netlist of the top with the partition netlist in all
# eight instances
four-state-netlist:
	$(call write_sim_netlist,$(SIM_PORT_ODB),rtr_port)
	$(call write_sim_netlist,$(SIM_TOP_ODB),pornic_rtr)
	@python3 -B tests/reset/four_state.py --flow-home $(FLOW_HOME) --label netlist_$(call sim_stage,$(SIM_TOP_ODB)) \
	    --work $(SIM_CHECKS)/four_state --simulate '$(SIM_GATE_RUN)' \
	    --netlist $(call sim_netlist,$(SIM_TOP_ODB),pornic_rtr) --netlist $(call sim_netlist,$(SIM_PORT_ODB),rtr_port) \
	    $(PACKAGE) $(SIM_MEMORY_MODELS)
