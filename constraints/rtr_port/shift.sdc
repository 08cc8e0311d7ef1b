# Port partition, scan shift

# Times in ps and loads in fF, as the ASAP7 libraries give them.

# Scan clock, on every register
set scan_period 4000.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select the scan clock at every clock multiplexer.
set_case_analysis 1 [get_ports scan_mode]

# Hold scan enable high, so every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Drive and load every port
if {![info exists abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Every data port on the scan clock. The functional clock ports are left
# unclocked, because the multiplexers shut them off in this mode, and so are
# the resets. With scan enable high they reach only the reset pins of the
# synchronizers, so they are asynchronous in this mode.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {core_clk rx_clk tx_clk core_rst_n rx_rst_n tx_rst_n}} {
        lappend data_inputs $port
    }
}
set_input_delay {*}[at_mean_arrival scan_clk] -max [expr {0.45 * $scan_period}] $data_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max [expr {0.45 * $scan_period}] [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]

# The resets keep a bound but no removal check, as the raw link resets do in
# the functional mode.
foreach reset {core_rst_n rx_rst_n tx_rst_n} {
    set_max_delay 700 -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}

# With scan enable high every scan flip-flop takes its scan input, so its
# functional data input holds nothing in this mode, and the synchronizers'
# first stages are on no chain and feed only such data inputs. Their hold
# checks from other registers are false. Every scan input, and every path
# from a port, keeps its check. make shift-paths proves both on the netlist:
# every SE comes from scan_en, and no first stage reaches a scan input, an
# enable, a clock pin or a scan output.
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == D"]
set_false_path -hold -from [all_registers] -to $scan_data_pins
set_false_path -hold -from [all_registers] -to [get_pins *.u_first/D]
