# Partition views against flat timing at the partition pins

# Largest gap, in ps, by which the top's own timing on the partition's views
# may be more optimistic than the flat timing at any partition pin. The
# views are written on the layout flow's extraction of the partition, and
# the hand-off's flat timing reads sign-off's, so the two part by a few ps
# on long paths: up to +3.9 ps in functional setup and +7.7 ps in shift
# setup on a path with 2.5 ns of slack, against +32.4 and +43.8 ps with
# views that carried no derate.
GAP_BOUND := 10

# Time the top on the views and the router flat in each mode at both
# corners, setup at the slow corner and hold at the fast one. Damaged copies
# of the views must fail.
.PHONY: handoff-gap
handoff-gap:
	@mkdir -p $(READBACK)
	python3 -B flow/handoff/partition_gap.py $(READBACK_TIMER) --work $(READBACK)/gap \
	    --top pornic_rtr --top-netlist $(HANDOFF_TOP)/pornic_rtr.v \
	    --block rtr_port --block-netlist $(HANDOFF_PORT)/rtr_port.v --copies 8 \
	    $(foreach macro,$(PORT_MACROS),--block-macro $(macro)) \
	    $(foreach file,$(call macro_libs,$(PORT_MACROS) $(TOP_MACROS)),--macro-lib $(file)) \
	    --core-clock core_clk --crossing-bound 700 \
	    $(foreach corner,slow fast,--cell-lib "$(corner)=$(call cell_libs,$(call corner_lib,$(corner)))" \
	        --block-lib $(corner)=$(HANDOFF_PORT)/rtr_port_$(corner).lib \
	        --top-spef $(corner)=$(HANDOFF_TOP)/pornic_rtr_$(corner).spef \
	        --block-spef $(corner)=$(HANDOFF_PORT)/rtr_port_$(corner).spef) \
	    $(foreach mode,func shift,--mode $(mode)=$(HANDOFF_TOP)/pornic_rtr_$(mode).sdc) \
	    --check slow=setup --check fast=hold --bound $(GAP_BOUND) \
	    --jobs 2 --self-test > $(READBACK)/gap.log 2>&1 \
	    || { grep -E "SUMMARY|PATH BOUNDS|largest gap|self-test|FAIL|Error" $(READBACK)/gap.log | tail -n 30; exit 1; }
	@grep -E "SUMMARY|PATH BOUNDS|largest gap|caught|self-test" $(READBACK)/gap.log
