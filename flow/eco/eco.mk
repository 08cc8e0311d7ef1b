# Functional ECO of the routed top

# Include after the level variables of the Makefile. The frozen sources stay
# as they are: the patches in eco/ are applied to a copy in build/eco/src,
# which the ECO's synthesis, sign-off and bench read.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_RTL_PATCHES := $(sort $(wildcard eco/*_rtl.patch))
ECO_TB_PATCHES := $(sort $(wildcard eco/*_tb.patch))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_BENCH_FILES := $(sort $(wildcard tb/*.sv))

.PHONY: eco-src eco-synth

# Copy the frozen RTL and testbench, then apply the test patches and the
# RTL patches in that order
eco-src: $(ECO)/src.done
$(ECO)/stamps/src: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(wildcard rtl/macros/*.sv) $(ECO_BENCH_FILES) $(ECO_TB_PATCHES) $(ECO_RTL_PATCHES)
$(ECO)/src.done: $(ECO)/stamps/src
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_TB_PATCHES) $(ECO_RTL_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched top with the script, settings and partition views
# of the frozen top. It reruns when the RTL or its patches change, not when
# only the testbench does.
eco-synth: $(ECO)/synth/pornic_rtr.v
$(ECO)/stamps/synth: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(ECO_RTL_PATCHES) constraints/pornic_rtr/func.sdc tools/synth.tcl tools/tools.mk -- \
	    "$(SYNTH_DONT_USE)" "$(SLOW_CELL_LIBS)" "$(TOP_MACROS)"
$(ECO)/synth/pornic_rtr.v: $(ECO)/stamps/synth $(PORT)/abstract/rtr_port.lef | $(ECO)/src.done
	$(call synthesize,pornic_rtr,$(ECO)/synth,constraints/pornic_rtr/func.sdc,$(ECO_TOP_RTL),,rtr_port,$(TOP_MACROS),$(PARTITION_VIEWS),$(PORT)/abstract/rtr_port.lef)
