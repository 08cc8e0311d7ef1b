# Equivalence of a changed copy of the RTL with the frozen RTL

# Run from the project root together with the Makefile, for example
#   make -f Makefile -f tools/equivalence/rtl_change.mk rtl-change CHANGED_RTL=build/x/rtl CHANGE_DIR=build/x/eq
# CHANGED_RTL is a copy of rtl/. rtl-change proves the partition at its pins with the job of the
# netlist check, which suits a change of logic between registers. rtl-change-module proves one
# module (CHANGE_MODULE, with clk and rst_n) from a reset, for a change that recodes a register.
CHANGE_DIR ?= $(BUILD)/rtl_change
CHANGE_MODULE ?= rtr_in_credit
CHANGED_PORT_RTL = $(patsubst rtl/%,$(CHANGED_RTL)/%,$(PORT_RTL))
CHANGE_LIBS = $(SLOW_CELL_LIBS) $(call macro_libs,$(PORT_MACROS))
CHANGE_LIB_LIST = echo "liberty_files: [$$(printf "'%s', " $(CHANGE_LIBS) | sed 's/, $$//')]"

.PHONY: rtl-change rtl-change-module rtl-change-copy

rtl-change-copy:
	@test -n "$(CHANGED_RTL)" || { echo "rtl-change: set CHANGED_RTL"; exit 1; }
	@echo "rtl-change: $(CHANGED_RTL) against rtl/"
	@diff -r rtl $(CHANGED_RTL) | grep '^[<>]' || true

rtl-change: rtl-change-copy
	# Synthesize the copy and prove its netlist equal to it
	$(call synthesize,rtr_port,$(CHANGE_DIR)/synth,constraints/rtr_port/func.sdc,$(CHANGED_PORT_RTL),,,$(PORT_MACROS))
	cp $(CHANGE_DIR)/synth/rtr_port.v $(CHANGE_DIR)/rtr_port.v
	$(call equivalence,$(CHANGE_DIR),rtr_port,$(CHANGED_PORT_RTL),$(PORT_MACROS))

	# Prove the same netlist equal to the frozen RTL
	@echo "rtl-change: netlist of the copy against the frozen RTL"
	rm -rf $(CHANGE_DIR)/frozen
	mkdir -p $(CHANGE_DIR)/frozen/inputs
	gatesyn ref --top rtr_port $(foreach lib,$(CHANGE_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(CHANGE_DIR)/frozen/findings.txt \
	    -o $(CHANGE_DIR)/frozen/inputs/reference.v $(PORT_RTL) > $(CHANGE_DIR)/frozen/reference.log 2>&1
	cp $(CHANGE_DIR)/equivalence/inputs/rtr_port.v $(CHANGE_DIR)/frozen/inputs/rtr_port.v
	cp -r $(CHANGE_DIR)/synth/hints $(CHANGE_DIR)/frozen/inputs/hints
	cp tools/equivalence/rtr_port.job $(CHANGE_DIR)/frozen/job.yaml
	$(CHANGE_LIB_LIST) >> $(CHANGE_DIR)/frozen/job.yaml
	cd "$$(realpath $(CHANGE_DIR)/frozen)" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	    || { tail -n 20 run.log; echo "rtl-change: FAIL"; exit 1; }
	@grep -h "Verdict" $(CHANGE_DIR)/frozen/run.log
	@echo "rtl-change: PASS, rtr_port of the copy equals the frozen RTL at its pins"

rtl-change-module: rtl-change-copy
	# Synthesize the module of the copy
	rm -rf $(CHANGE_DIR)/module
	mkdir -p $(CHANGE_DIR)/module/inputs
	gatesyn --top $(CHANGE_MODULE) $(foreach lib,$(CHANGE_LIBS),--lib $(lib)) \
	    $(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') --same-polarity --threads $(THREADS) \
	    -o $(CHANGE_DIR)/module/inputs/$(CHANGE_MODULE).v $(CHANGED_PORT_RTL) > $(CHANGE_DIR)/module/synth.log 2>&1

	# Write both references
	gatesyn ref --top $(CHANGE_MODULE) $(foreach lib,$(CHANGE_LIBS),--lib $(lib)) \
	    -o $(CHANGE_DIR)/module/inputs/frozen.v $(PORT_RTL) > $(CHANGE_DIR)/module/frozen.log 2>&1
	gatesyn ref --top $(CHANGE_MODULE) $(foreach lib,$(CHANGE_LIBS),--lib $(lib)) \
	    -o $(CHANGE_DIR)/module/inputs/changed.v $(CHANGED_PORT_RTL) > $(CHANGE_DIR)/module/changed.log 2>&1

	# Prove the netlist equal to the copy, then to the frozen RTL
	for golden in changed frozen; do \
	    sed -e "s/GOLDEN/$$golden/g" -e "s/MODULE/$(CHANGE_MODULE)/g" tools/equivalence/module_reset.job \
	        > $(CHANGE_DIR)/module/$$golden.yaml; \
	    $(CHANGE_LIB_LIST) >> $(CHANGE_DIR)/module/$$golden.yaml; \
	    echo "rtl-change: $(CHANGE_MODULE) netlist of the copy against the $$golden RTL"; \
	    (cd "$$(realpath $(CHANGE_DIR)/module)" && $(EQUIVALENCE) --config $$golden.yaml > $$golden.run.log 2>&1) \
	        || { tail -n 20 $(CHANGE_DIR)/module/$$golden.run.log; echo "rtl-change: FAIL"; exit 1; }; \
	    grep -h "Verdict" $(CHANGE_DIR)/module/$$golden.run.log; \
	done
	@echo "rtl-change: PASS, $(CHANGE_MODULE) of the copy equals the frozen RTL from a reset"
