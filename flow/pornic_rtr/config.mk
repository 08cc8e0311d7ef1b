# Router top layout settings

export DESIGN_NAME = pornic_rtr
export DESIGN_NICKNAME = pornic_rtr
export PLATFORM = asap7
export FLOW = $(PROJECT_ROOT)/flow
export PARTITION = $(WORK_HOME)/../rtr_port/abstract

# Libraries: RVT first, so flip-flops and clock buffers stay RVT. The
# partitions enter as their early abstract.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION)/rtr_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION)/rtr_port_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis hands over its netlist and the layout constraints
export VERILOG_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(WORK_HOME)/synth/layout.sdc

# Floorplan: outline from the partition abstract, macros, pins and grid by
# script. Pins follow the partitions, so they come after macro placement.
include $(WORK_HOME)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW)/pornic_rtr/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW)/pornic_rtr/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW)/scan/swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW)/pornic_rtr/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement: scan chains follow the first global placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW)/scan/stitch.tcl
export SCAN_CHAINS = core_clk {32 33}
export SCAN_REPORT = $(WORK_HOME)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(FLOW)/common/place_repair.tcl
