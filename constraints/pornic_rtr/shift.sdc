# Router top, scan shift

# Times in ps and loads in fF, as the ASAP7 libraries give them.

# Scan clock, on every register
set scan_period 4000.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select the scan clock at every clock multiplexer.
set_case_analysis 1 [get_ports scan_mode]

# Hold the functional clocks low. The partition's timing view has arcs from
# their pins as well, and cannot see its own clock multiplexers.
set_case_analysis 0 [get_ports {core_clk *_rx_clk *_tx_clk}]

# Hold scan enable high, so every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The NIC memories have a typical view only, so they take twice the derate.
set memories [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Drive and load every port. The timing views are written without the
# driver, because a driver at a clock pin would count in every arc.
if {![info exists abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Every data port on the scan clock, 40% of its period outside the block. The
# functional clock ports are left unclocked, because the multiplexers shut
# them off in this mode, and so are the raw resets, which are asynchronous in
# every mode.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![string match *_clk $name] && ![string match *_rst_n $name]} {
        lappend data_inputs $port
    }
}
set_input_delay {*}[at_mean_arrival scan_clk] -max [expr {0.40 * $scan_period}] $data_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max [expr {0.40 * $scan_period}] [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]

# The raw resets reach only reset synchronizers. They keep a bound but no
# removal check, as in the functional mode.
set resets [get_ports {core_rst_n *_rx_rst_n *_tx_rst_n}]
set_max_delay 700 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# In shift mode the partitions' data inputs from the spine reach, through
# logic, memories and flip-flops off the chains, only functional data inputs
# of scan flip-flops and enables of clock gates, which scan_en overrides. The
# paths from the top's registers to these pins therefore get no hold check,
# as the partition's own shift constraints give none to such inputs. Every
# scan input, and every path from a port, keeps its check. make shift-paths
# proves this on the netlists of both levels.
set partition_data_pins [get_pins {u_port_*/sa_* u_port_*/xb_in_* u_port_*/cfg_*} -filter "direction == input"]
set_false_path -hold -from [all_registers] -to $partition_data_pins
