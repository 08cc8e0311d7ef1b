# Router port partition (one hardened block, placed eight times)
kind = "block"
kit = "asap7"

# Twice the planned 22,000 cells of one partition
cells = 44000

# The partition's share of the 3% static drop on each rail; the top takes the rest
[limits]
ir_drop_pct = 1.5

# Partitions route on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Drop is judged at the slow corner, with the memories' stated power
[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.6
macro_mw.fakeram7_256x32 = 1.0

# Core clock, 1.125 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Receive clock, 1.0 GHz +200 ppm at its fastest
[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 0.9998
uncertainty_ns = [0.008, 0.030]

# Transmit clock, 1.0 GHz
[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clock, 250 MHz, on every register
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 100.224 x 88.560 um, from the partition's 54% utilization
[[goal]]
figure = "die_area_um2"
max = 8876
