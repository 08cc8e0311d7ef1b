# Router top: settings of release 1.1 and of its ECO

# Scan flip-flops and chains are inserted in the layout flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement; the RTL has the scan ports with outputs tied low"

# Clock-domain crossings of the top. The partitions' own crossings are
# listed and checked at their level.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.u_first", "u_core_rst_sync.u_second"]
reason = "the raw core reset is released by the top's reset synchronizer, which serves the whole die"

[[crossing]]
scheme = "other"
from = ["*_rx_rst_n", "*_tx_rst_n"]
reason = "each raw link reset goes straight to its partition, whose own crossing check shows that it reaches only the reset synchronizers of that partition's FIFOs"

[[crossing]]
scheme = "other"
from = ["u_core_rst_sync.u_second"]
to = ["u_port_xp.core_rst_n", "u_port_xn.core_rst_n", "u_port_yp.core_rst_n", "u_port_yn.core_rst_n", "u_port_zp.core_rst_n", "u_port_zn.core_rst_n", "u_port_wp.core_rst_n", "u_port_wn.core_rst_n"]
reason = "the synchronized core reset enters each partition at its core_rst_n pin, released on the core clock. The partition's own crossing check shows that inside it the reset reaches the link sides only at the asynchronous clears of their reset, clear and status synchronizers, whose outputs only the side's run and settled registers take, so when the reset asserts every link-side register beyond them changes at a clock edge and nothing captured at that edge leaves"

[[mode]]
name = "func"
sdc = ["constraints/pornic_rtr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pornic_rtr/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Scan ports in the functional mode: the top's share of the scan path to the
# partitions, which sit up to 440 um from the scan pins on the west edge
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.1777]
output_ns = [0.0, 0.1777]

# The hardened partition, placed eight times
[[macro]]
name = "rtr_port"
lef = "build/rtr_port/views/rtr_port.lef"
gds = "build/rtr_port/final/rtr_port.gds"
lib = { slow = "build/rtr_port/views/rtr_port_slow.lib", typical = "build/rtr_port/views/rtr_port_typical.lib", fast = "build/rtr_port/views/rtr_port_fast.lib" }

# Coverage exclusions for code that no input can reach
[[coverage.exclude]]
module = "rtr_output"
text = ["assign drained_step = (tx_wr_drained > (TX_AW + 1)'(3))"]
reason = "The transmit clock (1.0 GHz) is slower than the core clock (1.125 GHz), so the read pointer that the core side samples moves by at most two between core cycles. A drained count above three cannot occur, and the clamp only guards the slot count."

[[coverage.exclude]]
module = "rtr_nic_credit"
text = ["assign send_count = (pending[pick] > RETURN_LIMIT)", "end else if (pending[c] > RETURN_LIMIT)"]
reason = "Each class frees at most 16 entries a cycle (one read and a killed fragment of at most 15 phits), and a class that is not picked while it waits is picked in the next cycle, so a pending count never passes 32. The limit of 64 a RETURN is never reached. Nothing is freed before the answers after a core reset, because the ejection buffers are empty and no output has credits for the NIC."

[[coverage.exclude]]
module = "rtr_alloc"
text = ["if (owed[o][v][CREDIT_W]) begin"]
reason = "An output VC's credits never fall below its debt, which is the permits on their way and the owner's remaining phits. A grant needs room for the whole packet, each permit moves one phit from the remainder to the permits on their way before it takes the credit, and a RETURN only adds. An ANSWER reports the receiver's free entries less its pending returns, which is at least the count it replaces, because every phit that the counter spent either reached the receiver, which discards a cut fragment at the request, or was dropped at the held output. The NIC output gets its 127 credits only after reset, when it has no owner."
