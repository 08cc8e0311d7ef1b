# Port partition, functional mode

# Times in ps and loads in fF, as the ASAP7 libraries give them.

# Core clock
set core_period 888.9
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Receive clock, at +200 ppm
set rx_period 999.8
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# Transmit clock
set tx_period 1000.0
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

# Select the functional clock at every clock multiplexer.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan enable low at sign-off. The layout flow sets scan_en_free, so that
# the scan inputs of the flip-flops are timed and repaired for hold as well.
if {![info exists scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Give scan enable one core cycle in the flow, to registers of every
    # clock, with the clock latencies counted. It changes only between shift
    # and capture, and the crossing bounds below ignore latency, which leaves
    # a path from a port that counts from the core tree too little time.
    set_max_delay $core_period -from [get_ports scan_en]

    # Scan enable reaches the scan outputs only through the gates that hold
    # them low in the functional mode. That path is static in both modes.
    set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Drive and load every port. The abstract views are written without the
# driver, because a driver at the clock pin would count in every arc.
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
foreach clock {core_clk rx_clk tx_clk} {
    set clock_reference($clock) [at_mean_arrival $clock]
}

# Link receive side (rx_clk)
set rx_inputs [get_ports {rx_valid rx_vc[*] rx_tail rx_ctrl rx_phit[*] rx_crc[*]
    rx_credit_valid rx_credit_vc[*] rx_credit_init rx_credit_count[*]}]
set_input_delay {*}$clock_reference(rx_clk) -max 430 $rx_inputs
set_input_delay {*}$clock_reference(rx_clk) -min 0 $rx_inputs

# Link transmit side (tx_clk)
set tx_outputs [get_ports {tx_valid tx_vc[*] tx_tail tx_ctrl tx_phit[*] tx_crc[*]
    tx_credit_valid tx_credit_vc[*] tx_credit_init tx_credit_count[*]}]
set_output_delay {*}$clock_reference(tx_clk) -max 430 $tx_outputs
set_output_delay {*}$clock_reference(tx_clk) -min 0 $tx_outputs

# Registered inputs from the spine (core_clk). They and the configuration
# inputs keep 15 ps more hold, because in shift mode the scan clock reaches
# the core registers up to that much later than the mean of all registers.
set spine_inputs [get_ports {sa_gnt sa_rd sa_rd_vc[*] sa_drained
    xb_in_valid xb_in_vc[*] xb_in_tail xb_in_err xb_in_kill xb_in_phit[*]}]
set_input_delay {*}$clock_reference(core_clk) -max [expr {0.30 * $core_period}] $spine_inputs
set_input_delay {*}$clock_reference(core_clk) -min -15 $spine_inputs

# Registered outputs to the spine (core_clk)
set spine_outputs [get_ports {sa_req_valid sa_req_vc[*] sa_req_port[*] sa_req_len[*]
    sa_req_class sa_req_spec sa_avail[*] xb_out_valid xb_out_tail xb_out_err xb_out_phit[*]
    sa_tx_free[*] sa_tx_space[*] sa_credit_valid sa_credit_init sa_credit_vc[*]
    sa_credit_count[*] sa_hold}]
set_output_delay {*}$clock_reference(core_clk) -max [expr {0.70 * $core_period}] $spine_outputs
set_output_delay {*}$clock_reference(core_clk) -min 0 $spine_outputs

# Mispredict loop, combinational from the partition registers (core_clk)
set loop_outputs [get_ports {sa_kill sa_kill_vc[*] sa_confirm}]
set_output_delay {*}$clock_reference(core_clk) -max [expr {0.60 * $core_period}] $loop_outputs
set_output_delay {*}$clock_reference(core_clk) -min 0 $loop_outputs

# Configuration, registered at the top. It changes only by a configuration
# write, but a new value is used as it arrives, so it gets the budget of the
# other registered inputs. The top meets it with a copy of the registers
# beside each partition.
set config_inputs [get_ports {cfg_port[*] cfg_coord[*] cfg_predict_en cfg_threshold[*]}]
set_input_delay {*}$clock_reference(core_clk) -max [expr {0.30 * $core_period}] $config_inputs
set_input_delay {*}$clock_reference(core_clk) -min -15 $config_inputs

# Core reset from the top's reset synchronizer, which serves the whole die
set_input_delay {*}$clock_reference(core_clk) -max [expr {0.40 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$clock_reference(core_clk) -min 0 [get_ports core_rst_n]

# Scan enable, timed on the core clock. Its paths to the link clocks' flip-flops
# fall under the crossing bounds below.
set_input_delay {*}$clock_reference(core_clk) -max [expr {0.40 * $core_period}] [get_ports scan_en]
set_input_delay {*}$clock_reference(core_clk) -min 0 [get_ports scan_en]

# Scan chains, each on its own clock: 0 and 1 core, 2 receive, 3 transmit.
# The top carries them to its west edge over up to 440 um, so 60% of the
# cycle lies outside. The scan inputs keep 20 ps more hold, because in shift
# mode the scan clock reaches the head of a chain up to that much later than
# the functional clock's mean.
foreach {chain clock period} [list 0 core_clk $core_period 1 core_clk $core_period \
        2 rx_clk $rx_period 3 tx_clk $tx_period] {
    set_input_delay {*}$clock_reference($clock) -max [expr {0.60 * $period}] [get_ports scan_in[$chain]]
    set_input_delay {*}$clock_reference($clock) -min -20 [get_ports scan_in[$chain]]
    set_output_delay {*}$clock_reference($clock) -max [expr {0.60 * $period}] [get_ports scan_out[$chain]]
    set_output_delay {*}$clock_reference($clock) -min 0 [get_ports scan_out[$chain]]
}

# Bound every crossing between the core clock and a link clock. Gray pointers,
# FIFO words and reset status cross there through synchronizers, and a pointer
# must settle within one cycle of the faster clock (888.9 ps) to move one step
# at a time; 700 ps leaves room for the far flip-flop's setup.
foreach link {rx_clk tx_clk} {
    set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $link]
    set_max_delay 700 -ignore_clock_latency -from [get_clocks $link] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $link]
    set_false_path -hold -from [get_clocks $link] -to [get_clocks core_clk]
}

# The raw link resets are asynchronous and reach only reset synchronizers, which
# both sides of a FIFO take. They have no input delay, and keep a bound but no
# hold check.
foreach reset {rx_rst_n tx_rst_n} {
    set_max_delay 700 -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}
