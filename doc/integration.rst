Integration notes
=================

PORNIC-RTR is integrated as one hard block, the top ``pornic_rtr``. The top
contains eight copies of the hardened port partition ``rtr_port``, one for
each link port, and a horizontal spine between the two rows of partitions.
The spine holds the switch allocator, the nine crossbar slices, the NIC
port with its four memories, and the configuration decoder with its
registers. You see the router only through the top's ports, which the
interface document lists with their widths and clocks.

Hierarchy
---------

The partition is hardened once and placed eight times as ``u_port_xp`` to
``u_port_wn``. Each copy receives its port index as a constant on
``cfg_port`` (xp 0, xn 1, yp 2, yn 3, zp 4, zn 5, wp 6, wn 7), and nothing
else distinguishes the copies. The plus ports form the north row at R0 and
the minus ports the south row, mirrored (MX), with the x, y, z and w
columns from west to east. Each partition's link pins face the die edge,
and each link port of the top is placed on that edge straight out from the
partition pin that it feeds. The NIC ports leave on the east edge, the scan
ports on the west edge, and ``core_clk`` and ``core_rst_n`` at the
southwest corner. The floorplan document (sections Top and Pins) gives the
outline and the pin positions.

Clocks
------

================ ==================================== ===============================
Clock            Source                               Pin
================ ==================================== ===============================
``core_clk``     chip PLL                             southwest corner
``<p>_rx_clk``   recovered clock of port p's PHY      link edge of port p
``<p>_tx_clk``   transmit clock of port p's PHY       link edge of port p
``scan_clk``     tester                               west edge
================ ==================================== ===============================

The periods are given in the specification (section Clocks, resets and
modes). The core clock runs from the southwest corner up the west margin to
the spine and then east along it, so the eastern partitions receive it
last. The link clocks are asynchronous to the core clock and to each
other. Every crossing goes through a Gray-coded FIFO inside the partition,
and you need no phase or frequency relation between them.

The insertion delay from a clock pin to any sink must stay within 595 ps on
the core clock and 350 ps on a link clock. No clock tree has been built
yet, so these are limits, not measured figures. Note that the port budgets
below are counted from the mean clock arrival at the router's registers,
not from the clock pin. Your chip clock tree must therefore deliver the
clock to the router's pin early by the router's own insertion delay.

Resets
------

Each clock domain has its own active-low reset: ``core_rst_n``, and
``<p>_rx_rst_n`` and ``<p>_tx_rst_n`` for each link port. You can assert
any of them at any time, asynchronously, and hold it for any length. The
router releases each reset on a clock edge of its own domain, and no
sequence among the resets is needed. The top synchronizes ``core_rst_n``
once for the whole die. No port accepts a transfer while the logic behind
it is in reset.

=================== ================================================ ==================================================
Reset alone         What you see                                     Recovery
=================== ================================================ ==================================================
``core_rst_n``      Every packet inside the router is lost, and      Every link runs a credit exchange and carries data
                    the configuration registers return to their      again after about 1,200 core cycles. The NIC
                    reset values. The NIC readies and                readies rise once the buffers are empty. You must
                    ``nic_ej_valid`` fall as soon as the reset       write the configuration registers again.
                    asserts.
``<p>_rx_rst_n``    Phits and credits in port p's receive FIFO are   Both directions of link p run a credit exchange.
                    lost, and each VC's incomplete packet is         Complete packets in the input buffers are
                    dropped when the neighbour's request arrives.    forwarded, and other ports are not affected.
``<p>_tx_rst_n``    Phits and credits in port p's transmit and       As for a receive reset.
                    credit FIFOs are lost, and the packet leaving
                    port p is cut.
=================== ================================================ ==================================================

An asynchronous FIFO leaves reset only when both of its sides have been
cleared, each by its own clock. A link whose clock is stopped during a
reset therefore stays down, without harm, until the clock runs again. The
specification (section Clocks, resets and modes) gives the full rules.

NIC port
--------

The NIC port moves one 64-bit phit per core cycle in each direction, in two
traffic classes (0 request, 1 response). A transfer is a cycle in which
``valid`` is 1, and ``class`` names its class. Each direction has one ready
per class, and a side may offer class c in cycle N only if ``ready[c]`` was
1 in cycle N-1. The rule lets both readies be registers, and a stalled
class never blocks the other.

* Injection: the router drives ``nic_inj_ready[1:0]`` from registers and
  keeps a class's ready high only while two more phits of that class fit.
  You send whole packets in order within a class, and the two classes may
  interleave phit by phit. A packet is forwarded only after its tail has
  been stored.
* Ejection: you drive ``nic_ej_ready[1:0]``, and the router samples it into
  a register. A packet is offered only after its tail has been written, so
  a fragment killed in the network never reaches you. ``nic_ej_error``
  marks a phit whose link CRC failed somewhere on its way.

Configuration packets addressed to the router are consumed by its decoder
and never appear on the ejection port.

Link protocol
-------------

Each link port is one direction of a link to a neighbouring router, and
the neighbour must speak the same protocol. In every link clock cycle the
port carries one phit (``valid``, ``vc``, ``tail``, ``ctrl``, ``phit``) and
one credit message (``credit_valid``, ``credit_vc``, ``credit_init``,
``credit_count``), protected together by an 8-bit CRC. A phit flagged
upstream is sent with the complement of its CRC, and a bit error on the
link flags the phit and discards the credit message.

Packets are 2 to 16 phits long with a two-phit header, and each of the four
VCs of a port buffers 64 phits under credit flow control (virtual
cut-through). The receiver returns credits in RETURN messages as it frees
entries. A packet cut short by a mispredict or a drop ends with a KILL
control phit on its VC, and the next router discards the fragment. A
packet cut by a credit exchange ends at the exchange's request instead.

After a reset or a lost credit message, the transmitter resynchronizes its
credit counters with a credit exchange. It holds the link, sends a tagged
RESYNC_REQ behind its last phit and ignores RETURNs until an answer comes
back. The receiver drops everything ahead of the request and answers with
a header that carries the tag, followed by one ANSWER per VC with its free
entries. A receiver whose buffers were cleared sends WANT every 64 core
cycles until the request arrives. A request without an answer is repeated
after 512 core cycles. The specification (sections Phits and packets, CRC,
and Credit flow control and resynchronization) defines every field and
rule, and says which protocol rules the link model checked.

Port timing
-----------

The constraints of the top hold the router to the budgets below outside
its boundary. Every budget is counted from the mean clock arrival at the
router's registers. The constraints assume that a ``BUFx4_ASAP7_75t_R``
drives each input and that each output sees 10 fF.

==================================================== ============== ===========================================
Ports                                                Clock          Time outside the router
==================================================== ============== ===========================================
``<p>_rx_*`` inputs                                  ``<p>_rx_clk`` 400 ps
``<p>_tx_*`` outputs                                 ``<p>_tx_clk`` 400 ps
``nic_inj_valid``, ``nic_inj_class``,                ``core_clk``   450 ps
``nic_inj_data``, ``nic_inj_tail``, ``nic_ej_ready``
``nic_ej_*`` outputs, ``nic_inj_ready``              ``core_clk``   450 ps
``scan_en``                                          ``core_clk``   40% of the cycle (355.6 ps)
``scan_in``, ``scan_out``, functional mode           chain's clock  20% of that clock's period
every data port in scan shift                        ``scan_clk``   40% of the period (1.6 ns)
resets                                               none           asynchronous, no input delay
==================================================== ============== ===========================================

Scan
----

The router has full scan with 34 chains at the top, four in each partition
and two in the spine. Each chain holds the flip-flops of one clock domain.

=========================== ================= =====================================
Chains                      Clock             Flip-flops
=========================== ================= =====================================
4p and 4p + 1               ``core_clk``      core registers of partition p, split
                                              by position
4p + 2                      ``<p>_rx_clk``    receive side of partition p
4p + 3                      ``<p>_tx_clk``    transmit side of partition p
32 and 33                   ``core_clk``      top registers, split by position
=========================== ================= =====================================

Here p is the port index (xp 0 to wn 7). When ``scan_mode`` is 1, every
clock multiplexer selects ``scan_clk``. When ``scan_en`` is 1, the chains
shift and every clock gate is open. For shift you set both to 1, and for
functional operation both must be 0.

Synchronizer flip-flops are not scanned. Their stages keep plain cells so
that no second input reaches a crossing, and the reset synchronizers need
an asynchronous clear, which no scan flip-flop offers. Note that the scan
cells have only an inverted output, so every stage of a chain inverts.
The RTL ties ``scan_out`` to 0, and the chains are stitched by location
after global placement. The placement run writes the order of each chain
to ``build/LEVEL/scan_chains.txt``.

Configuration registers
-----------------------

The registers (COORD, PREDICT_EN, DATELINE and PREDICT_THRESHOLD) are
listed in the interface document. They are written only by configuration
packets and cannot be read. A core reset returns them to their reset
values, so you must configure each router after every core reset. Until
PREDICT_EN is written the router forwards every packet non-predictively.
DATELINE must be written before traffic crosses a wrap link, because the
dateline VC sets keep the torus free of deadlock.

A configuration packet is a packet of type 1 whose destination is the
router's current COORD. After a core reset COORD is 0, so you reach a
router from its own NIC with destination 0. Each payload phit writes one
register. For example, this packet sets COORD and DATELINE:

======= ========================================================================
Phit    Content
======= ========================================================================
H0      type 1 in [63:60], length minus one (3) in [59:56], class in [55],
        direction bits [54:47] all 0
H1      destination 0 in [15:0] (the reset value of COORD)
2       address 0x01 in [47:40], the new coordinates in [15:0]
3       address 0x03 in [47:40], the wrap-link outputs in [7:0]
======= ========================================================================

A write is used by every part of the router two cycles after the decoder
takes it, and every packet's route and output VC use one value of each
register (specification, section Configuration packets). Writes within one
packet are applied in order. Packets that come from different sources or
in different classes may be applied in either order, so put writes whose
order matters into one packet.

Hand-off views
--------------

Both levels are routed, extracted and streamed to GDS. The top is built on
the views of the routed partition.

================================== ============================================================ ==========================
View                               Where                                                        Make target
================================== ============================================================ ==========================
RTL and its testbench              ``rtl/``, ``tb/``, ``tests/``                                none
Constraints                        ``constraints/LEVEL/func.sdc`` and ``shift.sdc``             none
Synthesized netlists               ``build/LEVEL/synth/LEVEL.v``                                ``synth-port``, ``synth-top``
Final netlists                     ``build/LEVEL/final/LEVEL.v``, with scan stitched            ``finish-port``, ``finish-top``
DEF, GDS and SPEF                  ``build/LEVEL/final/LEVEL.def``, ``.gds``, ``.spef``;        ``finish-port``, ``finish-top``
                                   the top's GDS holds the partition's
Partition LEF and Liberty          ``build/rtr_port/views``: LEF and slow, typical and fast     ``views-port``
                                   timing views of the routed partition, each corner
                                   written in a session of its own
Skew schedule                      ``flow/checks/skew_schedule.txt``, described in the          applied by ``cts-port``
                                   clocking document                                            and ``cts-top``
Timing reports at both corners     ``build/signoff/LEVEL/timing``, and flat across both         ``signoff``, ``flat-timing``
                                   levels in ``build/checks/flat``
================================== ============================================================ ==========================

Figures that rest on the partition abstract, or on the memories, which have
typical timing only, are estimates. The runs folder records every run and
its figures.

Sign-off
--------

The project's sign-off is the installed ``signoff`` command, configured in
``signoff/rtr_port.toml`` for the partition and ``signoff/pornic_rtr.toml``
for the top. The limits are the specification's and are kept in the
``.limits.toml`` file of each level. You run a level from the project root
with ``signoff run signoff/pornic_rtr.toml``. The design is signed off when
one run gives SIGNOFF PASS at both levels and the project's own checks
pass (the scan shift simulation, the four-state simulation after reset,
flat timing across both levels, and the targets that the command does not
measure).

The design is signed off: one ``make signoff`` from a clean checkout gave
SIGNOFF PASS at both levels and passed the project's own checks (run
release-01), and ``signoff/pending`` is empty. The README names the commit. On every change CI runs the ``lock``,
``design``, ``bench``, ``mutants`` and ``coverage`` checks at both levels,
the partition's flow through global placement with its checks, and the
early sign-off of each level. ``make signoff`` builds both levels to GDS,
runs the whole sign-off of each and then the project's own checks on the
final databases.
