# Team tool commands

# Synthesis: gatesyn runs tools/synth.tcl on the SYNTH_* variables
SYNTHESIZE = gatesyn $(PROJECT_ROOT)/tools/synth.tcl

# Place and route: laypnr takes OpenROAD's command line and scripts, and
# stands in for openroad under the OpenROAD-flow-scripts makefile
ROUTER = /usr/local/bin/laypnr
ROUTER_RUN = $(ROUTER) -exit -no_init -threads $(THREADS)

# Warnings of laypnr's timer for an SDC name that matches nothing
ROUTER_UNMATCHED = STA-0(349|351|354|361|363|366)|STA-047[0-9]|STA-0101

# Simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# Equivalence of a placed netlist with its RTL: work folder, level, sources,
# kit macros. The scan outputs leave the reference and a copy of the netlist,
# and scan_en is held low in the job. eqcheck refuses a path through a link
# and inputs in its own folder, so it runs in the real folder with its inputs
# one folder below, and only exit 0 passes.
define equivalence
	@echo "equivalence: $(2) netlist against the RTL"
	rm -rf $(1)/equivalence
	mkdir -p $(1)/equivalence/inputs
	gatesyn ref --top $(2) $(foreach lib,$(SLOW_CELL_LIBS) $(call macro_libs,$(4)),--lib $(lib)) \
	    --remove-port scan_out --findings $(1)/equivalence/findings.txt \
	    -o $(1)/equivalence/inputs/reference.v $(3) > $(1)/equivalence/reference.log 2>&1
	python3 tools/equivalence/drop_port.py scan_out $(1)/$(2).v $(1)/equivalence/inputs/$(2).v
	cp -r $(1)/synth/hints $(1)/equivalence/inputs/hints
	cp tools/equivalence/$(2).job $(1)/equivalence/job.yaml
	echo "liberty_files: [$$(printf "'%s', " $(SLOW_CELL_LIBS) $(call macro_libs,$(4)) | sed 's/, $$//')]" \
	    >> $(1)/equivalence/job.yaml
	cd "$$(realpath $(1)/equivalence)" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	    || { tail -n 20 run.log; echo "equivalence: FAIL"; exit 1; }
	@grep -h "Verdict" $(1)/equivalence/run.log
endef
