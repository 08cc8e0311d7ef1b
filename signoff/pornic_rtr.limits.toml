# PORNIC-RTR top: crossbar, switch allocator, NIC port and configuration decoder
kind = "block"
kit = "asap7"

# Twice the planned 17,000 cells of the top's own logic
cells = 34000

# The top's share of the 3% static drop on each rail; each partition takes the rest
[limits]
ir_drop_pct = 1.5

# The top routes on M1 to M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Drop is judged at the slow corner, with the memories' stated power
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.4

# Core clock, 1.125 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Receive clocks, 1.0 GHz +200 ppm at their fastest
[[timing.clock]]
name = ["*_rx_clk"]
modes = ["func"]
period_ns = 0.9998
uncertainty_ns = [0.008, 0.030]

# Transmit clocks, 1.0 GHz
[[timing.clock]]
name = ["*_tx_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clock, 250 MHz, on every register
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Link receive side: PHY input delay
[[timing.port]]
name = ["*_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# Link transmit side: PHY output delay
[[timing.port]]
name = ["*_tx_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# NIC port, both directions
[[timing.port]]
name = ["nic_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Scan shift: 40% of the scan clock period outside the block, on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Drive and load of every port, in both modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained rate on the conflict-free workload: the slowest of the nine ports, in percent of one phit per cycle of its own clock
[[goal]]
figure = "bench_port_throughput_pct"
min = 99.0

# Outline at RTL freeze: 451.872 x 237.600 um, from the partitions and 12 um channels
[[goal]]
figure = "die_area_um2"
max = 107365
