# Router top settings from the clock tree on

include $(PROJECT_ROOT)/flow/pornic_rtr/config.mk

# The partitions enter as the views of their routed layout, whose clock
# arcs carry the partition's own insertion delay for the tree builder
export PARTITION_VIEWS = $(WORK_HOME)/../rtr_port/views
export LEVEL_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_VIEWS)/rtr_port_slow.lib
export LEVEL_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_VIEWS)/rtr_port_fast.lib
export ADDITIONAL_GDS = $(WORK_HOME)/../rtr_port/final/rtr_port.gds

include $(PROJECT_ROOT)/flow/common/route.mk

# The top also builds a tree for the scan clock, which it hands to the
# partitions
export PRE_CTS_TCL = $(FLOW)/pornic_rtr/clock_pre.tcl
export POST_CTS_TCL = $(FLOW)/pornic_rtr/clock_post.tcl

# The NIC memories' pin edges have no core strap within 6.5 um, so their clock
# buffers go under the first M5 power strap beyond it
export MEMORY_BUFFER_STRAP = M5

# The top's hold repair may use the delay cells, which the platform keeps
# out of the layout
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
