include = "signoff/rtr_port.limits.toml"
design = "designs/rtr_port.json"

[files]
synth = "build/rtr_port/synth/rtr_port.v"
def = "build/rtr_port/final/rtr_port.def"
gds = "build/rtr_port/final/rtr_port.gds"

# Scan flip-flops and chains are inserted in the layout flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement; the RTL has the scan ports with outputs tied low"

# Clock-domain crossings of the partition, all inside its three asynchronous
# FIFOs (receive, transmit and credit return)
[[crossing]]
scheme = "synchroniser"
from = ["u_output.u_credit_fifo.rd_gray", "u_output.u_credit_fifo.wr_gray", "u_output.u_tx_fifo.rd_gray", "u_output.u_tx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_rx_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, taken by two-stage synchronizers in the far domain"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n", "u_output.u_credit_fifo.u_rd_clear_sync.u_second", "u_output.u_credit_fifo.u_wr_clear_sync.u_second", "u_output.u_tx_fifo.u_rd_clear_sync.u_second", "u_output.u_tx_fifo.u_wr_clear_sync.u_second", "u_rx_fifo.u_rd_clear_sync.u_second", "u_rx_fifo.u_wr_clear_sync.u_second"]
reason = "each FIFO side takes both domains' resets, the far one through a reset synchronizer, and reports that its own pointers are cleared from its clear synchronizer to the other side through a status synchronizer, which the same resets clear"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_output.u_credit_fifo.u_rd_rst_sync.*", "u_output.u_credit_fifo.u_rd_clear_sync.*", "u_output.u_credit_fifo.u_wr_status_sync.*", "u_output.u_tx_fifo.u_rd_rst_sync.*", "u_output.u_tx_fifo.u_rd_clear_sync.*", "u_output.u_tx_fifo.u_wr_status_sync.*", "u_rx_fifo.u_rd_status_sync.*", "u_rx_fifo.u_wr_rst_sync.*", "u_rx_fifo.u_wr_clear_sync.*"]
reason = "the core reset enters the link sides of the FIFOs only at the asynchronous clears of their reset, clear and status synchronizers, which release it on their own clock. When it asserts, their outputs fall at any time in a link cycle, and on each side only the side's run and settled registers and its clear synchronizer take them, so the FIFO status, the read word and every register beyond change at a clock edge and nothing captured at that edge leaves with cleared bits"

[[crossing]]
scheme = "qualified"
from = ["u_output.u_credit_fifo.g_entry[*].entry", "u_output.u_tx_fifo.g_entry[*].entry", "u_rx_fifo.g_entry[*].entry"]
reason = "a FIFO word is written on the same edge as the write pointer moves, and the read side sees that pointer only through its two-stage synchronizer, so the word has been stable for at least one read cycle when it is selected. The word's path is bounded at 700 ps by the crossing constraint of the core and link clocks"

# Registers that the skew schedule clocks apart at the partition's pins
[[timing.offset]]
name = ["rx_in_*"]
reason = "the receive capture registers run 50 ps ahead of the balanced receive tree, by the skew schedule, so that PHY data with no hold margin at the port needs fewer hold buffers at the top; the 400 ps PHY budget leaves the setup room"

[[mode]]
name = "func"
sdc = ["constraints/rtr_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_port/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Partition pin budgets, derived from the top's paths in the floorplan document
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.43]
[[timing.port]]
name = ["sa_gnt", "sa_rd", "sa_rd_vc", "sa_drained", "xb_in_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.2666]
# The mispredict loop leaves the partition combinationally from its registers
[[timing.port]]
name = ["sa_kill", "sa_kill_vc", "sa_confirm"]
modes = ["func"]
output_ns = [0.0, 0.5333]
[[timing.port]]
name = ["sa_*", "xb_out_*"]
modes = ["func"]
output_ns = [0.0, 0.6222]
[[timing.port]]
name = ["core_rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.3555]
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.3555]
output_ns = [0.0, 0.3555]
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Coverage exclusions for code that no input can reach
[[coverage.exclude]]
module = "rtr_output"
text = ["assign drained_step = (tx_wr_drained > (TX_AW + 1)'(3))"]
reason = "The transmit clock (1.0 GHz) is slower than the core clock (1.125 GHz), so the read pointer that the core side samples moves by at most two between core cycles. A drained count above three cannot occur, and the clamp only guards the slot count."
