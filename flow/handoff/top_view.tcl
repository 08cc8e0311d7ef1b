# Timing view of the router top

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# Link the top with the partition's netlist under each of its instances, so
# that the view carries the paths inside the partitions as they are, not as
# the partition's own view abstracts them
read_verilog $::env(VIEW_PORT_NETLIST)
read_verilog $::env(VIEW_TOP_NETLIST)
link_design pornic_rtr
set copies [get_cells -filter "ref_name == rtr_port" *]
if {[llength $copies] != 8} {
    error "view: [llength $copies] instances of rtr_port, 8 expected"
}

# Read the functional constraints with the trees built, without port
# drivers, which would count in every arc of the model, and with scan enable
# free, so that the scan inputs keep their arcs
set clock_tree_built 1
set abstract_view 1
set scan_en_free 1
read_sdc $::env(PROJECT_ROOT)/constraints/pornic_rtr/func.sdc

# Time the shift mode in the same view. The clock multiplexers are left free
# and the scan clock joins the functional clocks, so every register gets arcs
# from both its functional clock and scan_clk. The two never run at once.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 4000.0 [get_ports scan_clk]
set_clock_groups -physically_exclusive -group scan_clk -group [get_clocks -filter "name != scan_clk" *]
set_propagated_clock [all_clocks]

# Derate the partition's memories by their typical-only view, as the
# partition's own constraints do
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

read_spef $::env(VIEW_TOP_SPEF)
foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(VIEW_PORT_SPEF)
}

# Write the view of this corner. The model keeps the derates in its check
# arcs and writes its delay arcs without them, so the chip derates the
# router's instance as any other cell.
set corner $::env(VIEW_CORNER)
write_timing_model -library_name pornic_rtr_$corner $::env(VIEW_LIB)
puts "view: [file tail $::env(VIEW_LIB)] from the flat netlists"
