# Port partition layout settings

export DESIGN_NAME = rtr_port
export DESIGN_NICKNAME = rtr_port
export PLATFORM = asap7
export FLOW = $(PROJECT_ROOT)/flow

# Libraries: RVT first, so flip-flops and clock buffers stay RVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis hands over its netlist and the layout constraints
export VERILOG_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(WORK_HOME)/synth/layout.sdc

# Floorplan: outline from the synthesized area, macros and pins by script
include $(WORK_HOME)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW)/rtr_port/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW)/rtr_port/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW)/rtr_port/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement: scan chains follow the first global placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW)/scan/stitch.tcl
export SCAN_CHAINS = core_clk {0 1} rx_clk 2 tx_clk 3
export SCAN_REPORT = $(WORK_HOME)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(FLOW)/common/place_repair.tcl
