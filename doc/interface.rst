PORNIC-RTR interface
====================

This document lists what you see at the pins of ``pornic_rtr`` and
``rtr_port`` and in the configuration registers. Phit, header and credit
message formats, the CRC and the credit exchange are defined in the
specification (sections Phits and packets, and Credit flow control and
resynchronization). ``VCW`` is the VC field width, 2 at the default of four
VCs and 3 at five or six.

Top ports
---------

Each link port ``<p>`` (xp, xn, yp, yn, zp, zn, wp, wn) has the ports below.
Each port of the top is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 16 38

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``<p>_rx_clk``, ``<p>_tx_clk``
     - in
     - 1
     -
     - receive (recovered) and transmit clock of the port
   * - ``<p>_rx_rst_n``, ``<p>_tx_rst_n``
     - in
     - 1
     - async
     - reset of the port's receive and transmit domain, active low
   * - ``<p>_rx_valid``
     - in
     - 1
     - ``<p>_rx_clk``
     - a phit is present
   * - ``<p>_rx_vc``
     - in
     - VCW
     - ``<p>_rx_clk``
     - VC of the phit
   * - ``<p>_rx_tail``
     - in
     - 1
     - ``<p>_rx_clk``
     - last phit of a packet, or a KILL
   * - ``<p>_rx_ctrl``
     - in
     - 1
     - ``<p>_rx_clk``
     - control phit (KILL, RESYNC_REQ)
   * - ``<p>_rx_phit``
     - in
     - 64
     - ``<p>_rx_clk``
     - phit data
   * - ``<p>_rx_crc``
     - in
     - 8
     - ``<p>_rx_clk``
     - CRC of the cycle
   * - ``<p>_rx_credit_valid``, ``<p>_rx_credit_init``
     - in
     - 1
     - ``<p>_rx_clk``
     - credit message kind, for this router's transmitter
   * - ``<p>_rx_credit_vc``
     - in
     - VCW
     - ``<p>_rx_clk``
     - VC of the credit message
   * - ``<p>_rx_credit_count``
     - in
     - 7
     - ``<p>_rx_clk``
     - count of the credit message
   * - ``<p>_tx_*``
     - out
     - as rx
     - ``<p>_tx_clk``
     - the same fields toward the neighbour, all registered
   * - ``nic_inj_valid``, ``nic_inj_class``, ``nic_inj_tail``
     - in
     - 1
     - ``core_clk``
     - injection transfer, its class and last phit
   * - ``nic_inj_data``
     - in
     - 64
     - ``core_clk``
     - injected phit
   * - ``nic_inj_ready``
     - out
     - 2
     - ``core_clk``
     - one registered ready per class
   * - ``nic_ej_valid``, ``nic_ej_class``, ``nic_ej_tail``, ``nic_ej_error``
     - out
     - 1
     - ``core_clk``
     - ejection transfer, its class, last phit and error flag
   * - ``nic_ej_data``
     - out
     - 64
     - ``core_clk``
     - ejected phit
   * - ``nic_ej_ready``
     - in
     - 2
     - ``core_clk``
     - one ready per class, sampled into a register
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan clock and controls (both 1 in the ``shift`` mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34
     - ``scan_clk``
     - chains 4p to 4p+3 run through partition p, chains 32 and 33 through the top. ``scan_out`` is 0 until the chains are inserted

Link ports
~~~~~~~~~~

A cycle of ``<p>_rx_clk`` with ``valid`` set carries a phit, and a cycle with
``credit_valid`` or ``credit_init`` set carries a credit message. The two
are independent. The transmitter puts no credit message in a cycle whose
phit it flags. A receiver checks the CRC only in cycles with ``valid``,
``credit_valid`` or ``credit_init`` set, so the CRC of a cycle with none of
them set is free. In reset and in the first edges after it, ``tx_crc``
need not match such a cycle's fields.

While a port's receive FIFO is not operational (either reset asserted, or
the release not yet seen by both sides), the port ignores its ``rx`` inputs.
``tx_valid``, ``tx_credit_valid`` and ``tx_credit_init`` are 0 from the
second rising edge of ``<p>_tx_clk`` after ``<p>_tx_rst_n`` asserts, and
from the third after ``core_rst_n`` asserts at the partition, until the
transmit FIFO is operational again. The edges before can still send a phit
or credit message that was read whole before the reset, with its CRC. After
any reset of the port or of the core, the first phit that the port sends is
a RESYNC_REQ, and data follows only after the neighbour's answer. A packet
that a credit exchange cuts ends at that RESYNC_REQ, with no KILL.

NIC port
~~~~~~~~

A transfer is a cycle with ``valid`` set. The NIC offers class c on the
injection side in cycle N only if ``nic_inj_ready[c]`` was 1 in cycle N-2.
The router offers class c on the ejection side in cycle N only if
``nic_ej_ready[c]`` was 1 in cycle N-1. Phits of one class form whole
packets in order, and the two classes may interleave phit by phit. An
ejected packet is offered only after its tail has been written, so you do
not see a killed fragment. ``nic_ej_error`` marks a phit whose error flag
is set.

``nic_inj_ready[c]`` is a register. From the second cycle after a reset
on, it is 1 in cycle N exactly when class c's injection buffer of 128 phits
held at most 123 phits in cycle N-1. The count takes every phit written and not yet read, those of
an open packet included. The phits of a dropped packet leave the count
three cycles after the cycle in which its tail was offered. Every phit
offered on the N-2 rule therefore fits, and a NIC that offers on the ready
of the cycle before (N-1), or mixes the two rules, is also served. A NIC on
the N-2 rule fills a class that is not read to 128 phits, and one on the
N-1 rule to 127. Release 1.1 took the N-1 rule on both sides and set
``nic_inj_ready[c]`` from a count of at most 124.

Both readies and ``nic_ej_valid`` fall as soon as ``core_rst_n`` asserts,
without waiting for a clock edge, and stay 0 during the reset and in the
first cycle after it, so no transfer is accepted then. Under the N-2 rule
this needs ``core_rst_n`` to stay asserted across at least one rising edge
of ``core_clk``. A shorter pulse that asserts after the NIC has sampled its
ready in that cycle lets the NIC offer two cycles later, in the first cycle
after the reset, and the router accepts that phit.

Partition pins
--------------

``rtr_port`` uses the link names without the ``<p>_`` prefix (``rx_phit``,
``tx_valid`` and so on), the clocks and resets ``core_clk``, ``rx_clk``,
``tx_clk``, ``scan_clk``, ``core_rst_n``, ``rx_rst_n`` and ``tx_rst_n``, and
scan pins ``scan_mode``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``.
``core_rst_n`` is the top's synchronized core reset, which asserts
asynchronously and releases on a ``core_clk`` edge. ``rx_rst_n`` and
``tx_rst_n`` are the raw port resets. All other pins are in the
``core_clk`` domain. A cycle below is a ``core_clk`` cycle at the pin.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Pin
     - Dir
     - Width
     - Meaning and timing
   * - ``cfg_port``
     - in
     - 3
     - this partition's port index, tied at the top
   * - ``cfg_coord``, ``cfg_predict_en``, ``cfg_threshold``
     - in
     - 16, 1, 2
     - COORD, this port's PREDICT_EN bit and PREDICT_THRESHOLD, from a registered copy at the top. The partition uses a new value in the cycle it arrives
   * - ``sa_req_valid``, ``sa_req_vc``, ``sa_req_port``, ``sa_req_len``, ``sa_req_class``, ``sa_req_spec``
     - out
     - 1, VCW, 4, 4, 1, 1
     - registered request (length minus one in ``sa_req_len``). One request at a time, held until granted or withdrawn
   * - ``sa_gnt``
     - in
     - 1
     - registered at the top. The request that the top saw in the previous cycle is granted. The top ignores the request in the cycle after a grant, and the partition replaces it then. The partition registers the grant before it acts on it, so a kill or confirm due at the grant goes out in the next cycle
   * - ``sa_avail``
     - out
     - 2 per VC
     - min(readable phits, 3) per VC, registered from next-state pointers. In top cycle N it reflects every permit issued up to N-2 and every write up to N-1. A take-back (a dropped packet that no grant has reached) is left out for one cycle, so ``sa_avail`` can still count those phits in the cycle after it, while no connection can ask for them
   * - ``sa_rd``, ``sa_rd_vc``
     - in
     - 1, VCW
     - registered permit. The partition reads the phit at the VC's rd pointer. A connection's first permit never arrives in the cycle of its grant
   * - ``sa_kill``, ``sa_kill_vc``
     - out
     - 1, VCW
     - combinational from partition registers. Ends the youngest connection of this input on that VC. One kill per cycle, in the order given under Where requests meet
   * - ``sa_confirm``
     - out
     - 1
     - combinational from partition registers. Confirms the partition's single unconfirmed speculative connection
   * - ``xb_out_valid``, ``xb_out_tail``, ``xb_out_err``, ``xb_out_phit``
     - out
     - 1, 1, 1, 64
     - the phit read for a permit, registered two cycles after the permit arrives
   * - ``xb_in_valid``, ``xb_in_vc``, ``xb_in_tail``, ``xb_in_err``, ``xb_in_kill``, ``xb_in_phit``
     - in
     - 1, VCW, 1, 1, 1, 64
     - phit from the crossbar slice, registered there. ``xb_in_kill`` with ``xb_in_tail`` is a KILL made by the top
   * - ``sa_tx_free``
     - out
     - 2
     - transmit FIFO entries written from ``xb_in`` that were drained in this cycle (0 to 2)
   * - ``sa_tx_space``
     - out
     - 5
     - free transmit FIFO entries, exact whenever no phit is in flight. The top loads its slot counter from it when ``sa_hold`` falls
   * - ``sa_credit_valid``, ``sa_credit_init``, ``sa_credit_vc``, ``sa_credit_count``
     - out
     - 1, 1, VCW, 7
     - relayed RETURN (``init`` 0, only in RUN) or ANSWER (``init`` 1, only in WAIT after a header with the current tag). Headers and WANTs are not relayed. The top adds a RETURN and loads an ANSWER
   * - ``sa_hold``
     - out
     - 1
     - the link is held for a credit exchange. It falls no earlier than the cycle that relays the last ANSWER of the batch
   * - ``sa_drained``
     - in
     - 1
     - registered at the top. While ``sa_hold`` is 1, no phit for this output is in the top's pipeline or will be issued

Configuration registers
-----------------------

Registers are written by configuration packets (specification, section
Configuration packets) and are not readable.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 10 48

   * - Address
     - Register
     - Bits
     - Reset
     - Function
   * - 0x01
     - COORD
     - [15:0]
     - 0
     - this router's coordinates: x [3:0], y [7:4], z [11:8], w [15:12]
   * - 0x02
     - PREDICT_EN
     - [7:0]
     - 0x00
     - bit p enables prediction at input port p
   * - 0x03
     - DATELINE
     - [7:0]
     - 0x00
     - bit o marks output o as the wrap link of its ring, so packets sent there take the post-dateline VC set
   * - 0x04
     - PREDICT_THRESHOLD
     - [1:0]
     - 2
     - least confidence of a prediction that may be used

Where requests meet
-------------------

The outcome below holds wherever two requests can meet on one resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two inputs on one output
     - The allocator grants one input by round robin per output, and the other keeps its request. The granted packet becomes the output's current or next owner. A next owner's permits start only after the current owner's last permit or its KILL phit
   * - Two VCs of one input
     - The input requests one packet at a time. A speculative request for an arriving header is made as soon as no request is held, and otherwise the input takes its VCs in round robin, starting after the VC it last took in that order. A request that is not granted is held for 16 core cycles and then gives way to the next VC in that order that holds a packet, and the waiting packet is requested again in its turn. A speculative request whose route is not known yet is held until it is. While the oldest packet of one VC waits for credits, a packet on another VC for a free output therefore leaves as from an idle input once the waiting request has been held that long. Two packets of equal length on that VC, sent back to back while no third VC holds a packet, leave two cycles more than the hold apart, because the request is replaced in the cycle after the first grant and the second grant is registered
   * - Lookup and update on the pattern table's single port
     - They do not meet. The update of a computed route takes the port in cycle A, and the lookup for the next packet follows in cycle B
   * - A kill racing a tail
     - The allocator holds a speculative connection's last permit until ``sa_confirm``, so the kill always finds the connection and the tail is never sent on an unconfirmed port
   * - A permit in the kill cycle
     - A permit for the killed packet that arrives with ``sa_kill`` is ignored by the partition, and the allocator cancels its slice select. It has taken no credit or output slot yet, because they are taken at the slice. A permit for another packet in that cycle is served
   * - Two kills in one cycle
     - ``sa_kill`` names one VC. The kill for a grant of a withdrawn or refuted request goes first, queued kills of dropped packets next (lowest VC first), and a mispredict last, with its rewind. A dropped packet is marked at once and reads stop at its written phits, so only its kill waits. A grant counts from the cycle after it arrives: a packet dropped in its grant's own cycle is taken back, and the grant is killed in the next cycle ahead of any queued kill
   * - A RESYNC_REQ at a busy kill port
     - The RESYNC_REQ drops the open packet of every VC at once. An input holds at most two connections in the allocator (its current and its queued one), so at most two of those packets are connected. Each connected packet gets one queued kill and one KILL phit on its output, and the others are taken back. A mispredict still waits only behind the kill for a grant, for one cycle at most, and a confirm due in that cycle goes out. The ANSWERs report the free entries minus the pending returns, and the entries of the cut packets follow as RETURNs, at once for a packet taken back and after its kill for a connected one, so the upstream's counters reach the free space. A head sent in the first cycle after the answer is accepted
   * - A confirm and a kill of the same packet
     - When an upstream KILL or a bad H1 arrives in the cycle in which the route matches, ``sa_confirm`` goes out and the drop's kill follows a cycle or more later. The free pointer only moves forward, so no credit is returned twice
   * - A grant racing a withdrawn request
     - The partition answers the grant with ``sa_kill`` on the withdrawn request's VC in the cycle after the grant arrives. This kill has the highest priority, so it never waits. No permit for that connection reaches the partition before the kill
   * - A configuration write during traffic
     - A write that the decoder presents in cycle N is used by every partition, the allocator and the NIC's route logic from cycle N + 2. Each packet's route and output VC use one value of each register. A speculation already requested is confirmed or killed by its compare as usual
   * - Two configuration packets from different sources or classes
     - The order is free. They can be applied in either order, and the writes within one packet are applied in order
   * - A credit return during a credit exchange
     - RETURNs are relayed only in RUN and after a complete answer batch. An ANSWER reports the free entries minus the pending returns, and those returns follow it as RETURNs, so nothing is lost or counted twice. An answer header that arrives in RUN starts a new exchange, and a WANT or a bit error while waiting sends the request again
   * - A write and a read of one VC memory entry in one cycle
     - The read returns the old data. It cannot happen in operation, because an entry is written again only after its credit has gone upstream and back
   * - A reset of one domain while the other's clock is stopped
     - The side whose clock runs stays idle until the far side, from its own clock, has cleared its pointer and released. Until then the port accepts no phit and sends no phit, not even the RESYNC_REQ, while its credit sideband can go on with WANTs and RETURNs. The credit exchange runs afterwards, repeated every 512 core cycles until it is answered
   * - Two NIC classes
     - Each class has a ready and buffers of its own, so a stalled class does not block the other
