# PORNIC-RTR build

PROJECT_ROOT := $(abspath .)
BUILD := $(PROJECT_ROOT)/build
THREADS := 4
export PROJECT_ROOT

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk

.PHONY: synth-port floorplan-port place-port synth-top floorplan-top place-top sweep timing pictures
.DEFAULT_GOAL := place-top

# ASAP7 views for synthesis and layout, slow corner
ASAP7 := $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS := RVT LVT SLVT
SLOW_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS), \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
PORT_MACROS := fakeregfile_64x64 fakeram7_256x32
TOP_MACROS := fakeregfile_128x64

# Cells kept out of synthesis and repair: the platform's small cells, scan
# flip-flops until the swap, latches, and the Q-output flip-flops, which have
# no scan twin. The layout flow also leaves the clock gates as synthesis made
# them.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*
LAYOUT_DONT_USE := $(SYNTH_DONT_USE) ICG*

# RTL, package first
PACKAGE := rtl/common/rtr_pkg.sv
COMMON_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(wildcard rtl/common/*.sv))
PORT_RTL := $(COMMON_RTL) $(wildcard rtl/port/*.sv)
TOP_RTL := $(PORT_RTL) $(wildcard rtl/top/*.sv)

# Synthesis of one level: top, folder, constraints, sources, defines, black
# boxes, kit macros, then Liberty and LEF views of hardened blocks
define synthesize
	@mkdir -p $(2)
	@echo "synthesis: $(1) in $(2)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(PROJECT_ROOT)/$(3) \
	SYNTH_FILES="$(4)" SYNTH_DEFINES="$(5)" SYNTH_BLACKBOXES="$(6)" \
	SYNTH_LIBS="$(SLOW_CELL_LIBS) $(foreach macro,$(7),$(ASAP7)/lib/NLDM/$(macro).lib) $(8)" \
	SYNTH_LEFS="$(CELL_LEFS) $(foreach macro,$(7),$(ASAP7)/lef/$(macro).lef) $(9)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R \
	SYNTH_THREADS=$(THREADS) $(SYNTHESIZE) > $(2)/synth.log 2>&1
	@tail -n 12 $(2)/synth.log
endef

# Layout stages run by the OpenROAD flow scripts, in the level's own folder.
# Synthesis replaces the flow's first step, so its results count as made.
define layout
	$(MAKE) --no-print-directory -C $(BUILD)/$(1) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	    NUM_CORES=$(THREADS) OPENROAD_EXE=$(ROUTER) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    -o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
	    -o $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc $(2)
endef

# Write the DEF of a stage database, and keep a copy under the stage's name
# for sign-off: level, stage, database
define stage_def
	STAGE_ODB=$(3) STAGE_DEF=$(basename $(3)).def $(ROUTER_RUN) $(PROJECT_ROOT)/flow/common/write_def.tcl
	@mkdir -p $(BUILD)/$(1)/$(2)
	cp $(basename $(3)).def $(BUILD)/$(1)/$(2)/$(1).def
endef

# Hand a synthesized netlist to the layout flow, which sources the functional
# constraints with scan enable free, and clear the stages behind it
define hand_over
	@mkdir -p $(BUILD)/$(1)/results/asap7/$(1)/base
	printf 'set scan_en_free 1\nsource $(PROJECT_ROOT)/constraints/$(1)/func.sdc\n' > $(BUILD)/$(1)/synth/layout.sdc
	cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v
	cp $(BUILD)/$(1)/synth/layout.sdc $(BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc
	rm -f $(BUILD)/$(1)/results/asap7/$(1)/base/[1-6]_[a-z0-9]*.odb $(BUILD)/$(1)/floorplan.done $(BUILD)/$(1)/place.done
endef

# Port partition
PORT := $(BUILD)/rtr_port
PORT_RESULTS := $(PORT)/results/asap7/rtr_port/base

synth-port: $(PORT)/synth/rtr_port.v
$(PORT)/synth/rtr_port.v: $(PORT_RTL) constraints/rtr_port/func.sdc tools/synth.tcl
	$(call synthesize,rtr_port,$(PORT)/synth,constraints/rtr_port/func.sdc,$(PORT_RTL),,,$(PORT_MACROS))
	$(call hand_over,rtr_port)

floorplan-port: $(PORT)/floorplan.done
$(PORT)/floorplan.mk: $(PORT)/synth/rtr_port.v flow/floorplan/partition.py
	python3 flow/floorplan/partition.py --netlist $< --out $@ \
	    $(foreach lef,$(CELL_LEFS) $(foreach macro,$(PORT_MACROS),$(ASAP7)/lef/$(macro).lef),--lef $(lef))
$(PORT)/floorplan.done: $(PORT)/synth/rtr_port.v $(PORT)/floorplan.mk flow/rtr_port/config.mk $(wildcard flow/rtr_port/*.tcl) flow/scan/swap.tcl
	$(call layout,rtr_port,clean_floorplan)
	$(call layout,rtr_port,floorplan)
	$(call stage_def,rtr_port,floorplan,$(PORT_RESULTS)/2_floorplan.odb)
	touch $@

place-port: $(PORT)/abstract/rtr_port.lef
$(PORT)/place.done: $(PORT)/floorplan.done flow/scan/stitch.tcl flow/common/place_repair.tcl
	$(call layout,rtr_port,clean_place)
	$(call layout,rtr_port,place)
	$(call stage_def,rtr_port,place,$(PORT_RESULTS)/3_place.odb)
	touch $@

# Early abstract of the placed partition, for the top
$(PORT)/abstract/rtr_port.lef: $(PORT)/place.done flow/rtr_port/abstract.tcl
	ABSTRACT_ODB=$(PORT_RESULTS)/3_place.odb ABSTRACT_DIR=$(PORT)/abstract PLATFORM_DIR=$(ASAP7) \
	ABSTRACT_LIBS="$(SLOW_CELL_LIBS) $(foreach macro,$(PORT_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)" \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/rtr_port/abstract.tcl

# Router top, with the partitions as their abstract
TOP := $(BUILD)/pornic_rtr
TOP_RESULTS := $(TOP)/results/asap7/pornic_rtr/base
PARTITION_VIEWS := $(PORT)/abstract/rtr_port_slow.lib

synth-top: $(TOP)/synth/pornic_rtr.v
$(TOP)/synth/pornic_rtr.v: $(TOP_RTL) constraints/pornic_rtr/func.sdc tools/synth.tcl $(PORT)/abstract/rtr_port.lef
	$(call synthesize,pornic_rtr,$(TOP)/synth,constraints/pornic_rtr/func.sdc,$(TOP_RTL),,rtr_port,$(TOP_MACROS),$(PARTITION_VIEWS),$(PORT)/abstract/rtr_port.lef)
	$(call hand_over,pornic_rtr)

floorplan-top: $(TOP)/floorplan.done
$(TOP)/floorplan.mk: $(PORT)/abstract/rtr_port.lef flow/floorplan/top.py
	python3 flow/floorplan/top.py --partition-lef $< --nic-lef $(ASAP7)/lef/fakeregfile_128x64.lef --out $@
$(TOP)/floorplan.done: $(TOP)/synth/pornic_rtr.v $(TOP)/floorplan.mk flow/pornic_rtr/config.mk $(wildcard flow/pornic_rtr/*.tcl) flow/scan/swap.tcl
	$(call layout,pornic_rtr,clean_floorplan)
	$(call layout,pornic_rtr,floorplan)
	$(call stage_def,pornic_rtr,floorplan,$(TOP_RESULTS)/2_floorplan.odb)
	touch $@

place-top: $(TOP)/place.done
$(TOP)/place.done: $(TOP)/floorplan.done flow/scan/stitch.tcl flow/common/place_repair.tcl
	$(call layout,pornic_rtr,clean_place)
	$(call layout,pornic_rtr,place)
	$(call stage_def,pornic_rtr,place,$(TOP_RESULTS)/3_place.odb)
	touch $@

# Numbers of cells against the VC count, and of the top
SWEEP := $(BUILD)/synth_sweep
sweep: $(SWEEP)/counts.txt
$(SWEEP)/counts.txt: $(PORT_RTL) $(TOP_RTL) constraints/rtr_port/func.sdc constraints/pornic_rtr/func.sdc tools/synth.tcl
	$(call synthesize,rtr_port,$(SWEEP)/vcs4,constraints/rtr_port/func.sdc,$(PORT_RTL),RTR_NUM_VCS=4,,$(PORT_MACROS))
	$(call synthesize,rtr_port,$(SWEEP)/vcs5,constraints/rtr_port/func.sdc,$(PORT_RTL),RTR_NUM_VCS=5,,$(PORT_MACROS))
	$(call synthesize,rtr_port,$(SWEEP)/vcs6,constraints/rtr_port/func.sdc,$(PORT_RTL),RTR_NUM_VCS=6,,$(PORT_MACROS))
	$(call synthesize,pornic_rtr,$(SWEEP)/top,constraints/pornic_rtr/func.sdc,$(TOP_RTL),,rtr_port,$(TOP_MACROS))
	python3 flow/floorplan/cell_count.py \
	    $(foreach lef,$(CELL_LEFS) $(foreach macro,$(PORT_MACROS) $(TOP_MACROS),$(ASAP7)/lef/$(macro).lef),--lef $(lef)) \
	    --label vcs4 --label vcs5 --label vcs6 --label top \
	    $(SWEEP)/vcs4/rtr_port.v $(SWEEP)/vcs5/rtr_port.v $(SWEEP)/vcs6/rtr_port.v $(SWEEP)/top/pornic_rtr.v | tee $@

# Slow-corner timing of both placed levels, in the sign-off constraints
timing: $(PORT)/place.done $(TOP)/place.done
	@mkdir -p $(PORT)/checks $(TOP)/checks
	TIMING_ODB=$(PORT_RESULTS)/3_place.odb TIMING_SDC=$(PROJECT_ROOT)/constraints/rtr_port/func.sdc \
	TIMING_OUT=$(PORT)/checks/place_func.rpt PLATFORM_DIR=$(ASAP7) \
	TIMING_LIBS="$(SLOW_CELL_LIBS) $(foreach macro,$(PORT_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)" \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/common/timing.tcl
	TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=$(PROJECT_ROOT)/constraints/pornic_rtr/func.sdc \
	TIMING_OUT=$(TOP)/checks/place_func.rpt PLATFORM_DIR=$(ASAP7) \
	TIMING_LIBS="$(SLOW_CELL_LIBS) $(foreach macro,$(TOP_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib) $(PARTITION_VIEWS)" \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/common/timing.tcl
	@head -n 3 $(PORT)/checks/place_func.rpt $(TOP)/checks/place_func.rpt

# Pictures of both placed levels, drawn by OpenROAD from the DEF
PICTURE_LEFS := $(CELL_LEFS) $(foreach macro,$(PORT_MACROS) $(TOP_MACROS),$(ASAP7)/lef/$(macro).lef)
pictures: $(PORT)/place.done $(TOP)/place.done
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(PORT_RESULTS)/3_place.def \
	PICTURE_PNG=$(PORT)/place.png PICTURE_RESOLUTION=0.1 openroad -exit -no_init $(PROJECT_ROOT)/flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(PORT)/abstract/rtr_port.lef" PICTURE_DEF=$(TOP_RESULTS)/3_place.def \
	PICTURE_PNG=$(TOP)/place.png PICTURE_RESOLUTION=0.4 openroad -exit -no_init $(PROJECT_ROOT)/flow/common/picture.tcl
