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

# Fan-in cones of the endpoints whose function the patch changes, from the
# frozen and the patched synthesized netlists. The compare first shows that
# it finds no change in a netlist against itself and refuses damaged copies.
ECO_CONE := $(ECO)/cone
ECO_COMPARE_VIEWS := $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(PORT)/abstract/rtr_port.lef

.PHONY: eco-cone eco-layout eco-timing

eco-cone: $(ECO_CONE)/cone_new.txt
$(ECO)/stamps/cone: FORCE
	@$(STAMP) $@ flow/eco/netlist_compare.py -- "$(SLOW_CELL_LIBS)" "$(ECO_COMPARE_VIEWS)"
$(ECO_CONE)/cone_new.txt: $(TOP)/synth/pornic_rtr.v $(ECO)/synth/pornic_rtr.v $(ECO)/stamps/cone
	@mkdir -p $(ECO_CONE)
	python3 flow/eco/netlist_compare.py --self-test --old $(TOP)/synth/pornic_rtr.v --new $(ECO)/synth/pornic_rtr.v \
	    $(foreach lef,$(ECO_COMPARE_VIEWS),--lef $(lef)) $(foreach lib,$(SLOW_CELL_LIBS),--lib $(lib)) \
	    --out $(ECO_CONE) > $(ECO_CONE)/compare.log 2>&1 || { tail -n 20 $(ECO_CONE)/compare.log; exit 1; }
	@grep "^compare:" $(ECO_CONE)/compare.log

# Check that the ECO starts from release 1.1's routed top, whose final DEF
# the hash names
$(ECO)/stamps/base: $(TOP)/finish.done FORCE
	@cd $(TOP)/final && sha256sum --check --status $(PROJECT_ROOT)/flow/eco/base_def.sha256 \
	    || { echo "eco: FAIL $(TOP)/final/pornic_rtr.def is not the final DEF of release 1.1"; exit 1; }
	@$(STAMP) $@ flow/eco/base_def.sha256 $(TOP)/final/pornic_rtr.def

# Functional ECO on the routed top, in the flow variant eco beside the
# base, then the flow's own final report and GDS on it. The final netlist
# must differ from release 1.1's at exactly the changed endpoints, and take
# there the function that they have in the patched synthesis.
ECO_RESULTS := $(TOP)/results/asap7/pornic_rtr/eco
ECO_REPORTS := $(TOP)/reports/asap7/pornic_rtr/eco
ECO_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
ECO_LAYOUT_VIEWS := $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(PORT)/views/rtr_port.lef

eco-layout: $(ECO)/top.done
$(ECO)/stamps/top: FORCE
	@$(STAMP) $@ flow/eco/functional_eco.tcl flow/eco/netlist_compare.py $(TOP_ROUTE_SETTINGS) -- \
	    "$(ECO_FILL_CELLS)" "$(ECO_HOLD_CELLS)"
$(ECO)/top.done: $(ECO_CONE)/cone_new.txt $(TOP)/finish.done $(ECO)/stamps/base $(ECO)/stamps/top
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO)/final
	@rm -f $(ECO_REPORTS)/eco_route_drc.rpt $(ECO)/eco_figures.txt
	ECO_BASE_ODB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_RESULTS)/6_final.sdc \
	ECO_CONE=$(ECO_CONE)/cone_new.txt ECO_CONE_OLD=$(ECO_CONE)/cone_old.txt \
	ECO_SLOW_LIBS="$(call cell_libs,SS) $(call macro_libs,$(TOP_MACROS)) $(PORT)/views/rtr_port_slow.lib" \
	ECO_FAST_LIBS="$(call cell_libs,FF) $(call macro_libs,$(TOP_MACROS)) $(PORT)/views/rtr_port_fast.lib" \
	ECO_PREFIX=eco_ ECO_SETUP_TARGET=0 ECO_HOLD_TARGET=0 ECO_HOLD_CELLS="$(ECO_HOLD_CELLS)" \
	ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_DRC=$(ECO_REPORTS)/eco_route_drc.rpt ECO_FIGURES=$(ECO)/eco_figures.txt \
	PLATFORM_DIR=$(ASAP7) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/eco/functional_eco.tcl > $(ECO)/functional_eco.log 2>&1 \
	    || { tail -n 20 $(ECO)/functional_eco.log; exit 1; }
	@grep "^eco:" $(ECO)/functional_eco.log | tail -n 8
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(call layout,$(TOP),pornic_rtr,FLOW_VARIANT=eco do-6_report do-gds,route)
	for kind in def gds v spef odb; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO)/final/pornic_rtr.$$kind || exit 1; done
	python3 flow/eco/netlist_compare.py --old $(TOP)/final/pornic_rtr.v --new $(ECO)/final/pornic_rtr.v \
	    --expect $(ECO_CONE)/changed_endpoints.txt --reference $(ECO)/synth/pornic_rtr.v \
	    $(foreach lef,$(ECO_LAYOUT_VIEWS),--lef $(lef)) $(foreach lib,$(SLOW_CELL_LIBS),--lib $(lib)) \
	    --out $(ECO)/layout_compare > $(ECO)/layout_compare.log 2>&1 || { tail -n 20 $(ECO)/layout_compare.log; exit 1; }
	@grep "^compare:" $(ECO)/layout_compare.log
	touch $@

# Setup and hold at the changed endpoints before and after the ECO, one
# session for each layout and corner. As in the hand-off's functional
# reports, OpenROAD times the final DEF, with the sign-off constraints.
ECO_TIMING := $(ECO)/timing
ECO_TIMING_REPORTS := $(foreach layout,base eco,$(foreach corner,slow fast,$(ECO_TIMING)/$(layout)_$(corner).rpt))
eco_final = $(if $(filter base,$(1)),$(TOP)/final,$(ECO)/final)
eco_corner_lib = $(if $(filter slow,$(1)),SS,FF)

eco-timing: $(ECO_TIMING)/summary.txt
$(ECO)/stamps/timing: FORCE
	@$(STAMP) $@ flow/eco/endpoint_timing.tcl constraints/pornic_rtr/func.sdc
$(ECO_TIMING)/%.rpt: $(ECO)/top.done $(ECO)/stamps/timing
	@mkdir -p $(ECO_TIMING)
	TIMING_LABEL="$(subst _, ,$*)" TIMING_DEF=$(call eco_final,$(word 1,$(subst _, ,$*)))/pornic_rtr.def \
	TIMING_SPEF=$(call eco_final,$(word 1,$(subst _, ,$*)))/pornic_rtr.spef TIMING_LEFS="$(ECO_LAYOUT_VIEWS)" \
	TIMING_LIBS="$(call cell_libs,$(call eco_corner_lib,$(word 2,$(subst _, ,$*)))) $(call macro_libs,$(TOP_MACROS)) \
	    $(PORT)/views/rtr_port_$(word 2,$(subst _, ,$*)).lib" \
	TIMING_SDC=$(PROJECT_ROOT)/constraints/pornic_rtr/func.sdc TIMING_ENDPOINTS=$(ECO_CONE)/changed_endpoints.txt \
	TIMING_OUT=$@ $(OPENROAD_RUN) $(PROJECT_ROOT)/flow/eco/endpoint_timing.tcl > $(ECO_TIMING)/$*.log 2>&1 \
	    || { tail -n 20 $(ECO_TIMING)/$*.log; exit 1; }
	@grep "^timing:" $(ECO_TIMING)/$*.log
$(ECO_TIMING)/summary.txt: $(ECO_TIMING_REPORTS)
	for report in $(ECO_TIMING_REPORTS); do sed -n '1,/^Whole design/p' $$report | sed '/^\[/d;/^$$/d'; done > $@
	@cat $@
