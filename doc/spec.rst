PORNIC-RTR specification
========================

PORNIC-RTR is the router of a 4D-torus interconnect. It switches 64-bit
phits between eight link ports and one NIC port at a core clock of
1.125 GHz in ASAP7. It predicts each packet's output port from the port's
recent routing decisions, so that virtual-channel and switch allocation
start while the header is still arriving. A computed route confirms or
kills the speculation one cycle after it is known, and a killed packet is
replayed from its input buffer. The scheme follows the reference paper on
predictive switching for 2-D tori, generalized here to four dimensions.

The router is built in two levels:

=============== ================= ================================= ========== =====================================================
Level           Module            Instances                         Routing    Memories
=============== ================= ================================= ========== =====================================================
Port partition  ``rtr_port``      ``u_port_xp`` ... ``u_port_wn``   M1 to M6   4 x ``fakeregfile_64x64``, 1 x ``fakeram7_256x32``
Top             ``pornic_rtr``    one                               M1 to M7   4 x ``fakeregfile_128x64``
=============== ================= ================================= ========== =====================================================

Ports are named by dimension (x, y, z, w) and direction (p, n). Port
``xp`` faces the +x neighbour, receives packets that travel in -x and sends
packets that travel in +x. The crossbar index of a port is xp 0, xn 1, yp 2,
yn 3, zp 4, zn 5, wp 6, wn 7 and NIC 8, and ``dim(p) = p >> 1``. The pins
and registers are listed in the interface document.

Floorplan
---------

The eight partitions stand in two rows of four, north and south of a
horizontal spine. The north row is placed R0 with its link edge facing
north, and the south row is mirrored (MX). From west to east the columns
hold the x, y, z and w dimensions, with the ``p`` port in the north row.
Straight-through traffic, the most common case in dimension-order routing,
therefore crosses the spine within one column. Each crossbar output slice
sits in the spine next to its output partition, the allocator sits at
the spine's centre, and the NIC buffers fill the spine's east end with the
NIC pins on the east edge.

Inside a partition the data flows from the link edge (receive and transmit
FIFOs, CRC) to the crossbar edge (request, grant and data pins). The four
VC memories stand near the crossbar edge with their pins toward the centre,
and the pattern table stands beside the header and route logic.

The plan's first estimate sized a partition from 22,000 cells of about
0.14 um2 (3,100 um2) and 1,290 um2 of memories. At 54% utilization this
gives a core of about 8,100 um2, roughly 100 x 81 um. Two rows, a spine of
about 40 um for the 33.6 um NIC memories and the crossbar buses, 12 um
channels, a 12 um west margin for the clock trunk and 4 um strips along the
long edges give a die of about 450 x 210 um. The Floorplan document derives
these figures again from the synthesized netlist and the kit's grids, and
its outlines replace these estimates.

Clocks, resets and modes
------------------------

=================== =========================== ================ ====================================
Clock               Source                      Period           Domain
=================== =========================== ================ ====================================
``core_clk``        chip PLL, southwest corner  888.9 ps         everything between the FIFOs
``<p>_rx_clk``      PHY recovered clock         999.8 ps         receive FIFO write side
``<p>_tx_clk``      PHY transmit clock          1000 ps          transmit and credit FIFO read side
``scan_clk``        tester                      4000 ps          every register in scan shift
=================== =========================== ================ ====================================

The link clocks are asynchronous to the core clock and to each other. In
the ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and ``scan_clk``
clocks all registers through the clock multiplexers of each partition and
of the top. Clock gates take ``scan_en`` as their test enable.

Each domain has an asynchronous, active-low reset. A reset
synchronizer in the domain releases it on a clock edge, and registers use
synchronous reset from there, because no ASAP7 scan flip-flop has an
asynchronous reset. The top synchronizes ``core_rst_n`` once and drives
the ``core_rst_n`` of all partitions from that synchronizer.

Each asynchronous FIFO is reset as a unit. The local reset synchronizer of
each side has the AND of both domains' raw resets as its clear, so either
reset stops both sides at once. Its output and the far side's released
status can therefore fall at any time within a cycle, and on each side
exactly one register of the side's clock takes each of them. The pointers,
the FIFO status and every register beyond follow those registers, so they
all change at one clock edge. A side clears its pointers with its clock,
and it writes, reads or reports entries only when it is released and the
far side's released status, brought over by a synchronizer, is 1. A side
reports its release a cycle after it last cleared its pointers, through a
further synchronizer stage that stays cleared while its clock is stopped.
A side whose far clock is stopped therefore stays idle. The transmitter
sends a joined cycle only while both of its FIFOs are still operational at
the next edge, so an entry that the first edge of a restarted ``tx_clk``
reads with the status of before the reset never leaves. A partition sees a
reset event while either of its FIFOs is not operational on the core side,
and a core reset counts as one.

No port accepts a transfer while the logic behind it is in reset. What a
reset of one domain does alone:

=================== ========================================= =========================================== ==========================================
Reset               Cleared                                   Dropped                                     Recovery
=================== ========================================= =========================================== ==========================================
``core_rst_n``      every input buffer, descriptor and        every packet inside the router, and the     every link runs the credit exchange below
                    predictor (the pattern table is cleared   rest of packets cut at a link               and is back in about 1,200 core cycles,
                    by 256 writes and no prediction is used                                               the NIC readies rise when the buffers are
                    until done), the allocator, the NIC                                                   empty, and you must write the
                    buffers and the configuration registers                                               configuration registers again
``<p>_rx_rst_n``    the receive FIFO of port p                phits and credit messages in that FIFO (8   port p holds its transmitter and asks for
                                                              entries), the incomplete packet of each VC  an exchange (WANT), so both directions of
                                                              when the neighbour's request arrives, and   link p are exchanged
                                                              at output p the rest of the packet that the
                                                              hold cuts. Packets permitted before the
                                                              hold leave whole ahead of the request
``<p>_tx_rst_n``    the transmit FIFO and credit FIFO of      at output p the phits and credit messages   the same as a receive reset
                    port p                                    in those FIFOs (16 and 8 entries), the rest
                                                              of the packet that the hold cuts, and every
                                                              phit still on its way from the crossbar
                                                              (the permits of about the last six core
                                                              cycles, up to three whole 2-phit packets)
=================== ========================================= =========================================== ==========================================

Complete packets in the input buffers survive a link reset and are
forwarded. A link reset does not affect another port.

The NIC readies and ``nic_ej_valid`` are masked by the synchronized core
reset, which asserts without a clock edge. They therefore fall as soon as
``core_rst_n`` asserts, not at the next clock edge.

Phits and packets
-----------------

Each cycle of a link clock carries the fields of one link port
(``valid``, ``vc``, ``tail``, ``ctrl``, ``phit[63:0]``, ``crc[7:0]`` and the
credit sideband ``credit_valid``, ``credit_vc``, ``credit_init``,
``credit_count[6:0]``). A packet is 2 to 16 phits, so that a VC of 64
entries holds a whole packet as virtual cut-through requires. The header is
two data phits:

======= ========== ========================================================================
Phit    Bits       Field
======= ========== ========================================================================
H0      [63:60]    type: 0 data, 1 configuration, other values are data
H0      [59:56]    length minus one (1 to 15). A length of 0 is malformed
H0      [55]       traffic class: 0 request, 1 response. It must equal the class of the VC
                   that the packet travels on (bit 0 of the VC, or ``nic_inj_class`` at the
                   NIC), because the allocator takes the class from this bit
H0      [54:47]    direction bits D[7:0]. D[i] is set when the minimal route leaves through
                   ports that send in direction i
H1      [15:0]     destination: x [3:0], y [7:4], z [11:8], w [15:12]
H1      [31:16]    source, in the same layout
======= ========== ========================================================================

Other header bits and payload are free. ``tail`` is 1 on the last phit
only, and framing follows the H0 length. An H0 that arrives with a CRC
error is framed by the tail flag instead.

A control phit (``ctrl`` = 1) is not written into a VC buffer and takes
no credit. Its code is in bits [63:60]:

========== ============== ============================================================================
Code       Name           Meaning
========== ============== ============================================================================
1          KILL           ``tail`` = 1. The receiver discards the incomplete packet of ``vc``
2          RESYNC_REQ     ``vc`` = 0, ``tail`` = 0, exchange tag in bit [59]. Starts a credit answer
other      none           reserved, sent with ``tail`` = 0 and ignored
========== ============== ============================================================================

The credit sideband carries one message per cycle:

============== ============= ============================= =====================================================
credit_valid   credit_init   credit_count                  Message
============== ============= ============================= =====================================================
1              0             1 to 64                       RETURN of that many credits of ``credit_vc``
1              1             96 + tag                      answer header, followed by one ANSWER per VC
1              1             0 to 64                       ANSWER: ``credit_vc`` has that many free entries
0              1             any                           WANT: the receiver asks for a credit exchange
============== ============= ============================= =====================================================

CRC
~~~

The CRC is CRC-8 with polynomial x^8+x^2+x+1 (0x07), initial value 0, MSB
first, no reflection and no final XOR, over ``{valid, vc, tail, ctrl,
phit, credit_valid, credit_vc, credit_init, credit_count}`` (80 bits at
four VCs). It is sent in each cycle and checked in each cycle in which
``valid``, ``credit_valid`` or ``credit_init`` is set.

=================== ==========================================================================================
Received CRC        Receiver action
=================== ==========================================================================================
CRC(M)              clean
~CRC(M)             flagged upstream: the phit takes its error flag, and a credit message is honoured
anything else       bit error: the phit takes its error flag, a credit message is discarded, and this port's
                    transmitter starts a credit exchange. A control phit with ``tail`` = 1 is taken as KILL
                    on its VC, and one with ``tail`` = 0 is dropped
=================== ==========================================================================================

The polynomial has the factor x+1, so a single flipped bit cannot yield
the complement. The fields ``vc``, ``tail`` and ``ctrl`` of an errored
phit are trusted. A flip in one of them is a known limitation of the
single-bit error model.

An error flag travels with each phit, in flip-flops beside each VC memory
and through the crossbar slice. The transmitter sends a flagged phit with
the complement of its correct CRC and puts no credit message in such
a cycle, and the NIC port raises ``nic_ej_error`` with it. A packet whose
H0 is flagged raises no request and is discarded up to its tail or a KILL.
A packet whose H1 is flagged is dropped (killed if connected) and is not
replayed. A flagged payload phit is forwarded flagged.

The receiver checks the CRC in the receive clock domain. The link inputs
are registered, the check has a register stage of its own, and the receive
FIFO stores the checked result (the phit, its error flag and the decoded
control and credit message). The core side therefore starts from registers
in the cycle after the FIFO read. The transmitter has two register stages
on the transmit clock. The first joins a phit from the transmit FIFO with a
credit message, and the second holds the outputs with the CRC computed
from the first.

Routing
-------

Route computation is dimension order. The first dimension d (x, y, z, w)
in which the destination differs from ``COORD`` selects port 2d when
D[2d] is set and D[2d+1] is not, and port 2d+1 in the opposite case. When
neither or both are set the packet is malformed. When all four dimensions
match, the route is the NIC (port 8). The route is known only after H1.

The direction bits are the four-dimensional form of the classification in
the reference paper (section Reduction of Mis-Predicted Packets). The
source sets them once and no router changes them. The veto generalizes
the paper's table (section Conditions for Predictive Switching) from two
to four dimensions: a prediction P made at input p is allowed only if P is
the NIC, or D[P] is set and ``dim(P) >= dim(p)``. Dimension order does not
turns back to a lower dimension, so a prediction to one is impossible.
Predictions are never made at the NIC input.

Following the paper's section Detection of Mis-Predicted Packets, each
router checks that a packet stays in its minimal quadrant. At link input
p the packet is a stray if D[p^1] is clear while it still has to travel in
``dim(p)``, if a dimension below ``dim(p)`` still differs from ``COORD``,
or if its route is port p itself (a U-turn). The NIC input applies none
of these rules, so a packet to the router's own ``COORD`` is ejected there.
Strays and malformed packets are dropped, and killed if connected. No
register counts them.

The first of these rules drops no packet that the others keep. A packet
that meets it with no lower dimension left is routed in ``dim(p)``, where
D[p^1] is clear, so it is a U-turn when D[p] is set and malformed when
D[p] is clear. No test at the ports can therefore see the rule on its own.

Ports whose ``PREDICT_EN`` bit is clear forward only after route
computation. Disabling prediction on the dateline ports of each ring
bounds how far a stray can travel, in the same way as the paper's
non-predictive routers at the edge of each row and column.

Virtual channels
~~~~~~~~~~~~~~~~

Each link port has ``NUM_VCS`` VCs (4 by default, 4 to 6 accepted). The
class of VC v is ``v[0]`` (0 request, 1 response). VCs 2 and 3 form the
post-dateline set and the others the pre-dateline set, so the extra VCs 4
and 5 join the pre-dateline set. The allocator picks the output VC as the
lowest free VC of the packet's class and of the set ``(dim(o) == dim(p)
and p != 8 ? set(input VC) : 0) | DATELINE[o]``. A VC is free here unless
the output's current owner holds it, and credits are not looked at. The
first VC of the class and set (``2 * set + class``) is therefore taken
unless the owner holds it, and VC 4 or 5 only then. A packet therefore
changes to the post-dateline set when it crosses a wrap link, and starts
again in the pre-dateline set in each new dimension. Classes and sets keep
dimension-order routing on the torus free of routing and protocol
deadlock. The NIC output uses the class as its VC.

Prediction
----------

Each partition predicts from a history ``h[15:0]`` of the routes of its
last four clean, non-stray packets, four bits each and the newest in
``h[3:0]``. Only a core reset clears it. After a core reset the table is
cleared by 256 writes, and routes computed meanwhile enter the history but
train nothing. The pattern table (256 x 32, one port) is indexed by
``h[7:0] ^ h[15:8]`` and tagged with ``h[15:8]``:

========== ==================================
Bits       Field
========== ==================================
[3:0]      predicted port
[5:4]      confidence
[13:6]     tag
[14]       valid
[31:15]    zero
========== ==================================

On each computed route of a clean, non-stray packet the table is updated
in cycle A at the old index. A hit raises the confidence to at most 3. A
valid entry with the same tag but another port loses one confidence, or
takes the new port with confidence 1 when its confidence was 0. A miss
writes ``{route, 1, tag, valid}``. In cycle B the new index is read, and
the result is registered in cycle B+1 as the prediction for the next
packet. An update in cycle B+1 trains from that read, so updates can
start in every second cycle. Routes computed closer together wait in
order in a queue of ``NUM_VCS`` entries (at most ``(NUM_VCS + 1) / 2`` are
ever waiting, because each route of a VC needs a head and a second phit),
and each enters the history when its update starts. The update and the
lookup therefore do not meet on the single port.

A packet is requested speculatively only if it is the oldest packet of its
VC, ``PREDICT_EN`` is set for the port, the prediction is ready, valid and
tag-matched, its confidence is at least ``PREDICT_THRESHOLD``, the veto
allows it, its H0 was clean and no other speculation of the partition is
unconfirmed. Otherwise the packet waits for its route. A VC's next packet
is not requested while its current packet is an unconfirmed speculation.
The oldest packet means that every earlier phit of the VC has been read
and that the VC holds no dropped packet's region or kill. A speculation
also does not start in the cycle in which a route update is sent to the
table or while routes wait for it, in the cycle after a speculative packet
failed its route check, or while the allocator may still grant a
speculative request that it saw in the previous cycle.

Pipeline
--------

A predicted hit must take at most 10 core cycles without contention, from
the core-side read of its H0 from the receive FIFO to its write into the
output partition's transmit FIFO. The README gives the figure measured on
the RTL and names the run. A hit passes these register stages in order:

======================= ==================================================================================
Where                   Stage
======================= ==================================================================================
input partition         receive FIFO read into the first core register
input partition         H0 decode, veto, VC memory write, speculative request registered
top                     switch and output-VC allocation, grant registered
input partition         grant registered (a kill or confirm due at the grant leaves from here)
top                     connection taken from the copy of its request, read permit registered
input partition         memory read address registered
input partition, top    memory read, VC select, read data registered at the crossbar edge
top                     crossbar slice multiplexer, registered beside the output partition
output partition        input register, then transmit FIFO write
======================= ==================================================================================

A connection's first permit therefore never arrives at the partition in the
cycle of its grant.

The allocator grants a port's next packet while the current one is still
being read, so the next head follows the previous tail with no idle cycle.
One idle cycle per packet would cost up to 12% of the rate.

The allocator holds the credit counters and the output-VC state of all
outputs. It checks credits and output VCs in the cycle of the grant and
takes a credit for each permit, and both would cross a partition boundary
if the output partition held them. The output partition relays the credit
messages that arrive from downstream (``sa_credit_*``) and holds its link
for a credit exchange (``sa_hold``).

A grant needs room on the output VC for the whole packet after the phits
that the output's owner still has to send and the permits in flight, as
measured in the previous cycle. An output grants nothing in the cycle
after a grant, after its owner's last permit, after a killed connection
ends or after a credit answer.

Each input has a single request (``sa_req_*``) that its VCs share. A
request that waits for a credit or an output VC gives way to the input's
other VCs after a fixed hold, so that a busy output never blocks the other
VCs of an input and with them the other traffic class. A speculative
request stays until its route is known, because nothing could confirm a
grant that arrived after it was withdrawn. The order and the hold are
given in the interface document, section Where requests meet.

Mispredict loop
~~~~~~~~~~~~~~~

The implementation plan (section Units and pipeline) closes the mispredict
loop in one cycle from the compare in the input partition, through the kill
of the speculative grant at the allocator in the spine, back to the rewind
of the read pointer in the partition. That path crosses two partition
boundaries, and clock offsets on top registers cannot shorten it, because
an offset inside the partition applies to all eight copies.

This design changes the loop. The partition registers the compare of
computed and predicted port and the grant from the allocator, and
``sa_kill`` and ``sa_confirm`` are formed from those registers alone. The allocator registers only which connection the kill
matches, and the connection ends in the next cycle. The partition rewinds
its read pointer from its own compare in the same cycle. The loop ends at
the top's allocator registers and crosses one boundary, so an offset on
those registers can help it, and the rewind path stays inside the
partition. The partition's constraints set pin budgets for the loop's
segments.

Because the grant is registered first, a grant of a request that the
partition has withdrawn, or of a speculation that its compare has already
refuted, is answered by ``sa_kill`` in the cycle after the grant arrives. A
confirm that is due at the grant also goes out in that cycle. The next
request is prepared both with and without a grant, so back-to-back packets
are still requested without a gap. A request that is replaced while the
allocator may still grant it keeps its VC out of the new request for one
cycle, so a packet is never requested twice.

Kill and replay
---------------

Each VC buffer is a circular 64-entry memory with four pointers:

=========== ======================================================================================
Pointer     Meaning
=========== ======================================================================================
wr          next entry to write
rd          next entry to read for a permit
start       first phit of the VC's unconfirmed speculation, otherwise equal to rd
free        oldest entry not yet returned upstream. It follows start in each cycle, except
            inside a dead region (see below)
=========== ======================================================================================

Entries between free and start have been read on a confirmed route and are
returned as credits. An entry of an unconfirmed speculation is not
returned, so a replay cannot read a freed entry.

The allocator issues at most one permit per input and cycle. A permit
needs readable phits in ``sa_avail`` after subtracting the permit of the
previous cycle on that VC, a credit of the output VC and a free output
slot. The slot and the credit are taken when the permit reaches the
crossbar slice, after the cycle in which a kill can meet it, so a killed
permit needs no refund. A speculative connection
keeps its last permit until it is confirmed, so a kill always finds its
connection and a tail is never sent on an unconfirmed port.

A kill names one VC (``sa_kill_vc``) and ends the youngest connection of the
input on it:

=================== ======================================= ===============================================================
Cause               Partition                               Allocator
=================== ======================================= ===============================================================
mispredict          rd := start, the packet is requested    ends the connection in the next cycle, and sends one KILL phit
                    again non-speculatively                 on the output VC if any permit was used
withdrawn grant     nothing more                            ends the connection
upstream KILL       discards the incomplete packet of the   as for a mispredict
                    VC, and nothing when the VC has none
                    (no replay)
bad H1, stray       discards the youngest packet of the VC  as for a mispredict
                    (no replay)
RESYNC_REQ          discards the open packet of every VC    as for a mispredict, once for each connected packet
                    (no replay)
=================== ======================================= ===============================================================

A permit for the killed packet that arrives in the kill cycle is ignored
by the partition, and the allocator cancels its slice select. Reading it
would also be harmless, and ignoring it saves a memory read.

A dropped packet that no grant has reached is taken back at once. wr
returns to the packet's first phit and those entries are returned as
credits. A grant counts from the cycle after it arrives, so a packet
dropped in its grant's own cycle is also taken back, and that grant is
killed in the next cycle as the grant of a withdrawn request. A dropped packet that is connected is marked in the same cycle as
a dead region, from its first phit to the last phit written, and its kill
is queued. Reads never pass the phits already written, and a read inside
the region frees nothing. Once the kill has gone out and rd has reached
the region, rd and free move to its end and its entries are returned. Each
later phit of the packet that still arrives (up to its tail or a KILL) is
discarded and its credit returned at once. A bad H1 that carries the tail
starts no such discard. The free pointer only moves forward, so no entry
is returned twice.

A drop in the cycle in which the mispredict kill of the same packet goes
out is taken back at once, because that kill has already ended its
connection. A VC that holds a dead region or a queued kill requests no
packet and starts no speculation until rd and free have passed the region.
``sa_avail`` counts a phit written in the same cycle, but leaves a
take-back out for one cycle. This is safe, because no connection can ask
for those phits. In the cycle after a connection ends, its KILL phit takes
the output's select, and no permit to that output is issued in that cycle.

``sa_kill`` carries one kill per cycle, in this order of priority:

#. the kill for a grant of a withdrawn or refuted request, in the cycle
   after the grant arrives,
#. queued kills of dropped packets, lowest VC first,
#. the kill of a mispredict. The rewind is made in the cycle that this
   kill goes out.

A drop therefore never waits for the kill port, because its packet is
marked at once and only its kill is delayed. When an upstream KILL or a bad
H1 of a speculative packet arrives in the cycle in which its route
matches, the confirm goes out and the drop's kill follows a cycle or more
later. The entries read before the confirm are freed by it, and the free
pointer does not return to them when the kill is applied.

A kill for a grant or a queued kill can go out in the cycle of a confirm,
but a mispredict never goes out with a confirm. A grant, a permit, a drop
and one kill or confirm can all fall in one cycle. When packets are dropped
by upstream KILLs and bad H1s, a mispredict waits only behind the kill for
a grant, and for one cycle at most. A RESYNC_REQ, which drops the open
packet of every VC at once, does not change this. An input holds at most
two connections in the allocator, its current and its queued one, so a
RESYNC_REQ cuts at most two connected packets. A mispredict is wanted
from the cycle after the H1 of its packet, and by then the kill of any
earlier drop has gone out, so a mispredict never waits behind a queued
kill. The pipeline model and the resynchronization model (section Model
checking) follow this order cycle by cycle. The ``kill_order`` run of the
testbench drives each of these meetings through the ports, and the
``resync_kill`` run drives a RESYNC_REQ into each of them.

Upstream of an output, the downstream router discards a fragment at the
KILL phit and returns its credits. At the NIC the ejection buffer commits a
packet at its tail, and a KILL rewinds the write pointer to the packet's
first phit, so killed fragments never reach the NIC.

Credit flow control and resynchronization
------------------------------------------

In normal operation a receiver returns a credit for each entry that it
frees, in RETURN messages that carry a batch count per VC. The transmitter
adds RETURNs to its counters and grants a packet only with credits for its
whole length.

A credit exchange brings a transmitter's counters back to the receiver's
free space after a reset or a lost credit message. A one-way marker cannot
do this, because a marker sent while the neighbour is in reset is lost and
a marker races phits in flight. The transmitter has four states:

========== ===================================================================================================
State      Behaviour
========== ===================================================================================================
RUN        normal. RETURNs are counted. A WANT, a bit error, a reset event or an answer header starts HOLD
HOLD       ``sa_hold`` is 1. The allocator turns connections that have used permits into discards, so the rest of
           a cut packet is read and dropped at the slice. Phits that still arrive from the crossbar are written
           into the transmit FIFO, so packets permitted before the hold leave whole and only the cut packet ends
           at the request. After the transmit FIFO was cleared by a transmit or core reset, they are dropped
           here and in SEND until the request is written, so that no data phit whose head was cleared reaches
           the link ahead of the request. When ``sa_drained`` is 1 and the ``xb_in`` pipeline is empty, SEND
           follows
SEND       RESYNC_REQ with the current tag (bit [59]) is written into the transmit FIFO behind the last data
           phit, then WAIT
WAIT       RETURNs are ignored. A header with the current tag followed by one ANSWER per VC, VC 0 first and with
           no other credit message, WANT or bit error between them, sets the counters. RETURNs after the batch
           are counted, and RUN follows once the request has left the transmit FIFO. A WANT or a bit error
           starts HOLD again, and the request is sent again after the drain. Without a complete batch within
           512 core cycles the request is sent again at once
========== ===================================================================================================

The answer batch must be complete within 512 core cycles (455 ns) after
the request is written into the transmit FIFO, which covers the transmit
FIFO, both link directions and the neighbour's receive and credit FIFOs.
A round trip takes about 75 core cycles. A longer one sends the request
again, the late batch completes the exchange, and the answer to the
repeat then arrives in RUN and starts a new exchange, which cuts another
packet. A link whose answers are always late therefore cuts a packet at
every late answer.

The tag is one bit. It flips when an exchange starts from RUN and stays
the same when a request is repeated. After a core reset the tag is 0 and
the transmitter ignores the first 16 answer headers it receives. At most
11 requests can wait between its transmit FIFO and the neighbour's
receiver (the 8-entry receive FIFO, its output register and two link
registers), and at most three headers can wait between the neighbour's
8-entry credit FIFO and this receive FIFO. Sixteen covers both. Each
header that is ignored this way sends the request again at once, without
waiting for the time-out. A link therefore comes up in about 1,200 core
cycles after a core reset (16 round trips), rather than after 16
time-outs.

The receiver enters WANT on each reset event of its partition. In WANT it
sends a WANT message every 64 core cycles and drops all data phits. A
RESYNC_REQ, in any state, makes it discard the incomplete packet of each
VC (with a kill if connected), push the header and one ANSWER per VC back
to back, and leave WANT. A RESYNC_REQ that arrives while a batch is still
being pushed cuts that batch and starts it again from its header. Each ANSWER reports the VC's free entries minus
its pending returns, and the pending returns are sent afterwards as
ordinary RETURNs.

The exchange relies on the link's channels being FIFOs, so that a request
arrives behind all phits sent before it, and an answer arrives behind
all RETURNs pushed before it. Why each rule is needed is shown by the link
model below.

NIC port
--------

The NIC port moves one phit per core cycle each way in two traffic classes.
Each direction has one registered ready per class. The NIC offers class c
on the injection side in cycle N only if ``nic_inj_ready[c]`` was 1 in
cycle N-2, because it registers the ready once more ahead of its offer
logic. The router offers class c on the ejection side in cycle N only if
``nic_ej_ready[c]`` was 1 in cycle N-1, and samples ``nic_ej_ready`` into a
register. A stalled request stream therefore never blocks responses.

The router sets ``nic_inj_ready[c]`` in cycle N only if class c's injection
buffer held at most 123 phits in cycle N-1. A phit that the router writes in
cycle W was offered in W-1 on a ready of W-3, whose count was taken in W-4.
Reads and dropped packets only lower the count, and at most one phit is
written in each of the cycles W-4 to W-1, so the buffer holds at most 127
phits when the phit arrives. A NIC that offers on the ready of the cycle
before (N-1) sees at most 126. Release 1.1 set the ready from a count of at
most 124, which served only the N-1 rule, and the ECO of release 1.2
(section RTL freeze) lowered it to 123.

Injection has one 128-phit buffer per class. A packet is requested when its
tail is in (store and forward), is routed from its H1 with ``COORD`` and is
never speculative. A packet whose tail does not come on the phit that its
H0 length gives, or that runs past 16 phits, is dropped at its tail. Phits
past the 16th are not written and do not count toward the ready.

Ejection has one 128-phit buffer per class. A packet becomes visible to the
NIC only when its tail is written, and a KILL rewinds the write pointer to
its first phit. Output 8 starts with 127 credits for each class, one fewer
than the buffer holds, so that the count fits the 7-bit credit field. The
first two phits of each class wait in registers ahead of the NIC, and their
entries are returned as they leave the buffer. The router therefore holds
129 phits of a class that the NIC does not take.

Configuration packets
---------------------

A packet of type 1 addressed to this router is a configuration packet. The
decoder takes it from the ejection buffer, and it is not offered to the
NIC. Each payload phit is one register write, with the address in bits
[47:40] and the data in bits [31:0]. A phit with its error flag set is not
applied, and writes to other addresses are ignored. The registers are
listed in the interface document.

The decoder presents a write in cycle N, and the value reaches every
partition, the allocator and the NIC's route logic in cycle N + 2, from a
registered copy beside each user. All users switch in the same cycle, so
each packet's route and output VC use one value of each register. Writes
from one configuration packet are applied in order. Configuration packets
that come from different sources or in different classes can be applied
in either order, and you must not rely on the order between them.

Model checking
--------------

The credit exchange and the kill and replay rules were model-checked with
rumur before the RTL was written, and the pipeline model was later brought
to the kill order as built. The resynchronization model adds a RESYNC_REQ
to the pipeline model. ``make model`` runs the three models with four
threads and a limit of five minutes each.

============ =========================================================================== ============ ========= =========
Model        Size                                                                        States       Time      Result
============ =========================================================================== ============ ========= =========
link.m       one direction of one link, 2 VCs of 2 entries, 2-phit packets, 3-slot       4,287,056    119 s     pass
             channels, every reset of both ends and bit errors at any time
pipeline.m   one input partition and the allocator as built, VC 0 with every             1,579,621    154 s     pass
             feature, VC 1 with non-speculative 3-phit packets, 4 entries and 2
             descriptors per VC, 2 outputs of 3 credits
resync.m     pipeline.m with 3-phit packets only, a RESYNC_REQ in any cycle, the         879,151      97 s      pass
             credit queue as built and the upstream's exchange up to the answer
============ =========================================================================== ============ ========= =========

The row of ``resync.m`` comes from ``make model`` at commit ``425bab2``,
run beside a layout run, in which the link and pipeline models took 144 s
and 187 s for the same states.

The link model checks that no buffer overflows, that credits equal the
free space whenever the link is quiet, that no fragment is forwarded
without its KILL and no head joins an open packet, and that each message
is expected in the state that receives it. From each reachable state it
also runs a fault-free recovery made of ordinary steps and requires the
link back in service with all credits, which shows that the link always
returns once resets and errors stop. The two directions of a link share
only resets and bit errors, so one direction is modelled and those events
hit it at any time. A reset is one step that empties any part of the FIFO
path, which covers a reset held for any time under the asynchronous model.
WANT is repeated only while none is in flight. A request may be repeated
at any time, which covers the repeat at each ignored header after a core
reset.

The pipeline model follows the RTL cycle by cycle with its tables. For
each VC these are the framing, the four pointers with the dead region and
the position of the last take-back, the descriptor queue and the queued
kill. The partition adds the speculation, the request, the request that
the allocator saw and the registered grant. In the allocator they are the
current and queued connection, the owner and successor of each output, the
room and credit registers and the select pipeline to the slices. Pointers
count modulo twice the depth, as in the RTL. The kills, the permits in the
kill cycle, the rewind and the holds are those of sections Prediction,
Pipeline and Kill and replay.

The model checks that no permit reads beyond the readable phits or a freed
entry, that every slice select finds its phit, that each packet reaches
its own output whole, once and in order, that no fragment lacks its KILL
and no KILL its fragment, that input and output credits equal the entries
in use, and that free never passes the start of an unconfirmed
speculation. It also checks the RTL's own assertions on pointers, kills,
confirms and grants. From each state in which the upstream has finished
its packets, it runs the pipeline with no new packet, prediction or
contention for up to 48 cycles and requires every packet delivered and
every buffer and connection empty. Every other state reaches such a state
by the same cycles, so this shows that the pipeline never deadlocks.

To stay within five minutes, the model leaves out the following:

* other inputs at the allocator, so a grant waits only for this input's
  own connections and the output's room,
* the hold, the transmit FIFO slots and the discard of a cut connection,
  which the link model covers, and RESYNC_REQ and WANT, which the
  resynchronization model adds in part,
* bad H0 and flagged payload phits. Strays and malformed routes take the
  path of a bad H1, which is modelled,
* more than one output VC per output,
* speculation on VC 1, and packets on VC 1 other than clean 3-phit ones.

A prediction is free on every head that may speculate and always names
output 0, and packets go to either output, so it hits or misses. The cycle in which a
route update makes the prediction stale is left out, which allows more
speculations than the RTL makes. A request that has been held may give way
in any later cycle, where the RTL waits 16 cycles. Freed entries reach the
upstream's credits in the same cycle, and the downstream returns a credit
in each cycle.

Brought to the RTL, the model found no counterexample. Two runs on the way
failed on faults of the model itself: a request gave way in the cycle after
it was loaded, which the RTL's hold never allows, and an invariant asked
free to stay at the start of a dead region, which a confirm in the drop's
cycle correctly passes (case P2 below). With drops by upstream KILLs and
bad H1s, the model never reaches a mispredict that waits behind a queued
kill.

The resynchronization model lets the upstream send a RESYNC_REQ in any
cycle in which its counters are in step, and it arrives in the first core
register between two phits. The upstream cuts its open packets without a
KILL, ignores RETURNs until the answer header, sets each counter from its
ANSWER and counts the RETURNs that follow. It may send a new packet in the
cycle after the last ANSWER. The partition's credit queue follows the RTL.
The freed entries of a cycle are registered, collect as pending returns
and leave one VC per cycle as RETURNs, and a request queues the header and
one ANSWER per VC back to back, each reporting the free entries minus the
pending returns.

The model keeps every check of the pipeline model. It also checks that
each VC's counter at the upstream, once its ANSWER is in, equals the
entries not in use less the pending returns and the phit in flight, and
that the partition's own count agrees, as the RTL asserts. It checks that
no head joins an open packet, that no permit reads a freed entry, that a
replay starts at the first phit of its packet, and that a mispredict
never meets a queued kill and never waits more than one cycle. Each
RESYNC_REQ must be answered by one unbroken batch. A packet sent in the
cycle after the answer must be stored and delivered, because the drain
requires every finished packet to arrive and the upstream's counters to
be full. Cover statements fail the run unless the model reaches a
RESYNC_REQ in the cycle of a grant's kill, with a queued kill, with a
confirm, in the first cycle in which a mispredict is wanted, in the cycle
of a mispredict kill, while a mispredict waits, during a replay and while
it cuts a connected packet on both VCs, as well as a mispredict that waits
behind a kill and a packet sent in the cycle after the answer.

Beyond what the pipeline model leaves out, the resynchronization model
leaves out the following:

* 2-phit packets, which only the pipeline model sends,
* WANT and the reset of either end, so the partition starts in step with
  the upstream,
* a second RESYNC_REQ before the answer, the time-out, the tag and the
  ignored headers, which the link model covers,
* the link and the credit FIFO. A credit message reaches the upstream in
  the cycle in which the credit queue sends it, and the queue never
  stalls.

The resynchronization model found no counterexample. A mispredict that
waits behind two kills is never reached, because the input's two
connections leave no room for a queued kill beside the speculation and a
killed grant. The model checks two VCs only, and a run at three VCs was
stopped by its time limit without a counterexample. Mutations confirm the
new checks. Without the queued kill of every VC that a RESYNC_REQ cuts,
the pipeline does not drain, and with an answer that does not subtract
the pending returns, the upstream's counter passes the buffer size at the
next RETURN. Rewinding in the first cycle in which a mispredict is
wanted, or issuing the mispredict ahead of a queued kill, changes no
outcome, because a mispredict waits for one cycle at most and never
behind a queued kill.

The models found the following, and each row is covered by a bench test:

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Case
     - Counterexample against the first rules
     - Rule that closes it
   * - L1
     - A request is repeated after the time-out. The first answer puts the
       transmitter in RUN and it sends a head, and the late second answer
       overwrites the counters
     - ANSWERs are used only in WAIT
   * - L2
     - A KILL with a bit error is ignored, and the next head joins the open
       fragment
     - an errored control phit with tail set is taken as KILL
   * - L3
     - An answer to a repeated request completes the next exchange,
       although it predates a phit sent in between
     - the 1-bit tag and the answer header
   * - L4
     - A core reset returns the tag to 0, and an answer from before the
       reset matches
     - 16 headers are ignored after a core reset
   * - L5
     - An answer that absorbs the pending returns is ignored in RUN, and
       those credits are lost
     - the answer reports free entries minus pending returns
   * - L6
     - A core reset of the receiver loses pending returns, and a repeated
       request still in flight takes it out of WANT while the transmitter
       runs
     - an answer header in RUN starts a new exchange
   * - P1
     - A mispredict and a drop on another VC need the single kill port in
       one cycle
     - the drop is marked at once and its kill is queued, and the kills go
       out in the order of section Kill and replay. Model-checked as built
   * - P2
     - A confirm and a drop of the same packet fall in one cycle
     - the confirm goes out and frees the phits read so far, and the drop's
       kill follows. Model-checked as built

Cases P1 and P2 are driven through the ports by the ``kill_order`` run.
Mutations of the pipeline model confirm the rules. Without the held last
permit a kill meets the last permit, with free passing start the replay
starts behind free, and without subtracting the previous permit from
``sa_avail`` a permit reads beyond the readable phits. With the queued kills
ahead of the kill for a grant, or with a mispredict issued while the kill
for a grant holds the port, the pipeline does not drain. Rewinding in the
first cycle in which a mispredict is wanted, before its kill goes out,
changes no outcome in the model.

Two choices were made where the models allowed either. RETURNs for phits
dropped in WANT are not sent, because the answer covers them. An answer
header carries the tag in its count field (96 + tag) rather than in an
ANSWER, because an ANSWER needs all 65 values of its count.

RTL freeze
----------

The RTL was frozen at commit ``53944b4``. A later change to ``rtl/`` needs
a reason from a sign-off report, a review row or a failing test, and is
listed in this section with that reason and the test that fails without
it. From the freeze on, CI also runs sign-off's coverage check at both
levels.

Release 1.2 changed the NIC port by a functional ECO on release 1.1's
layout, and release 1.3 made that ECO again. Release 1.4 changes the
partition and is a new layout of both levels from ``rtl/``, which now
holds every change below. The ECO's patches (``eco/``) and stage
(``flow/eco/``) stay in the tree and run at commit ``425bab2``.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Release
     - Files
     - Change, reason and test
   * - 1.2
     - ``rtl/top/rtr_nic_inject.sv``
     - The injection ready of each class is set from a used count of at most 123, not 124 (section NIC port). The chip's NIC offers on the ready of two cycles before, and with 124 a NIC offering at full rate into a class that is not read sends a phit into a full buffer. The ``inj_fill`` steps of the ``nic_class`` run fail without it, where the overrun assertion fires and the phit is lost
   * - 1.4
     - ``rtl/port/rtr_output.sv``
     - Phits that arrive from the crossbar in HOLD are written into the transmit FIFO unless a reset has cleared it (section Credit flow control and resynchronization). Dropping them in every HOLD lost whole packets that had been permitted before the hold, whose credits their inputs had already returned. The ``exchange_keep`` run fails without it
   * - 1.4
     - ``rtl/common/rtr_async_fifo.sv``, ``rtl/port/rtr_output.sv``
     - Each FIFO side takes its own reset and the far side's release through one register of its own clock, and reports release from a clear synchronizer. The transmitter sends a joined cycle only while both of its FIFOs are operational (section Clocks, resets and modes). A reset of the other domain could drop a FIFO's status within a cycle, so that registers which sample it at one edge disagree, for example a phit's valid and its data, and a phit with cleared bits and a matching CRC could leave or enter a VC buffer. The reset status check (``make reset-status``) fails without it
   * - 1.4
     - ``rtl/port/rtr_input.sv``
     - Routes computed in consecutive core cycles queue for the pattern table's update, and no speculation starts while one waits (section Prediction). The second update had taken the port in the lookup's cycle and trained from the entry of the previous history. The ``predict_pair`` run fails without it
