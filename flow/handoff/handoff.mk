# Hand-off views and reports

.PHONY: handoff handoff-views handoff-reports

HANDOFF := $(BUILD)/handoff
HANDOFF_PORT := $(HANDOFF)/rtr_port
HANDOFF_TOP := $(HANDOFF)/pornic_rtr
HANDOFF_JOBS := 3

# Library corners of the hand-off corners
corner_lib = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Parasitics of each level as sign-off extracted and timed them, from the
# sign-off run that make signoff leaves in build/signoff/LEVEL. Sign-off
# extracts once with the kit's single RC rule set and copies the result to
# each corner. LEVEL_slow.spef is its SS file (maximum RC) and
# LEVEL_fast.spef its FF file, so the two hold the same values today. The
# hand-off reports, the top's views and their comparison read these copies,
# not the layout flow's own extraction in LEVEL/final.
SIGNOFF_RUNS := $(BUILD)/signoff
signoff_spef = $(SIGNOFF_RUNS)/$(1)/parasitics/$(2).spef
SIGNOFF_SPEFS := $(foreach level,rtr_port $(SHIP_TOP_NAME),$(foreach corner,SS FF,$(call signoff_spef,$(level),$(corner))))
$(SIGNOFF_SPEFS):
	@echo "handoff: no $@"
	@echo "handoff: the hand-off takes the parasitics that sign-off extracted, so run make signoff first"
	@exit 1

# Copy the sign-off parasitics of a level, which must be newer than its
# final layout: sign-off run, layout stamp, folder, and the level name of
# the copies if it differs from the run's
define copy_signoff_spef
	@for file in $(call signoff_spef,$(1),SS) $(call signoff_spef,$(1),FF); do \
	    test $$file -nt $(2) || { echo "handoff: $$file is older than the layout of $(1), run make signoff again"; \
	        exit 1; }; done
	cp $(call signoff_spef,$(1),SS) $(3)/$(or $(4),$(1))_slow.spef
	cp $(call signoff_spef,$(1),FF) $(3)/$(or $(4),$(1))_fast.spef
endef

# Copies of the signed-off files, under the names that the views share
$(HANDOFF_PORT)/copied: $(PORT)/finish.done $(PORT)/views/rtr_port.lef $(call signoff_spef,rtr_port,SS) \
    $(call signoff_spef,rtr_port,FF)
	@mkdir -p $(HANDOFF_PORT)
	$(call copy_signoff_spef,rtr_port,$(PORT)/finish.done,$(HANDOFF_PORT))
	cp $(PORT)/final/rtr_port.gds $(PORT)/final/rtr_port.v $(PORT)/views/rtr_port.lef $(HANDOFF_PORT)/
	cp $(foreach corner,slow typical fast,$(PORT)/views/rtr_port_$(corner).lib) $(HANDOFF_PORT)/
	cp constraints/rtr_port/func.sdc $(HANDOFF_PORT)/rtr_port_func.sdc
	cp constraints/rtr_port/shift.sdc $(HANDOFF_PORT)/rtr_port_shift.sdc
	touch $@

$(HANDOFF_TOP)/copied: $(SHIP_TOP_DONE) $(call signoff_spef,$(SHIP_TOP_NAME),SS) $(call signoff_spef,$(SHIP_TOP_NAME),FF)
	@mkdir -p $(HANDOFF_TOP)
	$(call copy_signoff_spef,$(SHIP_TOP_NAME),$(SHIP_TOP_DONE),$(HANDOFF_TOP),pornic_rtr)
	cp $(SHIP_TOP_FINAL)/pornic_rtr.gds $(SHIP_TOP_FINAL)/pornic_rtr.v $(HANDOFF_TOP)/
	cp constraints/pornic_rtr/func.sdc $(HANDOFF_TOP)/pornic_rtr_func.sdc
	cp constraints/pornic_rtr/shift.sdc $(HANDOFF_TOP)/pornic_rtr_shift.sdc
	touch $@

# Timing view of the top at one corner, in a session of its own, from the
# top's netlist with the partition's netlist under each instance
$(HANDOFF)/stamps/top_view: FORCE
	@$(STAMP) $@ flow/handoff/top_view.tcl constraints/pornic_rtr/func.sdc
$(HANDOFF_TOP)/pornic_rtr_%.lib: $(HANDOFF_TOP)/copied $(HANDOFF_PORT)/copied $(HANDOFF)/stamps/top_view
	@echo "handoff: top view at the $* corner"
	@VIEW_CORNER=$* VIEW_LIB=$@ VIEW_PORT_NETLIST=$(HANDOFF_PORT)/rtr_port.v VIEW_TOP_NETLIST=$(HANDOFF_TOP)/pornic_rtr.v \
	VIEW_TOP_SPEF=$(HANDOFF_TOP)/pornic_rtr_$(if $(filter fast,$*),fast,slow).spef \
	VIEW_PORT_SPEF=$(HANDOFF_PORT)/rtr_port_$(if $(filter fast,$*),fast,slow).spef \
	VIEW_LIBS="$(call cell_libs,$(call corner_lib,$*)) $(call macro_libs,$(PORT_MACROS) $(TOP_MACROS))" \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/handoff/top_view.tcl > $(HANDOFF_TOP)/view_$*.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(HANDOFF_TOP)/view_$*.log; exit 1; }
	@grep "^view:" $(HANDOFF_TOP)/view_$*.log

$(HANDOFF_TOP)/pornic_rtr.lef: $(HANDOFF_TOP)/copied flow/handoff/top_lef.tcl
	@VIEW_ODB=$(SHIP_TOP_RESULTS)/6_final.odb VIEW_LEF=$@ \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/handoff/top_lef.tcl > $(HANDOFF_TOP)/lef.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(HANDOFF_TOP)/lef.log; exit 1; }
	@grep "^view:" $(HANDOFF_TOP)/lef.log

handoff-views: $(HANDOFF_TOP)/pornic_rtr.lef $(foreach corner,slow typical fast,$(HANDOFF_TOP)/pornic_rtr_$(corner).lib)

# Timing reports of each level and of the flat router, one session for each
# mode and corner. The slow sessions of the levels also write the
# constraints as the final layout holds them.
$(HANDOFF)/stamps/reports: FORCE
	@$(STAMP) $@ flow/handoff/timing_report.tcl $(foreach level,rtr_port pornic_rtr,$(foreach mode,func shift, \
	    constraints/$(level)/$(mode).sdc))

# Session: folder, kind, design, mode, corner, timer, extra variables
define report_session
	@mkdir -p $(1)/reports
	@echo "handoff: $(3) $(2) timing, $(4) mode, $(5) corner"
	@REPORT_KIND=$(2) REPORT_DESIGN=$(3) REPORT_MODE=$(4) REPORT_CORNER=$(5) \
	REPORT_OUT=$(1)/reports/$(4)_$(5).rpt $(7) \
	    $(6) $(PROJECT_ROOT)/flow/handoff/timing_report.tcl > $(1)/reports/$(4)_$(5).log 2>&1 \
	    || { tail -n 20 $(1)/reports/$(4)_$(5).log; exit 1; }
	@grep "^report:" $(1)/reports/$(4)_$(5).log
endef

final_sdc = $(if $(filter slow,$(1)),REPORT_SDC_OUT=$(2)_$(3)_final.sdc,)

# The functional mode of each level is timed in OpenROAD, which sign-off's
# timing uses, from the final DEF. The router's timer picks another
# reference register for the port budgets and times some cells slower,
# which moved level slacks by up to 10.2 ps against sign-off in a trial on
# the release-03 layouts. OpenROAD cannot read the router's database, so it
# reads the DEF with the LEFs. Shift mode stays in the router: with the
# kit's clock gate model and scan enable held at 1, OpenROAD passes no scan
# clock edge through a gate and leaves about half the registers untimed.
level_timer = $(if $(filter func,$(1)),$(OPENROAD_RUN),$(ROUTER_RUN))
level_layout = $(if $(filter func,$(1)),REPORT_DEF=$(2).def REPORT_LEFS="$(3)",REPORT_ODB=$(4))
$(HANDOFF_PORT)/reports/%.rpt: $(HANDOFF_PORT)/copied $(HANDOFF)/stamps/reports
	$(call report_session,$(HANDOFF_PORT),level,rtr_port,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)), \
	    $(call level_timer,$(word 1,$(subst _, ,$*))), \
	    $(call level_layout,$(word 1,$(subst _, ,$*)),$(PORT)/final/rtr_port, \
	        $(CELL_LEFS) $(call macro_lefs,$(PORT_MACROS)),$(PORT_RESULTS)/6_final.odb) \
	    REPORT_SPEF=$(HANDOFF_PORT)/rtr_port_$(word 2,$(subst _, ,$*)).spef \
	    REPORT_SDC=$(PROJECT_ROOT)/constraints/rtr_port/$(word 1,$(subst _, ,$*)).sdc \
	    REPORT_LIBS="$(call cell_libs,$(call corner_lib,$(word 2,$(subst _, ,$*)))) $(call macro_libs,$(PORT_MACROS))" \
	    $(call final_sdc,$(word 2,$(subst _, ,$*)),$(HANDOFF_PORT)/rtr_port,$(word 1,$(subst _, ,$*))))

$(HANDOFF_TOP)/reports/%.rpt: $(HANDOFF_TOP)/copied $(HANDOFF_PORT)/copied $(HANDOFF)/stamps/reports
	$(call report_session,$(HANDOFF_TOP),level,pornic_rtr,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)), \
	    $(call level_timer,$(word 1,$(subst _, ,$*))), \
	    $(call level_layout,$(word 1,$(subst _, ,$*)),$(SHIP_TOP_FINAL)/pornic_rtr, \
	        $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(HANDOFF_PORT)/rtr_port.lef,$(SHIP_TOP_RESULTS)/6_final.odb) \
	    REPORT_SPEF=$(HANDOFF_TOP)/pornic_rtr_$(word 2,$(subst _, ,$*)).spef \
	    REPORT_SDC=$(PROJECT_ROOT)/constraints/pornic_rtr/$(word 1,$(subst _, ,$*)).sdc \
	    REPORT_LIBS="$(call cell_libs,$(call corner_lib,$(word 2,$(subst _, ,$*)))) $(call macro_libs,$(TOP_MACROS)) \
	        $(HANDOFF_PORT)/rtr_port_$(word 2,$(subst _, ,$*)).lib" \
	    $(call final_sdc,$(word 2,$(subst _, ,$*)),$(HANDOFF_TOP)/pornic_rtr,$(word 1,$(subst _, ,$*))))

$(HANDOFF)/flat/reports/%.rpt: $(HANDOFF_TOP)/copied $(HANDOFF_PORT)/copied $(HANDOFF)/stamps/reports
	$(call report_session,$(HANDOFF)/flat,flat,pornic_rtr,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)), \
	    $(ROUTER_RUN), \
	    REPORT_PORT=rtr_port REPORT_PORT_NETLIST=$(HANDOFF_PORT)/rtr_port.v REPORT_TOP_NETLIST=$(HANDOFF_TOP)/pornic_rtr.v \
	    REPORT_SPEF=$(HANDOFF_TOP)/pornic_rtr_$(word 2,$(subst _, ,$*)).spef \
	    REPORT_PORT_SPEF=$(HANDOFF_PORT)/rtr_port_$(word 2,$(subst _, ,$*)).spef \
	    REPORT_SDC=$(PROJECT_ROOT)/constraints/pornic_rtr/$(word 1,$(subst _, ,$*)).sdc \
	    REPORT_LIBS="$(call cell_libs,$(call corner_lib,$(word 2,$(subst _, ,$*)))) \
	        $(call macro_libs,$(PORT_MACROS) $(TOP_MACROS))")

HANDOFF_REPORTS := $(foreach folder,$(HANDOFF_PORT) $(HANDOFF_TOP) $(HANDOFF)/flat, \
    $(foreach mode,func shift,$(foreach corner,slow fast,$(folder)/reports/$(mode)_$(corner).rpt)))
handoff-reports: $(HANDOFF_REPORTS)

# Scan chains in shift order, traced in the final netlists and compared
# with the stitching's record. The damaged copies of the self-test stay out
# of the hand-off folder.
SCAN_ORDER = python3 -B tests/scan/scan_order.py --flow-home $(FLOW_HOME) \
    $(foreach model,$(SIM_MEMORY_MODELS),--memory-model $(model)) --self-test
$(HANDOFF_PORT)/scan_chains.txt: $(HANDOFF_PORT)/copied tests/scan/scan_order.py
	$(SCAN_ORDER) --top rtr_port --netlist $(HANDOFF_PORT)/rtr_port.v --stitching $(PORT)/scan_chains.txt \
	    --work $(SIM_CHECKS)/scan_order/rtr_port --out $@
$(HANDOFF_TOP)/scan_chains.txt: $(HANDOFF_TOP)/copied $(HANDOFF_PORT)/copied tests/scan/scan_order.py
	$(SCAN_ORDER) --top pornic_rtr --netlist $(HANDOFF_TOP)/pornic_rtr.v --netlist $(HANDOFF_PORT)/rtr_port.v \
	    --stitching $(TOP)/scan_chains.txt --work $(SIM_CHECKS)/scan_order/pornic_rtr --out $@

# Skew schedule as the trees were built from it, with the offsets and trees
# that the flat timing of the final databases measures. The schedule is
# judged at the slow corner, where its offsets are written. At the fast
# corner the offsets shrink with the delay of their buffers, so that
# corner's figures are listed without a verdict.
$(HANDOFF)/skew_schedule.txt: flow/checks/skew_schedule.txt $(SHIP_TOP_DONE) $(PORT)/finish.done
	@mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory $(FINAL_CHECKS) CLOCK_CORNERS=slow clock-check > $(HANDOFF)/skew_measured_slow.txt 2>&1 \
	    || { tail -n 20 $(HANDOFF)/skew_measured_slow.txt; exit 1; }
	@grep "schedule" $(HANDOFF)/skew_measured_slow.txt
	python3 flow/checks/clock_check.py --arrivals $(CHECKS)/flat/fast/clock_arrival.txt \
	    --schedule flow/checks/skew_schedule.txt $(CLOCK_LIMITS) > $(HANDOFF)/skew_measured_fast.txt 2>&1 || true
	@grep -q "^clock: fast corner" $(HANDOFF)/skew_measured_fast.txt \
	    || { echo "handoff: no fast-corner clock figures"; tail -n 5 $(HANDOFF)/skew_measured_fast.txt; exit 1; }
	cp flow/checks/skew_schedule.txt $@

# Read every view back: the GDS in KLayout against the LEF, the LEF,
# Liberty and constraints in the timer around the netlists, and the top's
# view against the flat timing at every port. Each step also runs on
# damaged copies, which must fail. The chip derates the router's instance
# as any cell (doc/integration.rst), and the comparison does the same.
READBACK := $(BUILD)/readback
READBACK_TIMER := --run "$(ROUTER_RUN)" --unmatched '$(ROUTER_UNMATCHED)'
READBACK_LAYERS := --layer-map $(ASAP7)/KLayout/asap7.lyt
READBACK_BOUNDS := --input-bound 10 --output-bound 10

# Worst setup and hold slack of every capture clock in the level reports
# against sign-off's own timing of the same mode and corner. In the
# functional mode both time the same layout, parasitics and constraints in
# OpenROAD, and agreed to 0.0 ps on every clock of the release-03 layouts,
# so the bound covers the rounding of both reports. The router's timer of
# the shift mode read up to 8.0 ps below sign-off there, always the more
# pessimistic.
SIGNOFF_SLACK_BOUND := 1
SIGNOFF_SHIFT_SLACK_BOUND := 10

.PHONY: handoff-readback
handoff-readback:
	$(PYTHON_EXE) -B flow/handoff/readback_gds.py --level rtr_port --gds $(HANDOFF_PORT)/rtr_port.gds \
	    --lef $(HANDOFF_PORT)/rtr_port.lef $(READBACK_LAYERS) $(foreach layer,M1 M2 M3 M4 M5 M6,--metal $(layer)) \
	    --placed rtr_port/fakeregfile_64x64=4 --placed rtr_port/fakeram7_256x32=1 --self-test --work $(READBACK)/gds
	$(PYTHON_EXE) -B flow/handoff/readback_gds.py --level pornic_rtr --gds $(HANDOFF_TOP)/pornic_rtr.gds \
	    --lef $(HANDOFF_TOP)/pornic_rtr.lef $(READBACK_LAYERS) $(foreach layer,M1 M2 M3 M4 M5 M6 M7,--metal $(layer)) \
	    --partition rtr_port $(foreach layer,M1 M2 M3 M4 M5 M6,--partition-metal $(layer)) \
	    --partition-gds $(HANDOFF_PORT)/rtr_port.gds --placed pornic_rtr/rtr_port=8 \
	    --placed pornic_rtr/fakeregfile_128x64=4 --placed rtr_port/fakeregfile_64x64=4 \
	    --placed rtr_port/fakeram7_256x32=1 --self-test --work $(READBACK)/gds
	python3 -B flow/handoff/readback.py $(READBACK_TIMER) --work $(READBACK)/views \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	    $(foreach corner,slow typical fast,--cell-lib "$(corner)=$(call cell_libs,$(call corner_lib,$(corner)))") \
	    --top pornic_rtr --top-netlist $(HANDOFF_TOP)/pornic_rtr.v --top-lef $(HANDOFF_TOP)/pornic_rtr.lef \
	    $(foreach corner,slow typical fast,--top-lib $(HANDOFF_TOP)/pornic_rtr_$(corner).lib) \
	    $(foreach sdc,func shift func_final shift_final,--top-sdc $(HANDOFF_TOP)/pornic_rtr_$(sdc).sdc) \
	    $(foreach macro,$(TOP_MACROS),--top-macro $(macro)) \
	    $(foreach file,$(call macro_lefs,$(TOP_MACROS)),--top-macro-lef $(file)) \
	    $(foreach file,$(call macro_libs,$(TOP_MACROS)),--top-macro-lib $(file)) \
	    --block rtr_port --block-netlist $(HANDOFF_PORT)/rtr_port.v --block-lef $(HANDOFF_PORT)/rtr_port.lef \
	    $(foreach corner,slow typical fast,--block-lib $(corner)=$(HANDOFF_PORT)/rtr_port_$(corner).lib) \
	    $(foreach sdc,func shift func_final shift_final,--block-sdc $(HANDOFF_PORT)/rtr_port_$(sdc).sdc) \
	    $(foreach macro,$(PORT_MACROS),--block-macro $(macro)) \
	    $(foreach file,$(call macro_lefs,$(PORT_MACROS)),--block-macro-lef $(file)) \
	    $(foreach file,$(call macro_libs,$(PORT_MACROS)),--block-macro-lib $(file)) --self-test
	@mkdir -p $(READBACK)
	python3 -B flow/handoff/compare_view.py $(READBACK_TIMER) --work $(READBACK)/compare \
	    --top pornic_rtr --top-netlist $(HANDOFF_TOP)/pornic_rtr.v \
	    --block rtr_port --block-netlist $(HANDOFF_PORT)/rtr_port.v --copies 8 \
	    $(foreach macro,$(PORT_MACROS),--block-macro $(macro)) \
	    $(foreach file,$(call macro_libs,$(PORT_MACROS) $(TOP_MACROS)),--macro-lib $(file)) \
	    --core-clock core_clk --crossing-bound 700 \
	    $(foreach corner,slow fast,--cell-lib "$(corner)=$(call cell_libs,$(call corner_lib,$(corner)))" \
	        --view-lib $(corner)=$(HANDOFF_TOP)/pornic_rtr_$(corner).lib \
	        --top-spef $(corner)=$(HANDOFF_TOP)/pornic_rtr_$(corner).spef \
	        --block-spef $(corner)=$(HANDOFF_PORT)/rtr_port_$(corner).spef) \
	    $(foreach mode,func shift,--mode $(mode)=$(HANDOFF_TOP)/pornic_rtr_$(mode).sdc) \
	    --check slow=setup --check fast=hold $(READBACK_BOUNDS) --view-derate 0.95,1.05 \
	    --jobs 2 --self-test > $(READBACK)/compare.log 2>&1 \
	    || { grep -E "SUMMARY|FAIL|MISSED|Error" $(READBACK)/compare.log | tail -n 30; exit 1; }
	@grep -E "SUMMARY|caught|self-test" $(READBACK)/compare.log
	$(MAKE) --no-print-directory handoff-gap
	python3 -B flow/handoff/signoff_slack.py --work $(READBACK)/signoff --bound $(SIGNOFF_SLACK_BOUND) \
	    $(foreach level,rtr_port pornic_rtr,--reports $(level)=$(HANDOFF)/$(level)/reports \
	        --signoff $(level)=$(SIGNOFF_RUNS)/$(if $(filter pornic_rtr,$(level)),$(SHIP_TOP_NAME),$(level))) \
	    --mode func --corner slow=SS --corner fast=FF --self-test
	python3 -B flow/handoff/signoff_slack.py --work $(READBACK)/signoff-shift --bound $(SIGNOFF_SHIFT_SLACK_BOUND) \
	    $(foreach level,rtr_port pornic_rtr,--reports $(level)=$(HANDOFF)/$(level)/reports \
	        --signoff $(level)=$(SIGNOFF_RUNS)/$(if $(filter pornic_rtr,$(level)),$(SHIP_TOP_NAME),$(level))) \
	    --mode shift --corner slow=SS --corner fast=FF --self-test

# Every view and report, then the read-back of the views
handoff: $(SHIP_TOP_DONE) $(PORT)/views/rtr_port.lef
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) THREADS=4 handoff-views handoff-reports $(HANDOFF)/skew_schedule.txt \
	    $(HANDOFF_PORT)/scan_chains.txt $(HANDOFF_TOP)/scan_chains.txt
	$(MAKE) --no-print-directory THREADS=4 handoff-readback
	@echo "handoff: views and reports in $(HANDOFF), read back"

# Excerpts of the hand-off reports for the run record: make handoff-excerpts
# RUN=name writes runs/timing-excerpts.rst
.PHONY: handoff-excerpts
handoff-excerpts:
	@test -n "$(RUN)" || { echo "handoff: name the run with RUN="; exit 1; }
	python3 -B flow/handoff/excerpts.py --handoff $(HANDOFF) --run $(RUN) --out runs/timing-excerpts.rst
include flow/handoff/gap.mk
