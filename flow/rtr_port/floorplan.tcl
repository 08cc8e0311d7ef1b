# Partition floorplan additions

source $::env(FLOW)/rtr_port/pins.tcl
source $::env(FLOW)/scan/swap.tcl
