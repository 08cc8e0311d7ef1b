# PORNIC-RTR build

PROJECT_ROOT := $(abspath .)
BUILD := $(PROJECT_ROOT)/build
THREADS := 4
export PROJECT_ROOT

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk

# OpenROAD, which draws the pictures and times the levels for the hand-off
OPENROAD = openroad
OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)

.PHONY: synth-port floorplan-port place-port check-port abstract-port cts-port route-port eco-port finish-port \
    views-port synth-top floorplan-top \
    place-top cts-top route-top eco-top finish-top sweep timing pictures final-pictures congestion-pictures \
    ci-flow FORCE
.DEFAULT_GOAL := place-top

# ASAP7 views for synthesis and layout. Each corner has its own date stamps
# in the file names.
ASAP7 := $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS := RVT LVT SLVT
cell_libs = $(foreach vt,$(VT_FLAVOURS), \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_CELL_LIBS := $(call cell_libs,SS)
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
PORT_MACROS := fakeregfile_64x64 fakeram7_256x32
TOP_MACROS := fakeregfile_128x64
macro_libs = $(foreach macro,$(1),$(ASAP7)/lib/NLDM/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(ASAP7)/lef/$(macro).lef)

# Cells kept out of synthesis and repair: the platform's small cells, scan
# flip-flops until the swap, latches, and the Q-output flip-flops, which have
# no scan twin. The layout flow also leaves the clock gates as synthesis made
# them.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*
LAYOUT_DONT_USE := $(SYNTH_DONT_USE) ICG*

# RTL, package first
PACKAGE := rtl/common/rtr_pkg.sv
COMMON_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
PORT_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/port/*.sv))
TOP_RTL := $(PORT_RTL) $(sort $(wildcard rtl/top/*.sv))

# Each stage reruns when the content of its sources or settings changes, not
# their dates, because a fresh checkout dates every file anew. The stamp of a
# stage lists the hashes and is rewritten only when they differ. Products of
# earlier stages, which stay in build/, count by date as usual.
STAMP := python3 flow/common/stamp.py
FORCE:

# Synthesis of one level: top, folder, constraints, sources, defines, black
# boxes, kit macros, then Liberty and LEF views of hardened blocks
define synthesize
	@mkdir -p $(2)
	@echo "synthesis: $(1) in $(2)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(PROJECT_ROOT)/$(3) \
	SYNTH_FILES="$(4)" SYNTH_DEFINES="$(5)" SYNTH_BLACKBOXES="$(6)" \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(call macro_libs,$(7)) $(8)" \
	SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,$(7)) $(9)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R \
	SYNTH_THREADS=$(THREADS) $(SYNTHESIZE) > $(2)/synth.log 2>&1 || (tail -n 20 $(2)/synth.log; false)
	@tail -n 12 $(2)/synth.log
endef

# Hand a synthesized netlist to the layout flow, which sources the functional
# constraints with scan enable free: work folder, level
define hand_over
	@mkdir -p $(1)/results/asap7/$(2)/base
	printf 'set scan_en_free 1\nsource $(PROJECT_ROOT)/constraints/$(2)/func.sdc\n' > $(1)/synth/layout.sdc
	cp $(1)/synth/$(2).v $(1)/results/asap7/$(2)/base/1_2_yosys.v
	cp $(1)/synth/layout.sdc $(1)/results/asap7/$(2)/base/1_2_yosys.sdc
endef

# Stages of OpenROAD-flow-scripts in a work folder: folder, level, targets,
# and the settings file of the level (config up to placement, route from the
# clock tree on). Only the flow's do- targets are called, which run their
# step whatever the dates, so that the stamps alone decide what reruns.
define layout
	$(MAKE) --no-print-directory -C $(1) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(2)/$(if $(4),$(4),config).mk WORK_HOME=$(1) \
	    NUM_CORES=$(THREADS) OPENROAD_EXE=$(ROUTER) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(3)
endef

# Write the DEF of a stage database, and keep a copy under the stage's name
# for sign-off: level, stage, database
define stage_def
	STAGE_ODB=$(3) STAGE_DEF=$(basename $(3)).def $(ROUTER_RUN) $(PROJECT_ROOT)/flow/common/write_def.tcl
	@mkdir -p $(BUILD)/$(1)/$(2)
	cp $(basename $(3)).def $(BUILD)/$(1)/$(2)/$(1).def
endef

# Port partition
PORT := $(BUILD)/rtr_port
PORT_RESULTS := $(PORT)/results/asap7/rtr_port/base
PORT_LEFS := $(CELL_LEFS) $(call macro_lefs,$(PORT_MACROS))

# Cell area grows from synthesis to placement by the scan swap, the taps and
# the repair. The factor was measured on run port-05 and is derived in the
# floorplan document.
PORT_GROWTH := 1.20

synth-port: $(PORT)/synth/rtr_port.v
$(PORT)/stamps/synth: FORCE
	@$(STAMP) $@ $(PORT_RTL) constraints/rtr_port/func.sdc tools/synth.tcl tools/tools.mk -- \
	    "$(SYNTH_DONT_USE)" "$(SLOW_CELL_LIBS)" "$(PORT_MACROS)"
$(PORT)/synth/rtr_port.v: $(PORT)/stamps/synth
	$(call synthesize,rtr_port,$(PORT)/synth,constraints/rtr_port/func.sdc,$(PORT_RTL),,,$(PORT_MACROS))
	$(call hand_over,$(PORT),rtr_port)

floorplan-port: $(PORT)/floorplan.done
$(PORT)/stamps/floorplan: FORCE
	@$(STAMP) $@ flow/floorplan/partition.py flow/floorplan/footprint.py flow/rtr_port/config.mk \
	    flow/rtr_port/floorplan.tcl flow/rtr_port/macros.tcl flow/rtr_port/pdn.tcl flow/rtr_port/pins.tcl \
	    flow/scan/swap.tcl flow/common/write_def.tcl -- "$(LAYOUT_DONT_USE)" "growth $(PORT_GROWTH)"
$(PORT)/floorplan.done: $(PORT)/synth/rtr_port.v $(PORT)/stamps/floorplan
	python3 flow/floorplan/partition.py --netlist $< --growth $(PORT_GROWTH) --out $(PORT)/floorplan.mk \
	    $(foreach lef,$(PORT_LEFS),--lef $(lef))
	$(call layout,$(PORT),rtr_port,clean_floorplan do-1_synth do-floorplan)
	$(call stage_def,rtr_port,floorplan,$(PORT_RESULTS)/2_floorplan.odb)
	touch $@

place-port: $(PORT)/place.done
$(PORT)/stamps/place: FORCE
	@$(STAMP) $@ flow/rtr_port/config.mk flow/scan/stitch.tcl flow/common/place_repair.tcl -- \
	    "$(LAYOUT_DONT_USE)"
$(PORT)/place.done: $(PORT)/floorplan.done $(PORT)/stamps/place
	$(call layout,$(PORT),rtr_port,clean_place do-place)
	$(call stage_def,rtr_port,place,$(PORT_RESULTS)/3_place.odb)
	touch $@

# Floorplan and scan targets of a placed partition, each also shown to fail
# on a damaged copy
PORT_CHECK := python3 flow/checks/floorplan_check.py --self-test --settings flow/rtr_port/config.mk \
    $(foreach lef,$(PORT_LEFS),--lef $(lef)) $(foreach macro,$(PORT_MACROS),--macro $(macro)) \
    --macro-count 5 --util-min 52 --util-max 56 --chains 4 --min-layer M2 --max-layer M6

check-port: $(PORT)/place.done
	$(PORT_CHECK) --def $(PORT)/place/rtr_port.def --settings $(PORT)/floorplan.mk

# Abstract of the partition for the top: its LEF and a timing view for each
# corner, each written in a session of its own so that no corner borrows
# another's clock-to-output times. Arguments: corner, library corner,
# database, folder, and the extracted parasitics where the level is routed.
define abstract_view
	@ABSTRACT_ODB=$(3) ABSTRACT_DIR=$(4) ABSTRACT_SPEF=$(5) ABSTRACT_CORNER=$(1) \
	ABSTRACT_LIBS="$(call cell_libs,$(2)) $(call macro_libs,$(PORT_MACROS))" PLATFORM_DIR=$(ASAP7) \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/rtr_port/abstract.tcl > $(4)/$(1).log 2>&1
	@tail -n 1 $(4)/$(1).log
endef

# Early abstract from placement, on which the top is floorplanned and placed
abstract-port: $(PORT)/abstract/rtr_port.lef
$(PORT)/stamps/abstract: FORCE
	@$(STAMP) $@ flow/rtr_port/abstract.tcl constraints/rtr_port/func.sdc
$(PORT)/abstract/rtr_port.lef: $(PORT)/place.done $(PORT)/stamps/abstract
	@mkdir -p $(PORT)/abstract
	$(call abstract_view,slow,SS,$(PORT_RESULTS)/3_place.odb,$(PORT)/abstract,)
	$(call abstract_view,typical,TT,$(PORT_RESULTS)/3_place.odb,$(PORT)/abstract,)
	$(call abstract_view,fast,FF,$(PORT_RESULTS)/3_place.odb,$(PORT)/abstract,)

# Clock tree of the partition, with its memories on the register tree and
# repair at both corners
PORT_ROUTE_SETTINGS := flow/rtr_port/config.mk flow/rtr_port/route.mk flow/common/route.mk tools/layout.mk

cts-port: $(PORT)/cts.done
$(PORT)/stamps/cts: FORCE
	@$(STAMP) $@ $(PORT_ROUTE_SETTINGS) flow/clock/tree_pre.tcl flow/clock/tree_post.tcl flow/clock/skew_schedule.tcl \
	    flow/checks/skew_schedule.txt constraints/rtr_port/func.sdc -- "$(LAYOUT_DONT_USE)"
$(PORT)/cts.done: $(PORT)/place.done $(PORT)/stamps/cts
	$(call layout,$(PORT),rtr_port,clean_cts do-cts,route)
	$(call stage_def,rtr_port,cts,$(PORT_RESULTS)/4_cts.odb)
	touch $@

# Global and detailed routing with fill cells
route-port: $(PORT)/route.done
$(PORT)/stamps/route: FORCE
	@$(STAMP) $@ $(PORT_ROUTE_SETTINGS) -- "$(LAYOUT_DONT_USE)"
$(PORT)/route.done: $(PORT)/cts.done $(PORT)/stamps/route
	$(call layout,$(PORT),rtr_port,clean_route do-route,route)
	touch $@

# Repair of the faults that detailed routing left, on the routed database.
# The nets that the router's report names are routed again, and the stage
# fails if any fault remains.
define route_repair
	@mkdir -p $(1)/eco
	@rm -f $(1)/eco/route_drc.rpt
	ECO_ODB=$(2)/5_route.odb ECO_DRC=$(1)/reports/asap7/$(3)/base/5_route_drc.rpt \
	ECO_OUT=$(1)/eco/5_route_repaired.odb ECO_REPORT=$(1)/eco/route_drc.rpt \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(4) FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/eco/route_repair.tcl > $(1)/eco/route_repair.log 2>&1 \
	    || { tail -n 20 $(1)/eco/route_repair.log; exit 1; }
	@grep "^eco:" $(1)/eco/route_repair.log | tail -n 3
	@if [ -s $(1)/eco/route_drc.rpt ]; then echo "eco: faults remain in $(1)/eco/route_drc.rpt"; exit 1; fi
	cp $(1)/eco/5_route_repaired.odb $(2)/5_route.odb
endef

# Fill cells that the repair puts back, as the platform lists them
ECO_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# Repair of the partition's routing
eco-port: $(PORT)/eco.done
$(PORT)/stamps/eco: FORCE
	@$(STAMP) $@ flow/eco/route_repair.tcl -- "$(ECO_FILL_CELLS)"
$(PORT)/eco.done: $(PORT)/route.done $(PORT)/stamps/eco
	$(call route_repair,$(PORT),$(PORT_RESULTS),rtr_port,M6)
	touch $@

# Final database, netlist, parasitics and GDS. Sign-off reads the copies in
# build/rtr_port/final.
finish-port: $(PORT)/finish.done
$(PORT)/finish.done: $(PORT)/eco.done
	$(call layout,$(PORT),rtr_port,do-finish do-gds,route)
	@mkdir -p $(PORT)/final
	cp $(PORT_RESULTS)/6_final.def $(PORT)/final/rtr_port.def
	cp $(PORT_RESULTS)/6_final.gds $(PORT)/final/rtr_port.gds
	cp $(PORT_RESULTS)/6_final.v $(PORT)/final/rtr_port.v
	cp $(PORT_RESULTS)/6_final.spef $(PORT)/final/rtr_port.spef
	touch $@

# Views of the routed partition, on which the top's clock tree, routing and
# sign-off are built
views-port: $(PORT)/views/rtr_port.lef
$(PORT)/views/rtr_port.lef: $(PORT)/finish.done $(PORT)/stamps/abstract
	@mkdir -p $(PORT)/views
	$(call abstract_view,slow,SS,$(PORT_RESULTS)/6_final.odb,$(PORT)/views,$(PORT_RESULTS)/6_final.spef)
	$(call abstract_view,typical,TT,$(PORT_RESULTS)/6_final.odb,$(PORT)/views,$(PORT_RESULTS)/6_final.spef)
	$(call abstract_view,fast,FF,$(PORT_RESULTS)/6_final.odb,$(PORT)/views,$(PORT_RESULTS)/6_final.spef)

# Router top, with the partitions as their abstract
TOP := $(BUILD)/pornic_rtr
TOP_RESULTS := $(TOP)/results/asap7/pornic_rtr/base
PARTITION_VIEWS := $(PORT)/abstract/rtr_port_slow.lib

synth-top: $(TOP)/synth/pornic_rtr.v
$(TOP)/stamps/synth: FORCE
	@$(STAMP) $@ $(TOP_RTL) constraints/pornic_rtr/func.sdc tools/synth.tcl tools/tools.mk -- \
	    "$(SYNTH_DONT_USE)" "$(SLOW_CELL_LIBS)" "$(TOP_MACROS)"
$(TOP)/synth/pornic_rtr.v: $(TOP)/stamps/synth $(PORT)/abstract/rtr_port.lef
	$(call synthesize,pornic_rtr,$(TOP)/synth,constraints/pornic_rtr/func.sdc,$(TOP_RTL),,rtr_port,$(TOP_MACROS),$(PARTITION_VIEWS),$(PORT)/abstract/rtr_port.lef)
	$(call hand_over,$(TOP),pornic_rtr)

floorplan-top: $(TOP)/floorplan.done
$(TOP)/stamps/floorplan: FORCE
	@$(STAMP) $@ flow/floorplan/top.py flow/floorplan/footprint.py flow/pornic_rtr/config.mk \
	    flow/pornic_rtr/macros.tcl flow/pornic_rtr/pdn.tcl flow/pornic_rtr/pins.tcl \
	    flow/scan/swap.tcl flow/common/write_def.tcl -- "$(LAYOUT_DONT_USE)"
$(TOP)/floorplan.done: $(TOP)/synth/pornic_rtr.v $(PORT)/abstract/rtr_port.lef $(TOP)/stamps/floorplan
	python3 flow/floorplan/top.py --partition-lef $(PORT)/abstract/rtr_port.lef \
	    --nic-lef $(ASAP7)/lef/fakeregfile_128x64.lef --out $(TOP)/floorplan.mk
	$(call layout,$(TOP),pornic_rtr,clean_floorplan do-1_synth do-floorplan)
	$(call stage_def,pornic_rtr,floorplan,$(TOP_RESULTS)/2_floorplan.odb)
	touch $@

place-top: $(TOP)/place.done
$(TOP)/stamps/place: FORCE
	@$(STAMP) $@ flow/pornic_rtr/config.mk flow/scan/stitch.tcl flow/common/place_repair.tcl -- \
	    "$(LAYOUT_DONT_USE)"
$(TOP)/place.done: $(TOP)/floorplan.done $(TOP)/stamps/place
	$(call layout,$(TOP),pornic_rtr,clean_place do-place)
	$(call stage_def,pornic_rtr,place,$(TOP_RESULTS)/3_place.odb)
	touch $@

# Clock tree of the top, balanced against the insertion delay that the
# routed partition's views carry, and repair at both corners
TOP_ROUTE_SETTINGS := flow/pornic_rtr/config.mk flow/pornic_rtr/route.mk flow/common/route.mk tools/layout.mk

cts-top: $(TOP)/cts.done
$(TOP)/stamps/cts: FORCE
	@$(STAMP) $@ $(TOP_ROUTE_SETTINGS) flow/clock/tree_pre.tcl flow/clock/tree_post.tcl flow/clock/skew_schedule.tcl \
	    flow/pornic_rtr/clock_pre.tcl flow/pornic_rtr/clock_post.tcl \
	    flow/checks/skew_schedule.txt constraints/pornic_rtr/func.sdc -- "$(LAYOUT_DONT_USE)"
$(TOP)/cts.done: $(TOP)/place.done $(PORT)/views/rtr_port.lef $(TOP)/stamps/cts
	$(call layout,$(TOP),pornic_rtr,clean_cts do-cts,route)
	$(call stage_def,pornic_rtr,cts,$(TOP_RESULTS)/4_cts.odb)
	touch $@

route-top: $(TOP)/route.done
$(TOP)/stamps/route: FORCE
	@$(STAMP) $@ $(TOP_ROUTE_SETTINGS) -- "$(LAYOUT_DONT_USE)"
$(TOP)/route.done: $(TOP)/cts.done $(TOP)/stamps/route
	$(call layout,$(TOP),pornic_rtr,clean_route do-route,route)
	touch $@

# Repair of the top's routing
eco-top: $(TOP)/eco.done
$(TOP)/stamps/eco: FORCE
	@$(STAMP) $@ flow/eco/route_repair.tcl -- "$(ECO_FILL_CELLS)"
$(TOP)/eco.done: $(TOP)/route.done $(TOP)/stamps/eco
	$(call route_repair,$(TOP),$(TOP_RESULTS),pornic_rtr,M7)
	touch $@

# The top that is signed off and handed off
SHIP_TOP_NAME := pornic_rtr
SHIP_TOP_DONE := $(TOP)/finish.done
SHIP_TOP_FINAL := $(TOP)/final
SHIP_TOP_RESULTS := $(TOP_RESULTS)

# Final database, netlist, parasitics and GDS with the partition's GDS merged
finish-top: $(TOP)/finish.done
$(TOP)/finish.done: $(TOP)/eco.done $(PORT)/finish.done
	$(call layout,$(TOP),pornic_rtr,do-finish do-gds,route)
	@mkdir -p $(TOP)/final
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final/pornic_rtr.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP)/final/pornic_rtr.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final/pornic_rtr.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP)/final/pornic_rtr.spef
	touch $@

# Numbers of cells against the VC count, and of the top
SWEEP := $(BUILD)/synth_sweep
sweep: $(SWEEP)/counts.txt
$(SWEEP)/stamps/sweep: FORCE
	@$(STAMP) $@ $(TOP_RTL) constraints/rtr_port/func.sdc constraints/pornic_rtr/func.sdc \
	    tools/synth.tcl tools/tools.mk flow/floorplan/cell_count.py flow/floorplan/footprint.py -- \
	    "$(SYNTH_DONT_USE)" "$(SLOW_CELL_LIBS)"
$(SWEEP)/counts.txt: $(SWEEP)/stamps/sweep
	$(call synthesize,rtr_port,$(SWEEP)/vcs4,constraints/rtr_port/func.sdc,$(PORT_RTL),RTR_NUM_VCS=4,,$(PORT_MACROS))
	$(call synthesize,rtr_port,$(SWEEP)/vcs5,constraints/rtr_port/func.sdc,$(PORT_RTL),RTR_NUM_VCS=5,,$(PORT_MACROS))
	$(call synthesize,rtr_port,$(SWEEP)/vcs6,constraints/rtr_port/func.sdc,$(PORT_RTL),RTR_NUM_VCS=6,,$(PORT_MACROS))
	$(call synthesize,pornic_rtr,$(SWEEP)/top,constraints/pornic_rtr/func.sdc,$(TOP_RTL),,rtr_port,$(TOP_MACROS))
	python3 flow/floorplan/cell_count.py \
	    $(foreach lef,$(CELL_LEFS) $(call macro_lefs,$(PORT_MACROS) $(TOP_MACROS)),--lef $(lef)) \
	    --label vcs4 --label vcs5 --label vcs6 --label top \
	    $(SWEEP)/vcs4/rtr_port.v $(SWEEP)/vcs5/rtr_port.v $(SWEEP)/vcs6/rtr_port.v $(SWEEP)/top/pornic_rtr.v | tee $@

# Slow-corner timing of both placed levels, in the sign-off constraints
timing: $(PORT)/place.done $(TOP)/place.done
	@mkdir -p $(PORT)/checks $(TOP)/checks
	TIMING_ODB=$(PORT_RESULTS)/3_place.odb TIMING_SDC=$(PROJECT_ROOT)/constraints/rtr_port/func.sdc \
	TIMING_OUT=$(PORT)/checks/place_func.rpt PLATFORM_DIR=$(ASAP7) \
	TIMING_LIBS="$(SLOW_CELL_LIBS) $(call macro_libs,$(PORT_MACROS))" \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/common/timing.tcl
	TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=$(PROJECT_ROOT)/constraints/pornic_rtr/func.sdc \
	TIMING_OUT=$(TOP)/checks/place_func.rpt PLATFORM_DIR=$(ASAP7) \
	TIMING_LIBS="$(SLOW_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(PARTITION_VIEWS)" \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/common/timing.tcl
	@head -n 3 $(PORT)/checks/place_func.rpt $(TOP)/checks/place_func.rpt

# Pictures of both placed levels, and of both routed levels once they are
# finished, drawn by OpenROAD from the DEF
PICTURE_LEFS := $(CELL_LEFS) $(call macro_lefs,$(PORT_MACROS) $(TOP_MACROS))
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_PNG=$(3) PICTURE_RESOLUTION=$(4) \
	    $(OPENROAD) -exit -no_init $(PROJECT_ROOT)/flow/common/picture.tcl
endef

pictures: $(PORT)/place.done $(TOP)/place.done
	$(call picture,$(PICTURE_LEFS),$(PORT_RESULTS)/3_place.def,$(PORT)/place.png,0.1)
	$(call picture,$(PICTURE_LEFS) $(PORT)/abstract/rtr_port.lef,$(TOP_RESULTS)/3_place.def,$(TOP)/place.png,0.4)

final-pictures: $(PORT)/finish.done $(SHIP_TOP_DONE)
	$(call picture,$(PICTURE_LEFS),$(PORT)/final/rtr_port.def,$(PORT)/final.png,0.15)
	$(call picture,$(PICTURE_LEFS) $(PORT)/views/rtr_port.lef,$(SHIP_TOP_FINAL)/pornic_rtr.def,$(TOP)/final.png,0.4)

# The global router's congested edges over the top's spine, as the first
# global route and the last incremental one after repair left them
TOP_REPORTS := $(TOP)/reports/asap7/pornic_rtr/base
PYTHON_EXE ?= python3
define congestion_picture
	$(PYTHON_EXE) flow/checks/congestion_picture.py --def $(TOP)/cts/pornic_rtr.def \
	    $(foreach lef,$(PICTURE_LEFS) $(PORT)/views/rtr_port.lef,--lef $(lef)) \
	    --report $(TOP_REPORTS)/$(1).rpt --spine --title "$(2)" --png $(TOP)/$(1).png
endef

congestion-pictures: $(TOP)/route.done
	$(call congestion_picture,congestion,global route)
	$(call congestion_picture,congestion_post_recover_power,global route after repair)

# CI flow of the partition: synthesis, floorplan, scan swap, global placement
# and stitching in a clean folder, then the checks of the placed database,
# the equivalence of its netlist with the RTL and the floorplan check
CI := $(BUILD)/ci
CI_RESULTS := $(CI)/results/asap7/rtr_port/base
ci-flow:
	rm -rf $(CI)
	@mkdir -p $(CI)
	$(call synthesize,rtr_port,$(CI)/synth,constraints/rtr_port/func.sdc,$(PORT_RTL),,,$(PORT_MACROS))
	$(call hand_over,$(CI),rtr_port)
	python3 flow/floorplan/partition.py --netlist $(CI)/synth/rtr_port.v --growth $(PORT_GROWTH) \
	    --out $(CI)/floorplan.mk $(foreach lef,$(PORT_LEFS),--lef $(lef))
	$(call layout,$(CI),rtr_port,do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	CHECK_ODB=$(CI_RESULTS)/3_3_place_gp.odb CHECK_DEF=$(CI)/rtr_port.def CHECK_NETLIST=$(CI)/rtr_port.v \
	CHECK_LIBS="$(SLOW_CELL_LIBS) $(call macro_libs,$(PORT_MACROS))" \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/ci/layout.tcl > $(CI)/layout_check.log 2>&1 \
	    || { tail -n 12 $(CI)/layout_check.log; exit 1; }
	@grep "^ci:" $(CI)/layout_check.log
	for mode in func shift; do \
	    CHECK_ODB=$(CI_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(PROJECT_ROOT)/constraints/rtr_port/$$mode.sdc \
	    CHECK_REPORT=$(CI)/unconstrained_$$mode.txt CHECK_LIBS="$(SLOW_CELL_LIBS) $(call macro_libs,$(PORT_MACROS))" \
	        $(ROUTER_RUN) $(PROJECT_ROOT)/flow/ci/constraints.tcl > $(CI)/constraints_$$mode.log 2>&1 \
	        || { tail -n 20 $(CI)/constraints_$$mode.log; exit 1; }; \
	    tail -n 2 $(CI)/constraints_$$mode.log; \
	    if grep -E "$(ROUTER_UNMATCHED)" $(CI)/constraints_$$mode.log; then \
	        echo "ci: FAIL constraints/rtr_port/$$mode.sdc names objects that do not exist"; exit 1; fi; \
	done
	$(call equivalence,$(CI),rtr_port,$(PORT_RTL),$(PORT_MACROS))
	$(PORT_CHECK) --def $(CI)/rtr_port.def --settings $(CI)/floorplan.mk
	$(SHIFT_PATHS) --self-test --top rtr_port --netlist $(CI)/rtr_port.v
	@echo "ci: flow PASS"

# Continuous integration: sign-off of the sources and the bench at both
# levels, the structural check of the reset status crossings, the
# partition's flow through global placement, and the early sign-off of each
# level on what that flow and synthesis leave
SIGNOFF := signoff
CI_CHECKS := lock,design,bench,mutants,coverage
.PHONY: ci ci-function ci-early
ci: ci-function reset-status ci-flow ci-early
	@echo "ci: all checks passed"

ci-function:
	$(SIGNOFF) run signoff/rtr_port.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-rtr_port
	$(SIGNOFF) run signoff/pornic_rtr.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-pornic_rtr

ci-early: ci-flow $(TOP)/synth/pornic_rtr.v
	$(SIGNOFF) run signoff/rtr_port.toml --early $(CI)/rtr_port.def --out $(BUILD)/signoff/ci-rtr_port-early
	$(SIGNOFF) run signoff/pornic_rtr.toml --early $(TOP)/synth/pornic_rtr.v \
	    --out $(BUILD)/signoff/ci-pornic_rtr-early

# Whole sign-off of the partition and of the top that ships, then the
# project's own checks on their final databases. Every check runs; the
# target fails at the end if any failed.
FINAL_CHECKS := CHECK_PORT_ODB=$(PORT_RESULTS)/6_final.odb CHECK_TOP_ODB=$(SHIP_TOP_RESULTS)/6_final.odb \
    CHECK_PORT_SPEF=$(PORT_RESULTS)/6_final.spef CHECK_TOP_SPEF=$(SHIP_TOP_RESULTS)/6_final.spef \
    CHECK_PORT_LEF=$(PORT)/views/rtr_port.lef \
    SIM_PORT_ODB=$(PORT_RESULTS)/6_final.odb SIM_TOP_ODB=$(SHIP_TOP_RESULTS)/6_final.odb
SHIP_CHECKS := scan-shift shift-paths four-state four-state-netlist bench-latency sim-bench flat-timing \
    clock-check area-check power-report reset-status bench-1.3
.PHONY: signoff
signoff: $(SHIP_TOP_DONE) $(PORT)/views/rtr_port.lef
	@status=0; \
	$(SIGNOFF) run signoff/rtr_port.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/$(SHIP_TOP_NAME).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory ship-checks || status=1; \
	exit $$status

# The project's own checks on the final databases of the partition and of
# the top that ships
.PHONY: ship-checks
ship-checks: $(SHIP_TOP_DONE) $(PORT)/views/rtr_port.lef
	$(MAKE) --no-print-directory -k $(FINAL_CHECKS) $(SHIP_CHECKS)

# Release: sign-off of both levels with the release bars, under which
# nothing may be open, then the hand-off views and reports
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory handoff

# Project checks that sign-off does not make: scan shift and four-state
# simulations, flat timing, clock, area and floorplan figures
include tools/sim_checks.mk
include tools/sim_bench.mk
include tests/sim_checks.mk
include tests/reset/reset_status.mk
include tests/release13/release13.mk
include flow/checks/checks.mk
include flow/handoff/handoff.mk
