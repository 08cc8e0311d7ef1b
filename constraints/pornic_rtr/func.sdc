# Router top, functional mode

# Times in ps and loads in fF, as the ASAP7 libraries give them.
set links {xp xn yp yn zp zn wp wn}

# Core clock, entering at the southwest corner
set core_period 888.9
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Receive clocks at +200 ppm, and transmit clocks, one pair for each link port
set rx_period 999.8
set tx_period 1000.0
foreach link $links {
    create_clock -name ${link}_rx_clk -period $rx_period [get_ports ${link}_rx_clk]
    create_clock -name ${link}_tx_clk -period $tx_period [get_ports ${link}_tx_clk]
    set_clock_uncertainty -setup 30 [get_clocks "${link}_rx_clk ${link}_tx_clk"]
    set_clock_uncertainty -hold 8 [get_clocks "${link}_rx_clk ${link}_tx_clk"]
}

# Select the functional clock at every clock multiplexer.
set_case_analysis 0 [get_ports scan_mode]

# Hold the scan clock low. The partition's timing view has arcs from its
# scan_clk pin as well, and cannot see its own clock multiplexers.
set_case_analysis 0 [get_ports scan_clk]

# Hold scan enable low at sign-off. The layout flow sets scan_en_free, so that
# the scan inputs of the flip-flops are timed and repaired for hold as well.
if {![info exists scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Give scan enable four core cycles in the flow, about one scan clock
    # period, to registers of every clock. It changes only between shift and
    # capture, and the partitions' own budget of one core cycle, or of the
    # crossing bound on the link clocks, leaves no time for the 400 um to the
    # east column.
    set_max_delay [expr {4 * $core_period}] -from [get_ports scan_en]

    # Scan enable reaches the scan outputs only through the gates that hold
    # them low in the functional mode. That path is static in both modes.
    set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
}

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

# Find each clock's reference register once, ahead of the port delays. The
# layout flow reads this file again once the tree is built, and a measurement
# between the -max and -min lines of a port would see the new -max beside the
# -min of the first read, which the router reports as a hold delay over the
# setup delay.
set clocks core_clk
foreach link $links {
    lappend clocks ${link}_rx_clk ${link}_tx_clk
}
foreach clock $clocks {
    set clock_reference($clock) [at_mean_arrival $clock]
}

# Link ports, each on its own receive or transmit clock
foreach link $links {
    set rx_inputs [get_ports "${link}_rx_valid ${link}_rx_vc\[*\] ${link}_rx_tail ${link}_rx_ctrl
        ${link}_rx_phit\[*\] ${link}_rx_crc\[*\] ${link}_rx_credit_valid ${link}_rx_credit_vc\[*\]
        ${link}_rx_credit_init ${link}_rx_credit_count\[*\]"]
    set_input_delay {*}$clock_reference(${link}_rx_clk) -max 400 $rx_inputs
    set_input_delay {*}$clock_reference(${link}_rx_clk) -min 0 $rx_inputs

    set tx_outputs [get_ports "${link}_tx_valid ${link}_tx_vc\[*\] ${link}_tx_tail ${link}_tx_ctrl
        ${link}_tx_phit\[*\] ${link}_tx_crc\[*\] ${link}_tx_credit_valid ${link}_tx_credit_vc\[*\]
        ${link}_tx_credit_init ${link}_tx_credit_count\[*\]"]
    set_output_delay {*}$clock_reference(${link}_tx_clk) -max 400 $tx_outputs
    set_output_delay {*}$clock_reference(${link}_tx_clk) -min 0 $tx_outputs
}

# Time the NIC outputs 50 ps tighter in the layout flow than the 450 ps
# budget. This level counts the budget from its own registers' mean clock
# arrival, which lies about 17 ps after the mean over the whole die, and the
# flat timing read the ejection data 27 ps worse than this level at release
# 1.0. The margin makes repair size the 80 um of wire to the east edge for
# the die's budget. Sign-off and the timing views keep 450 ps.
set nic_output_delay 450
if {[info exists scan_en_free] && ![info exists abstract_view]} {
    set nic_output_delay 500
}

# NIC injection (core_clk)
set inject_inputs [get_ports {nic_inj_valid nic_inj_class nic_inj_data[*] nic_inj_tail}]
set_input_delay {*}$clock_reference(core_clk) -max 450 $inject_inputs
set_input_delay {*}$clock_reference(core_clk) -min 0 $inject_inputs
set_output_delay {*}$clock_reference(core_clk) -max $nic_output_delay [get_ports nic_inj_ready[*]]
set_output_delay {*}$clock_reference(core_clk) -min 0 [get_ports nic_inj_ready[*]]

# NIC ejection (core_clk)
set eject_outputs [get_ports {nic_ej_valid nic_ej_class nic_ej_data[*] nic_ej_tail nic_ej_error}]
set_output_delay {*}$clock_reference(core_clk) -max $nic_output_delay $eject_outputs
set_output_delay {*}$clock_reference(core_clk) -min 0 $eject_outputs
set_input_delay {*}$clock_reference(core_clk) -max 450 [get_ports nic_ej_ready[*]]
set_input_delay {*}$clock_reference(core_clk) -min 0 [get_ports nic_ej_ready[*]]

# Scan enable, timed on the core clock
set_input_delay {*}$clock_reference(core_clk) -max [expr {0.40 * $core_period}] [get_ports scan_en]
set_input_delay {*}$clock_reference(core_clk) -min 0 [get_ports scan_en]

# Scan chains on their own clocks: four for each partition in port order (two
# core, one receive, one transmit), then the top's two core chains. In this
# mode they carry no data, and the wires from the east partitions to the scan
# pins on the west edge take most of the cycle, so 20% lies outside.
#
# The link-clock registers of a chain sit in the partition, whose timing view
# hides them, so the top counts their inputs from the clock port, about
# 170 ps (receive) and 125 ps (transmit) ahead of the flat timing, which
# counts from those registers. The layout flow adds that lag, so that it
# buffers the long scan wires for what the flat timing measures.
set link_lag {core 0.0 rx 0.0 tx 0.0}
if {[info exists scan_en_free]} {
    set link_lag {core 0.0 rx 170.0 tx 125.0}
}
set chain 0
foreach link $links {
    foreach {clock period} [list core_clk $core_period core_clk $core_period \
            ${link}_rx_clk $rx_period ${link}_tx_clk $tx_period] {
        set lag [dict get $link_lag [lindex [split $clock _] end-1]]
        set_input_delay {*}$clock_reference($clock) -max [expr {0.20 * $period + $lag}] [get_ports scan_in[$chain]]
        set_input_delay {*}$clock_reference($clock) -min 0 [get_ports scan_in[$chain]]
        set_output_delay {*}$clock_reference($clock) -max [expr {0.20 * $period}] [get_ports scan_out[$chain]]
        set_output_delay {*}$clock_reference($clock) -min 0 [get_ports scan_out[$chain]]
        incr chain
    }
}
foreach chain {32 33} {
    set_input_delay {*}$clock_reference(core_clk) -max [expr {0.20 * $core_period}] [get_ports scan_in[$chain]]
    set_input_delay {*}$clock_reference(core_clk) -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$clock_reference(core_clk) -max [expr {0.20 * $core_period}] [get_ports scan_out[$chain]]
    set_output_delay {*}$clock_reference(core_clk) -min 0 [get_ports scan_out[$chain]]
}

# The raw resets are asynchronous and reach only reset synchronizers. They have
# no input delay, and keep a bound but no hold check. The bound keeps the
# release within one core cycle, as at the partition.
set resets [get_ports {core_rst_n *_rx_rst_n *_tx_rst_n}]
set_max_delay 700 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The synchronized core reset enters every partition, where it also clears the
# link sides of the FIFOs through their reset synchronizers. That crossing
# keeps the partition's bound, under one core cycle, and no hold check.
foreach link $links {
    foreach side {rx tx} {
        set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ${link}_${side}_clk]
        set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ${link}_${side}_clk]
    }
}
