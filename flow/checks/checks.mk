# Project checks of both levels

.PHONY: flat-timing flat-self-test clock-check area-check project-checks power-report

include $(PROJECT_ROOT)/tools/checks.mk

CHECKS := $(BUILD)/checks

# Databases to check, the placed ones until both levels are routed. For the
# routed levels, set CHECK_PORT_ODB and CHECK_TOP_ODB to 6_final.odb and
# CHECK_PORT_SPEF and CHECK_TOP_SPEF to the extracted 6_final.spef. A level
# without a SPEF gets its wires estimated from placement, and with
# CHECK_ESTIMATE=0 none at all. The reports name what was used.
CHECK_PORT_ODB ?= $(PORT_RESULTS)/3_place.odb
CHECK_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
CHECK_PORT_SPEF ?=
CHECK_TOP_SPEF ?=
CHECK_ESTIMATE ?= 1

# Outline of the partition in the top, for the channels
CHECK_PORT_LEF ?= $(PORT)/abstract/rtr_port.lef

# A top database of the clock tree stage (4_cts) or later has its tree, and
# the port delays then count from the mean arrival at the registers
stage_of = $(basename $(notdir $(1)))
CHECK_CLOCK_TREE ?= $(if $(filter 1_% 2_% 3_%,$(call stage_of,$(CHECK_TOP_ODB))),0,1)

# Netlist, DEF and estimated parasitics of one level in its own folder for
# the stage: level, database, libraries
define export_level
	@mkdir -p $(dir $@)
	@echo "checks: export $(1) from $(2)"
	@EXPORT_ODB=$(2) EXPORT_DIR=$(dir $@) EXPORT_LIBS="$(3)" PLATFORM_DIR=$(ASAP7) \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/checks/export_level.tcl > $(dir $@)export.log 2>&1 \
	    || { tail -n 20 $(dir $@)export.log; exit 1; }
	@grep "^export:" $(dir $@)export.log
endef

PORT_EXPORT := $(CHECKS)/levels/rtr_port/$(call stage_of,$(CHECK_PORT_ODB))
TOP_EXPORT := $(CHECKS)/levels/pornic_rtr/$(call stage_of,$(CHECK_TOP_ODB))

# Each export and flat session also reruns when the files that it is given
# change to others, even older ones
$(CHECKS)/stamps/export_rtr_port: FORCE
	@$(STAMP) $@ flow/checks/export_level.tcl -- "$(CHECK_PORT_ODB)"
$(CHECKS)/stamps/export_pornic_rtr: FORCE
	@$(STAMP) $@ flow/checks/export_level.tcl -- "$(CHECK_TOP_ODB)"

$(PORT_EXPORT)/rtr_port.v: $(CHECK_PORT_ODB) $(CHECKS)/stamps/export_rtr_port
	$(call export_level,rtr_port,$(CHECK_PORT_ODB),$(SLOW_CELL_LIBS) $(call macro_libs,$(PORT_MACROS)))
$(TOP_EXPORT)/pornic_rtr.v: $(CHECK_TOP_ODB) $(CHECKS)/stamps/export_pornic_rtr
	$(call export_level,pornic_rtr,$(CHECK_TOP_ODB),$(SLOW_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)))

# Parasitics that the flat timing reads for each level, and what they are
parasitics_of = $(if $(1),$(1),$(if $(filter 1,$(CHECK_ESTIMATE)),$(2),))
parasitics_kind = $(if $(1),extracted,$(if $(filter 1,$(CHECK_ESTIMATE)),estimated,none))
PORT_PARASITICS := $(call parasitics_of,$(CHECK_PORT_SPEF),$(PORT_EXPORT)/rtr_port.spef)
TOP_PARASITICS := $(call parasitics_of,$(CHECK_TOP_SPEF),$(TOP_EXPORT)/pornic_rtr.spef)

# Flat timing of the top with all eight partitions, one session per corner:
# corner, library corner, parasitics of the partition
$(CHECKS)/stamps/flat: FORCE
	@$(STAMP) $@ flow/checks/flat_timing.tcl constraints/pornic_rtr/func.sdc -- "$(CHECK_PORT_ODB)" \
	    "$(CHECK_TOP_ODB)" "$(PORT_PARASITICS)" "$(TOP_PARASITICS)" "tree $(CHECK_CLOCK_TREE)"
FLAT_INPUTS := $(PORT_EXPORT)/rtr_port.v $(TOP_EXPORT)/pornic_rtr.v $(CHECK_PORT_SPEF) $(CHECK_TOP_SPEF) \
    $(CHECKS)/stamps/flat
define flat_command
FLAT_CORNER=$(1) FLAT_OUT=$(CHECKS)/flat/$(1) FLAT_TOP=pornic_rtr FLAT_PORT=rtr_port FLAT_PORT_COPIES=8 \
	FLAT_LIBS="$(call cell_libs,$(2)) $(call macro_libs,$(PORT_MACROS) $(TOP_MACROS))" \
	FLAT_PORT_NETLIST=$(PORT_EXPORT)/rtr_port.v FLAT_TOP_NETLIST=$(TOP_EXPORT)/pornic_rtr.v \
	FLAT_PORT_SPEF=$(3) FLAT_TOP_SPEF=$(TOP_PARASITICS) \
	FLAT_PORT_PARASITICS="$(call parasitics_kind,$(CHECK_PORT_SPEF))" \
	FLAT_TOP_PARASITICS="$(call parasitics_kind,$(CHECK_TOP_SPEF))" \
	FLAT_CLOCK_TREE=$(CHECK_CLOCK_TREE) FLAT_SDC=$(PROJECT_ROOT)/constraints/pornic_rtr/func.sdc \
	FLAT_CORE_CLOCK=core_clk FLAT_CROSSING_BOUND=700 FLAT_PORT_MACROS="$(PORT_MACROS)" \
	FLAT_MACROS="$(PORT_MACROS) $(TOP_MACROS)" \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/checks/flat_timing.tcl > $(CHECKS)/flat/$(1)/flat.log 2>&1
endef

define flat_session
	@rm -rf $(CHECKS)/flat/$(1)
	@mkdir -p $(CHECKS)/flat/$(1)
	@echo "checks: flat timing at the $(1) corner"
	@$(call flat_command,$(1),$(2),$(3)) || { tail -n 20 $(CHECKS)/flat/$(1)/flat.log; exit 1; }
	@grep "^flat:" $(CHECKS)/flat/$(1)/flat.log
	@echo "flat: $$(grep -cE '$(ROUTER_SPEF_MISMATCH)' $(CHECKS)/flat/$(1)/flat.log) warnings of SPEF nodes or pins that the netlist lacks, in flat.log"
endef

$(CHECKS)/flat/slow/clock_arrival.txt: $(FLAT_INPUTS)
	$(call flat_session,slow,SS,$(PORT_PARASITICS))
$(CHECKS)/flat/fast/clock_arrival.txt: $(FLAT_INPUTS)
	$(call flat_session,fast,FF,$(PORT_PARASITICS))
flat-timing: $(CHECKS)/flat/slow/clock_arrival.txt $(CHECKS)/flat/fast/clock_arrival.txt

# Show that the flat timing fails where the partition's parasitics lack nets:
# a copy of its SPEF without the first 200 nets must stop the session
flat-self-test: $(FLAT_INPUTS) $(PORT_PARASITICS)
	@rm -rf $(CHECKS)/flat/self-test
	@mkdir -p $(CHECKS)/flat/self-test
	@test -n "$(PORT_PARASITICS)" || { echo "flat: self-test FAIL, the partition has no parasitics to damage"; exit 1; }
	@awk '/^\*D_NET/ { count++; skip = count <= 200 } !skip { print } /^\*END/ { skip = 0 }' \
	    $(PORT_PARASITICS) > $(CHECKS)/flat/self-test/damaged.spef
	@if $(call flat_command,self-test,SS,$(CHECKS)/flat/self-test/damaged.spef); then \
	    echo "flat: self-test bad input 'partition SPEF without 200 nets': MISSED"; exit 1; fi
	@grep -q "drivers without parasitics" $(CHECKS)/flat/self-test/flat.log \
	    || { echo "flat: self-test FAIL, the session stopped for another reason"; tail -n 5 $(CHECKS)/flat/self-test/flat.log; exit 1; }
	@echo "flat: self-test bad input 'partition SPEF without 200 nets': caught ($$(grep -o '[0-9]* drivers without parasitics' $(CHECKS)/flat/self-test/flat.log))"

# Insertion, skew and the written schedule, judged at the slow corner where
# the targets are given. CLOCK_CORNERS=slow fast judges both. Without the
# extracted SPEF of both levels the figures are only estimates, and the
# check says so.
CLOCK_CORNERS ?= slow
CLOCK_LIMITS := --limit core_clk:595:100 --limit '*_rx_clk:350:80' --limit '*_tx_clk:350:80' \
    --offset-max 150 --offset-tolerance 20
clock-check: $(foreach corner,$(CLOCK_CORNERS),$(CHECKS)/flat/$(corner)/clock_arrival.txt)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    python3 flow/checks/clock_check.py --arrivals $(CHECKS)/flat/$$corner/clock_arrival.txt \
	        --schedule flow/checks/skew_schedule.txt $(CLOCK_LIMITS) --self-test \
	        $(if $(and $(CHECK_PORT_SPEF),$(CHECK_TOP_SPEF)),,--allow-estimates) || status=1; \
	done; exit $$status

# Hold-buffer area and SLVT share of each level, channels of the top
AREA_LIMITS := --hold-max 8 --slvt-max 32
area-check: $(PORT_EXPORT)/rtr_port.v $(TOP_EXPORT)/pornic_rtr.v
	@status=0; \
	python3 flow/checks/area_check.py --def $(PORT_EXPORT)/rtr_port.def $(AREA_LIMITS) --self-test \
	    $(foreach lef,$(PORT_LEFS),--lef $(lef)) || status=1; \
	python3 flow/checks/area_check.py --def $(TOP_EXPORT)/pornic_rtr.def $(AREA_LIMITS) --self-test \
	    $(foreach lef,$(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(CHECK_PORT_LEF),--lef $(lef)) \
	    --partition rtr_port --partition-count 8 --channel-max 12 || status=1; \
	exit $$status

project-checks: flat-timing flat-self-test clock-check area-check

# Power of each routed level at the slow and typical corners, with one
# toggle rate on every net, so that two layouts of a level compare alike.
# Sign-off's power check gives the figure on the workload.
POWER := $(CHECKS)/power
POWER_ACTIVITY ?= 0.1
define power_session
	@mkdir -p $(POWER)
	@POWER_ODB=$(1) POWER_SPEF=$(2) POWER_SDC=$(PROJECT_ROOT)/constraints/$(3)/func.sdc \
	POWER_LIBS="$(call cell_libs,$(4)) $(5)" POWER_ACTIVITY=$(POWER_ACTIVITY) \
	POWER_OUT=$(POWER)/$(3)_$(6).rpt \
	    $(ROUTER_RUN) $(PROJECT_ROOT)/flow/checks/power.tcl > $(POWER)/$(3)_$(6).log 2>&1 \
	    || { tail -n 20 $(POWER)/$(3)_$(6).log; exit 1; }
	@awk -v name="$(3) $(6)" '$$1 == "Macro" { macro = $$4 } $$1 == "Total" { total = $$5; leakage = $$4 } \
	    END { if (total == "") { print "power: " name ": no total in the report"; exit 1 } \
	          printf "power: %-10s %-7s total %.2f mW, leakage %.4f mW, cells without memories %.4f mW\n", \
	              "$(3)", "$(6)", total * 1e3, leakage * 1e3, (leakage - macro) * 1e3 }' \
	    $(POWER)/$(3)_$(6).rpt | tee -a $(POWER)/summary.txt
endef

power-report: $(CHECK_PORT_ODB) $(CHECK_TOP_ODB)
	@rm -f $(POWER)/summary.txt
	$(call power_session,$(CHECK_PORT_ODB),$(CHECK_PORT_SPEF),rtr_port,SS,$(call macro_libs,$(PORT_MACROS)),slow)
	$(call power_session,$(CHECK_PORT_ODB),$(CHECK_PORT_SPEF),rtr_port,TT,$(call macro_libs,$(PORT_MACROS)),typical)
	$(call power_session,$(CHECK_TOP_ODB),$(CHECK_TOP_SPEF),pornic_rtr,SS,$(call macro_libs,$(TOP_MACROS)) $(PORT)/views/rtr_port_slow.lib,slow)
	$(call power_session,$(CHECK_TOP_ODB),$(CHECK_TOP_SPEF),pornic_rtr,TT,$(call macro_libs,$(TOP_MACROS)) $(PORT)/views/rtr_port_typical.lib,typical)
