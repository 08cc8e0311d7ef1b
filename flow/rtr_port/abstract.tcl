# Early partition abstract

foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# A routed partition has its clock tree, so the port delays count from the
# mean clock arrival at the registers and the clocks are propagated
set routed [expr {$::env(ABSTRACT_SPEF) ne ""}]
if {$routed} {
    set clock_tree_built 1
}

# Read the functional constraints without port drivers, which would count in
# every arc of the model, and with scan enable free, so that the scan inputs
# keep their arcs. The model writer applies the constraints' derates to the
# setup and hold checks of the inputs and leaves them out of the delay arcs,
# which the top derates as those of any cell.
set abstract_view 1
set scan_en_free 1
read_sdc $::env(PROJECT_ROOT)/constraints/rtr_port/func.sdc

# Time the shift mode in the same view. The clock multiplexers are left free
# and the scan clock joins the functional clocks, so every register gets arcs
# from both its functional clock pin and scan_clk. The two never run at once.
unset_case_analysis [get_ports scan_mode]
create_clock -name scan_clk -period 4000.0 [get_ports scan_clk]
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk rx_clk tx_clk}

# Take the extracted parasitics of a routed partition, else estimate them
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(ABSTRACT_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Write the timing view of this corner and the LEF abstract
set corner $::env(ABSTRACT_CORNER)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name rtr_port_$corner $::env(ABSTRACT_DIR)/rtr_port_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/rtr_port.lef
puts "abstract: rtr_port.lef and rtr_port_$corner.lib from [file tail $::env(ABSTRACT_ODB)]"
