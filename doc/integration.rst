Integration notes
=================

PORNIC-RTR is delivered as one hard block, ``pornic_rtr``, a router with
eight link ports and one NIC port at a 1.125 GHz core clock, in ASAP7. The
block holds eight copies of the hardened port partition ``rtr_port``
(``u_port_xp`` to ``u_port_wn``) in two rows around a horizontal spine, and
the spine holds the switch allocator, the nine crossbar slices, the NIC port
with its four memories and the configuration decoder. You see the block
only through the top's ports, which the interface document (PORNIC-RTR
interface, section Top ports) lists with their widths and clocks.

The layout described here is that of release 1.4, in which both levels
were laid out again from the RTL in run release-08. That run gave SIGNOFF
PASS at both levels under sign-off's release bars and passed every check
of the project's own. Every figure below names the run it comes from.
Figures that name run release-06 or release-07 were measured on the
layout of release 1.3 and were not measured again on this layout, so they
can differ from it by a few ps. Short excerpts of the sign-off reports and
of the hand-off timing reports are in the documents Sign-off excerpts and
Hand-off timing excerpts in ``runs/``.

Changes in release 1.4
----------------------

Release 1.4 mends three faults of the port partition. The ports, pins, pin
order, outline, supply pins and scan ports are those of release 1.3: the
final DEFs of both levels have the same die areas and pin sections, and the
partition's LEF is identical apart from its header (run release-08). What
changes at the ports:

* A credit exchange that the neighbour starts with a WANT or a bit error
  cuts only the packet on the link. Every packet that the router had
  started toward that port arrives whole ahead of the RESYNC_REQ. In
  release 1.3 up to three whole packets could be lost at each such
  exchange, although their credits had gone upstream. What a reset loses
  at an output is listed in section Resets.
* When ``core_rst_n`` asserts, ``<p>_tx_valid``, ``<p>_tx_credit_valid``
  and ``<p>_tx_credit_init`` are 0 from the third rising edge of
  ``<p>_tx_clk``, and the two edges before can only send a cycle that was
  read whole before the reset, with its CRC. In release 1.3 a phit with
  cleared bits and a matching CRC could leave in that window, and a
  receive reset could write a phit with mixed data into a VC buffer
  (PORNIC-RTR interface, section Link ports).
* Two routes computed in consecutive core cycles train the prediction
  table correctly, so fewer packets are mispredicted. This changes only
  speed.

Reload every view of both levels: GDS, LEF, Liberty, netlists, SPEF and
the written constraints. The netlists and the GDS of both levels are new,
and the release 1.2 change of the NIC port, which release 1.3 carried as
an ECO, is now part of the top's own netlist. Your NIC keeps the N-2 rule
of release 1.2.

Changes in release 1.3
----------------------

Nothing changes at the ports, in the netlist or in the partition. Release
1.3 makes the ECO of release 1.2 again with a corrected ECO stage. In
release 1.2 the router had moved the wiring of eight nets whose pins the
ECO did not change, to clear spacing faults over the new cells, and the
stage had counted 116 nets rerouted where sign-off's frozen check counted
121 (run eco-02). The stage now keeps the new cells off the wiring of other
nets, holds that wiring in place while it routes, and fails if any net
outside the change is rewired. Against release 1.1, the ECO now adds 46
cells, removes 6 and reroutes 113 nets, and no other net's wiring differs.
Against release 1.2, 97 of the ECO's own nets and the eight moved nets are
routed differently, and 12 of the 46 new cells stand up to 9 um away.

Reload the top's GDS, SPEF and timing views. The top's LEF and netlist
are identical, byte for byte, to those of release 1.2, and so is every view
of the partition, apart from the dates that its GDS structures and the
header of its SPEF record (run release-07). The top's timing views are read back against the
flat timing of the new layout within the same bounds as before. The flat
setup slack of the NIC ports on sign-off's extraction now reads +69.6 ps
at ``nic_ej_data`` and +86.7 ps at ``nic_inj_data`` (+67.4 and +83.7 ps in
release 1.2). The port budgets count from the register nearest the die's
mean clock arrival, and that choice moves every core-clock port's figure
by a few ps when any wire near the clock tree changes (run eco-02).

Changes in release 1.2
----------------------

Release 1.2 changes the NIC port for a NIC that registers
``nic_inj_ready`` once more ahead of its offer logic:

* Your NIC may offer class c on the injection side in cycle N when
  ``nic_inj_ready[c]`` was 1 in cycle N-2. Release 1.1 required the ready
  of cycle N-1. The block now sets the ready only while class c's
  injection buffer holds at most 123 of its 128 phits, one fewer than
  before, so every phit that you offer on either rule fits. At full rate
  into a class that is not read, a NIC on the N-2 rule places 128 phits
  and one on the N-1 rule 127. The ejection side keeps the N-1 rule
  (PORNIC-RTR interface, section NIC port).
* Hold ``core_rst_n`` asserted across at least one rising edge of
  ``core_clk``. The readies still fall as the reset asserts, but a shorter
  pulse between two edges can let a NIC on the N-2 rule offer in the first
  cycle after the reset, and the block accepts that phit.
* Nothing else at the ports changes: names, widths, clocks, budgets,
  pins, outline, supply pins and scan chains are those of release 1.1.

In the layout, the ECO replaced the next-state logic of the two ready
registers in the spine's NIC logic: 46 cells added, 6 removed, no cell of
release 1.1 moved or resized, and 116 nets routed again by the stage's
count (121 by sign-off's, run eco-02), with the clock tree and power grid
untouched (run eco-01). Sign-off's frozen check
compared the ECO'd top with release 1.1's and found the ports, pins, pin
order, outline, clock tree and placement kept, apart from the 6 removed
cells. The partition and its views are unchanged.

Every view of the top in the hand-off is written from the ECO's database:
the GDS, the netlist and the SPEF hold the new cells and wires, and the
timing views and LEF are written again from them. The LEF that the
hand-off's script writes from the ECO's database is identical, byte for
byte, to the one it writes from release 1.1's (run eco-01). The timing views were not compared arc by arc with
release 1.1's; they are read back against the flat timing of the ECO'd
layout as before (section Limits of the views).

Hand-off views
--------------

``make handoff`` writes ``build/handoff/``. For each level LEVEL
(``rtr_port`` and ``pornic_rtr``) the folder ``build/handoff/LEVEL/`` holds
the files below. For chip integration you normally load the top's views.
The partition's netlist and parasitics serve a flat timing of your own, and
its LEF and timing views any rework of the top.

======================== ================================================ ======================================
File                     Content                                          Load it for
======================== ================================================ ======================================
``LEVEL.gds``            the layout, at the top with the eight            your chip's GDS, DRC and LVS
                         partitions merged, exactly as sign-off's DRC
                         and LVS read it
``LEVEL.lef``            abstract with pins, blockages and the ``VDD``    floorplan, placement and routing
                         and ``VSS`` supply pins
``LEVEL_CORNER.lib``     timing views for the corners slow, typical and   chip timing with the block as one cell
                         fast, each written by a timer run of its own,
                         from constraints without port driving cells
``LEVEL.v``              final netlist (the top's instantiates            gate-level simulation, equivalence and
                         ``rtr_port``, so you read both)                  test
``LEVEL_CORNER.spef``    sign-off's own extraction, its SS file with      flat timing with the netlists
                         maximum RC as ``LEVEL_slow.spef`` and its FF
                         file with minimum RC as ``LEVEL_fast.spef``,
                         which hold equal values because ASAP7 has one
                         RC rule set
``LEVEL_MODE.sdc``       the source constraints of the modes func and     reading the budgets and their reasons
                         shift, which source the sign-off command's
                         port-budget procedures ``/opt/signoff/sdc.tcl``
``LEVEL_MODE_final.sdc`` constraints of each mode written from the final  timing the netlists and parasitics in
                         database with the clock trees built and          your own timer
                         propagated clocks, which need no such file
``scan_chains.txt``      every scan chain in shift order (section Scan)   test pattern generation
``reports/``             timing reports at the slow and fast corners in   comparison with your own timing
                         both modes, the functional mode timed in
                         OpenROAD from the final DEF and the shift mode
                         in the router
======================== ================================================ ======================================

``build/handoff/flat/reports/`` holds the flat timing of the top with all
eight partitions on sign-off's extraction of both levels, and
``build/handoff/skew_schedule.txt`` the written clock skew schedule with
the reason for each offset. ``skew_measured_slow.txt``
and ``skew_measured_fast.txt`` beside it give the trees and offsets that
the flat timing measures. The schedule is judged at the slow corner, where
its offsets are written, and the fast corner's figures are listed without
a verdict. As its last steps the target loads every view again, compares
the top's and the partition's timing views with the flat timing (section
Limits of the views), and compares the level reports with sign-off's own
timing.

Timing views of the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's Liberty views are written from the top's netlist with the
partition's netlist under all eight instances and sign-off's extracted
parasitics of both levels, so they carry the paths inside the partitions
as they are. Two things decide how you set up your chip's timing.

First, the block's on-chip variation (5% on cells and nets, and 10% on the
memories, which have a typical view only) is inside the setup and hold
constraints of the views, but not in their delay arcs. Derate the block's
instance as you derate every other cell (5% early and late on cell
delays), and the views then give the flat timing's slack at every port
within the bound that the read-back states (section Limits of the views).

Second, they carry both modes. Every register has arcs from its functional
clock and from ``scan_clk``, and the two are physically exclusive. In the
functional mode you must hold ``scan_mode``, ``scan_clk`` and ``scan_en``
at 0. In shift mode you set ``scan_mode`` and ``scan_en`` to 1 and hold
``core_clk`` and every ``<p>_rx_clk`` and ``<p>_tx_clk`` at 0.

Each clock pin of a view carries its shortest and longest clock tree path,
so your clock tree tool can balance against the block. The partition's
views are written in the same way. They carry the constraints' derates
(5%, and 10% on the memories) in their setup and hold checks and none in
their delay arcs, and the top derates the partition's instance as any
cell.

Outline, orientation and pins
-----------------------------

============ ===================== ============================================ ======================================
Level        Outline (um)          Placement                                    Routing layers
============ ===================== ============================================ ======================================
pornic_rtr   451.872 x 237.600     in your chip at R0, as it was built and      M1 to M7, all blocked over the whole
                                   timed                                        outline in the LEF
rtr_port     100.224 x 88.560      inside the top, the north row at R0 with     M1 to M6, blocked over the whole
                                   its link edge north and the south row        outline, with the top's M7 straps
                                   mirrored (MX) with its link edge south       and wires passing over it
============ ===================== ============================================ ======================================

The top's pins are placed as below (run release-06, from the top's LEF). The
link pins are 0.024 x 0.084 um shapes on M5, and the pins on the west and
east edges are 0.084 x 0.024 um shapes on M4. Within each group the pins
follow in name order.

==================================== ===== ===== =============================================
Pins                                 Edge  Layer Position (um)
==================================== ===== ===== =============================================
``core_clk``, ``core_rst_n``         west  M4    y = 2.892 and 6.492, at the south-west corner
``scan_*`` (71 pins)                 west  M4    y = 94.236 to 143.388, across the spine
``nic_*`` (139 pins)                 east  M4    y = 94.044 to 143.532, across the spine
``xp``, ``yp``, ``zp``, ``wp`` links north M5    x as in the next table
``xn``, ``yn``, ``zn``, ``wn`` links south M5    x as in the next table
==================================== ===== ===== =============================================

Each link port stands on the die edge straight out from the partition pin
that it feeds, on the same M5 track, so a column's north and south ports
share their x positions. The receive group of 90 pins (``<p>_rx_clk``,
``<p>_rx_rst_n`` and the receive link) faces the west half of the
partition, and the transmit group of 90 pins (``<p>_tx_clk``,
``<p>_tx_rst_n`` and the transmit link) the east half. Place each port's
PHY beyond its edge, in front of its column.

======== ======================== ======================== ===============
Column   Receive group x (um)     Transmit group x (um)    Ports
======== ======================== ======================== ===============
x        13.932 to 59.532         64.044 to 109.644        ``xp``, ``xn``
y        125.820 to 171.420       175.932 to 221.532       ``yp``, ``yn``
z        237.708 to 283.308       287.820 to 333.420       ``zp``, ``zn``
w        349.596 to 395.196       399.708 to 445.308       ``wp``, ``wn``
======== ======================== ======================== ===============

Inside the top, each partition has its link pins on its own link edge
(receive group west, transmit group east) and its spine, ``core_clk`` and
scan pins on its crossbar edge, all on M5. The floorplan document
(Floorplan, sections Partition, Top and Pins) derives the outlines and the
pin positions.

Power and ground
----------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply
pins are the top's M7 straps, and your chip's grid must connect to every
one of them from M8. The partition's pins are its M6 straps, on which the
top's M7 straps land.

============ ======= ============ ============ ============ ==================================================
Level        Layer   Direction    Width (um)   Pitch (um)   Supply pins
============ ======= ============ ============ ============ ==================================================
pornic_rtr   M7      vertical     0.544        4.662        96 ``VSS`` and 96 ``VDD`` straps from y = 1.071 to
                                                            236.529, in pairs 0.128 um apart with ``VSS`` to
                                                            the west, the first ``VSS`` at x = 5.224
rtr_port     M6      horizontal   0.288        5.4          16 ``VSS`` and 16 ``VDD`` straps from x = 2.160 to
                                                            98.064, in pairs 0.096 um apart with ``VSS`` below,
                                                            the first ``VSS`` at y = 2.529
============ ======= ============ ============ ============ ==================================================

The top's pitch is 24 pairs to the partition step of 111.888 um, and one
pair is centred on each partition. Inside, both levels have M1 and M2 rails
every 0.54 um and M5 and M6 straps every 5.4 um, with M5 straps every
2.7 um over each memory (``flow/rtr_port/pdn.tcl``,
``flow/pornic_rtr/pdn.tcl``).

The specification allows 3% of static drop on each rail inside the block,
split as 1.5% for each level (``signoff/rtr_port.limits.toml`` and
``signoff/pornic_rtr.limits.toml``). Sign-off judges it at the slow corner
(0.63 V), with the memories at 1.6 mW for each 64x64 register file, 1.0 mW
for each pattern table and 2.4 mW for each NIC memory, and feeds each level
at its supply pins.

============ ======= =================== ==============================================
Level        Limit   Drop (release-08)   Note
============ ======= =================== ==============================================
pornic_rtr   1.5%    1.06% (6.7 mV)      worst on ``VDD`` in the row beside the pin
                                         edge of the first ejection memory
rtr_port     1.5%    0.84% (5.3 mV)      fed at its own M6 pins
============ ======= =================== ==============================================

The two levels' drops add, so the block takes at most 1.90% between your
M7 connection and its cells, and your own grid's drop up to the M7 straps
comes on top of that. Sign-off's power on the testbench's workload at the
slow corner is 379.5 mW for the whole block, of which 41.5 mW for each
partition (run release-08). The clock buffer of each NIC memory stands
under the first M5 strap beyond the memory's pin edge, because the grid
leaves no core strap within 6.5 um of that edge.

Clocks
------

============== ================================================== ======== ============= =============================
Clock          Entry pin                                          Period   Uncertainty   Domain
                                                                           (setup, hold)
============== ================================================== ======== ============= =============================
``core_clk``   west edge, y = 2.892 um, M4                        888.9 ps 27 ps, 8 ps   everything between the FIFOs
``<p>_rx_clk`` link edge, west end of port p's receive group, M5  999.8 ps 30 ps, 8 ps   receive FIFO write side
``<p>_tx_clk`` link edge, west end of port p's transmit group, M5 1000 ps  30 ps, 8 ps   transmit and credit FIFO read
                                                                                         side
``scan_clk``   west edge, y = 94.236 um, M4                       4000 ps  30 ps, 8 ps   every register in shift mode
============== ================================================== ======== ============= =============================

The link clocks are asynchronous to the core clock and to each other.
Every crossing goes through a Gray-coded FIFO inside a partition, and you
need no phase or frequency relation between them. The core clock runs from
its pin up the west margin and east along the spine, and it reaches each
partition's ``core_clk`` pin and the spine's own registers through one
balanced tree. The clocking document (Clock trees and skew schedule)
describes the trees.

Insertion delay
~~~~~~~~~~~~~~~

The figures below are taken from the flat timing of both levels with the
layout flow's extraction of both (run release-08,
``build/checks/flat/slow`` and ``build/checks/flat/fast``). Each clock sink
is taken midway between its early and late arrival, which leaves out the
derates. The link figures cover all eight ports, whose means differ by less
than 0.5 ps, except that xp's receive clock arrives 5.2 ps earlier on
average (167.4 ps at the slow corner). The clocking document (Clock trees
and skew schedule, section Measured trees) describes the trees of release
1.3's layout.

============================== ======== ========== ========== ========== ========
Sinks                          Corner   Min (ps)   Mean (ps)  Max (ps)   Limit
============================== ======== ========== ========== ========== ========
``core_clk``, 35,246 registers slow     356.5      378.5      414.6      595 ps
``core_clk``, 44 memories      slow     369.8      393.2      422.2      595 ps
``<p>_rx_clk``, 876 registers  slow     115.8      172.0      180.8      350 ps
``<p>_tx_clk``, 223 registers  slow     129.7      131.8      133.3      350 ps
``core_clk``, 35,246 registers fast     232.9      253.6      279.7
``core_clk``, 44 memories      fast     246.6      262.9      286.2
``<p>_rx_clk``, 876 registers  fast     76.4       107.0      114.1
``<p>_tx_clk``, 223 registers  fast     80.9       83.0       84.6
============================== ======== ========== ========== ========== ========

The earliest receive sinks are the 89 receive capture registers of each
partition, which the skew schedule advances by 50 ps (measured -50.7 ps,
run release-08) to save hold buffers on the receive inputs. The other
receive registers lie between 167.6 and 180.8 ps at the slow corner. The
spine's own 4,806 registers have a mean of 392.7 ps at the slow corner and
263.9 ps at the fast one.

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. The registers of your chip that talk to
a port must therefore see the clock edge when the block's registers do,
which is the mean insertion after the edge at the block's pin:

============== ============ ============
Clock          Slow corner  Fast corner
============== ============ ============
``core_clk``   378.5 ps     253.6 ps
``<p>_rx_clk`` 172.0 ps     107.0 ps
``<p>_tx_clk`` 131.8 ps     83.0 ps
============== ============ ============

Resets
------

Each clock domain has its own asynchronous, active-low reset. You can
assert any of them at any time and hold it for any length, except that
``core_rst_n`` must stay asserted across at least one rising edge of
``core_clk``. The block
releases each reset through a two-stage reset synchronizer in its own
domain, so the domain leaves reset on the second rising edge of its own
clock after you release the pin. No sequence among the resets is needed,
and no port accepts a transfer while the logic behind it is in reset.

=================== ============================== ========================================= ========================================
Reset               Released by                    What you see                              Recovery
=================== ============================== ========================================= ========================================
``core_rst_n``      one synchronizer on            Every packet inside the block is lost,    Every link runs a credit exchange and
                    ``core_clk`` in the spine,     and the configuration registers return    carries data again after about 1,200
                    which drives every partition   to their reset values. The NIC readies    core cycles. The NIC readies rise when
                                                   and ``nic_ej_valid`` fall as the reset    the buffers are empty. You must write
                                                   asserts, without a clock edge.            the configuration registers again.
``<p>_rx_rst_n``    synchronizers on               Phits and credits in port p's receive     Both directions of link p run a credit
                    ``<p>_rx_clk`` and, for the    FIFO (8 entries) are lost, and each VC's  exchange. Complete packets in the input
                    FIFO's far side,               incomplete packet is dropped when the     buffers are forwarded, and other ports
                    ``core_clk``                   neighbour's request arrives. The          are not affected.
                                                   exchange holds port p's transmitter, and
                                                   the packet leaving port p is cut there.
                                                   Packets already on their way to it leave
                                                   whole ahead of the request.
``<p>_tx_rst_n``    synchronizers on               Phits and credits in port p's transmit    As for a receive reset.
                    ``<p>_tx_clk`` and, for the    and credit FIFOs (16 and 8 entries) are
                    FIFOs' far side, ``core_clk``  lost, the rest of the packet leaving
                                                   port p is cut, and every phit still on
                                                   its way from the crossbar to port p is
                                                   dropped (the permits of about the last six
                                                   core cycles, up to three whole 2-phit
                                                   packets).
=================== ============================== ========================================= ========================================

Each asynchronous FIFO is reset as a unit. Either domain's reset clears
both of its sides, and a side leaves reset only when both have been
released, each on its own clock. A link whose clock is stopped during a
reset therefore stays down, without harm, until the clock runs again. The
readies and ``nic_ej_valid`` stay 0 during a core reset and in the first
cycle after it. After a core reset the predictor clears its pattern table
with 256 writes and uses no prediction until it is done. The
specification (PORNIC-RTR specification, section Clocks, resets and modes)
gives the full rules.

Port budgets
------------

The constraints of the top (``constraints/pornic_rtr/func.sdc`` and
``shift.sdc``) hold the block to the budgets below outside its boundary.
They assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that every
output sees 10 fF, in both modes. The timing views are written without the
driver, so that your own driver counts in your timing instead.

.. list-table::
   :header-rows: 1
   :widths: 40 16 34 10

   * - Ports
     - Clock
     - Outside the block (max)
     - Min
   * - ``<p>_rx_*`` data and credit inputs
     - ``<p>_rx_clk``
     - 400 ps
     - 0 ps
   * - ``<p>_tx_*`` outputs
     - ``<p>_tx_clk``
     - 400 ps
     - 0 ps
   * - ``nic_inj_valid``, ``nic_inj_class``, ``nic_inj_data``, ``nic_inj_tail``, ``nic_ej_ready`` (inputs)
     - ``core_clk``
     - 450 ps
     - 0 ps
   * - ``nic_ej_*`` outputs, ``nic_inj_ready``
     - ``core_clk``
     - 450 ps
     - 0 ps
   * - ``scan_in[k]``, ``scan_out[k]``, functional mode
     - the chain's clock
     - 20% of its period (177.8 ps on ``core_clk``, about 200 ps on a link clock)
     - 0 ps
   * - every data port, shift mode
     - ``scan_clk``
     - 40% of the period (1600 ps)
     - 0 ps
   * - ``core_rst_n``, ``<p>_rx_rst_n``, ``<p>_tx_rst_n``
     - none
     - asynchronous and without input delay, with the block's own path from the pin to its synchronizers bounded at 700 ps
     - none

``scan_en`` changes only between shift and capture. The functional
constraints hold it at 0, and the layout flow gave it four core cycles
(3.56 ns) to every register.

Each budget counts from the clock's mean arrival at the block's registers
(section Clocks). The written constraints of the top
(``pornic_rtr_func_final.sdc`` and ``pornic_rtr_shift_final.sdc``) express
that with ``-reference_pin`` at the clock pin of a spine register whose
arrival lies nearest the mean, for the core clock and the scan clock. The
top's database sees the partitions' registers only through their views,
so the link budgets there have no reference pin and count from the clock
pin. The flat timing counts every budget from the registers of both
levels. Both passed in run release-08, so the link budgets hold whether
you count them from the pin or from the registers. The written constraints
take the reference pins of the slow corner.

The flat timing was run on both extractions of the layouts. The hand-off's
flat reports read sign-off's extraction, and the project's own check
(``make flat-timing``) reads the layout flow's, because it is the more
pessimistic for setup (run release-08).

======================================== ============ ============
Flat timing on the extraction of         Setup, slow  Hold, fast
======================================== ============ ============
sign-off (hand-off flat reports)         +48.8 ps     +9.0 ps
the layout flow (``make flat-timing``)   +37.4 ps     +9.1 ps
======================================== ============ ============

On sign-off's extraction the worst setup path lies inside the block. It
runs from the credit VC register ``u_output.sa_credit_vc[0]`` of
``u_port_yn`` into the allocator's ``credits`` registers (run release-08).
The NIC ports had the flat setup slack below at the slow corner on
release 1.3's layout (sign-off's extraction, run release-06). The hand-off
timing excerpts give the worst paths of this layout.

===================== ========= ===========
Ports                 Direction Setup slack
===================== ========= ===========
``nic_inj_valid``     input     +90.4 ps
``nic_inj_class``     input     +121.6 ps
``nic_inj_data``      input     +83.7 ps
``nic_inj_tail``      input     +88.8 ps
``nic_inj_ready``     output    +92.2 ps
``nic_ej_valid``      output    +100.8 ps
``nic_ej_class``      output    +87.9 ps
``nic_ej_data``       output    +67.4 ps
``nic_ej_tail``       output    +81.2 ps
``nic_ej_error``      output    +88.9 ps
``nic_ej_ready``      input     +119.4 ps
===================== ========= ===========

Each figure is 1.1 to 1.4 ps below the one that these notes gave for
release 1.1's layout. The cause has not been traced: the ECO touched none
of these ports' paths, and the core clock's tree is unchanged.

Synthesis and the layout flow of the top time the NIC outputs against
500 ps, 50 ps tighter than their budget, so that repair sized their wires
for the budget as the flat timing counts it. Sign-off and the timing
views keep 450 ps (``constraints/pornic_rtr/func.sdc``).

Scan
----

The block has full scan with 34 chains, four in each partition and two in
the spine. Each chain holds the flip-flops of one clock domain.

============ ============== ============== ======================================
Mode         ``scan_mode``  ``scan_en``    Clocks
============ ============== ============== ======================================
functional   0              0              functional clocks, ``scan_clk`` at 0
shift        1              1              ``scan_clk`` at 250 MHz, functional
                                           clocks at 0
============ ============== ============== ======================================

When ``scan_mode`` is 1, every clock multiplexer selects ``scan_clk``.
When ``scan_en`` is 1, the chains shift on the rising edge and every clock
gate is open. Each ``scan_out`` is gated with ``scan_en`` and reads 0 while
``scan_en`` is 0.

The lengths below are traced in the final netlists of run release-06.
Here p is the port index (``xp`` 0, ``xn`` 1, ``yp`` 2, ``yn`` 3, ``zp`` 4,
``zn`` 5, ``wp`` 6, ``wn`` 7), and top chain 4p + k runs through chain k
of partition p. The ASAP7 scan flip-flop has only an inverted
output, so every flip-flop on a chain inverts, and so does each inverter
that buffering left on it. With odd polarity ``scan_out`` shows the
complement of the bit that entered at ``scan_in``.

========== ================================ ================== ============= ============ =========
Chains     Flip-flops                       Clock domain       Length        Inverting    Polarity
                                                                             stages
========== ================================ ================== ============= ============ =========
4p, 4p + 1 core registers of partition p,   ``core_clk``       1,868 each    1,870        even
           split by position
4p + 2     receive side of partition p      ``<p>_rx_clk``     859           861          odd
4p + 3     transmit side of partition p     ``<p>_tx_clk``     189           189          odd
32, 33     spine registers, split by        ``core_clk``       2,402 each    2,402        even
           position
========== ================================ ================== ============= ============ =========

That makes 43,076 scan flip-flops, and the longest chain takes 2,402
shift cycles (9.6 us at 250 MHz). ``build/handoff/LEVEL/scan_chains.txt``
gives every chain with its ports, clock domain, length and inverting
stages, and then its flip-flops in shift order, ``scan_in`` first. At the
top, a chain through a partition names the partition instance and its
chain, and lists the partition's flip-flops under their instance path.
``tests/scan/scan_order.py`` writes the file from the final netlists and
fails on a broken chain.

Synchronizer stages are not scanned, because no second input may reach a
crossing, and neither are the reset synchronizers, which need an
asynchronous clear that no scan flip-flop offers. That leaves 82
flip-flops in each partition and 2 in the spine off the chains. The scan
shift simulation (``make scan-shift``) flushed every chain of both final
netlists with every other input at 0, the resets included (run
release-06).

Protocols and configuration
---------------------------

Each link port is one direction of a link to a neighbour, which must speak
the same link protocol. The NIC port moves one phit per core cycle each way
in two traffic classes, with one registered ready per class. The interface
document (PORNIC-RTR interface, sections Link ports and NIC port) states
what you see at these ports, and the specification (sections Phits and
packets, Credit flow control and resynchronization, and NIC port) defines
every field and rule.

The configuration registers (PORNIC-RTR interface, section Configuration
registers) are written only by configuration packets and cannot be read. A
core reset returns them to their reset values, so you must configure the
block after every core reset. Until PREDICT_EN is written the block
forwards every packet non-predictively, and DATELINE must be written before
traffic crosses a wrap link. A configuration packet is a packet of type 1
whose destination is the block's current COORD, which is 0 after a core
reset, so you reach the block from its own NIC with destination 0. Each
payload phit writes one register. For example, this packet sets COORD and
DATELINE:

======= ========================================================================
Phit    Content
======= ========================================================================
H0      type 1 in [63:60], length minus one (3) in [59:56], class in [55],
        direction bits [54:47] all 0
H1      destination 0 in [15:0] (the reset value of COORD)
2       address 0x01 in [47:40], the new coordinates in [15:0]
3       address 0x03 in [47:40], the wrap-link outputs in [7:0]
======= ========================================================================

Writes within one packet are applied in order. Packets from different
sources or in different classes may be applied in either order, so put
writes whose order matters into one packet (specification, section
Configuration packets).

Limits of the views
-------------------

The read-back compares the views with the flat timing in two ways, both
on sign-off's extraction. First, it times the top's views at the slow
corner (setup) and the fast corner (hold) with the block's instance
derated by 5%, and compares them with the flat timing at every port that
has a budget, in both modes. The views differ from the flat timing by the
figures below (run release-08).

================= ======= ==================== ====================
Mode, check       Ports   Inputs               Outputs
================= ======= ==================== ====================
func, slow setup  1,581   -2.8 to -0.7 ps      -1.7 to -0.7 ps
func, fast hold   1,581   -0.5 to +1.4 ps      -1.0 to -0.8 ps
shift, slow setup 1,615   -3.0 to +0.3 ps      -6.8 to -1.5 ps
shift, fast hold  1,615   -1.6 to +1.1 ps      -1.7 to +0.1 ps
================= ======= ==================== ====================

That is -6.8 to +1.4 ps in all, against a bound of 10 ps. The typical
view is read back for its pins only, and is not compared.

Second, it times the top on the partition's views, as the top's own
sign-off does, and compares the top's slack at every partition pin with
the flat slack through that pin. The largest amounts by which the top's
own slack is the more optimistic are these (run release-08):

================= ======= ========================================
Mode, check       Pins    Top more optimistic than flat, at most
================= ======= ========================================
func, slow setup  3,088   +5.1 ps
func, fast hold   3,088   +2.1 ps
shift, slow setup 3,120   +6.8 ps
shift, fast hold  2,360   +2.5 ps
================= ======= ========================================

The bound is 10 ps. The partition's views are written on the layout
flow's extraction and the flat timing reads sign-off's, so the two part by
a few ps on long paths. With the partition's views of release 1.0, which
carried no derate in their checks, the top's own timing was up to 32.4 ps
more optimistic in functional setup and 43.8 ps in shift setup.

* The memories (the kit's ``fakeram7`` and ``fakeregfile`` macros) have
  typical timing only, so sign-off and the views derate them by 10%, and
  every figure through them is an estimate (for example the memory read
  setup slack of +402.7 ps in each partition, flat timing at the slow
  corner, run release-06). The kit gives the memories no layout either,
  so they are empty cells in both GDS files.
* ASAP7 has no antenna rules and no device LVS deck. Sign-off's LVS
  compares pins and nets only. Sign-off's DRC found no violation in either
  level (run release-06). It runs the kit's deck on a sample of windows
  (36 of the partition's 99 and 221 of the top's 1,104), and leaves out
  the markers in rules that the kit's own blocks break too (13,982 and
  87,950).
* The raw resets are not compared. Their paths to the reset
  synchronizers are bounded with ``set_max_delay -ignore_clock_latency``,
  which a timing view cannot carry, so you cannot take a reset bound at
  your level from the view. The same holds for the partition pins
  ``rx_rst_n`` and ``tx_rst_n`` (16 pins), which the second comparison
  lists apart. Nor are ``scan_out`` in the functional mode, where the
  block holds them at 0, and the pins that case analysis holds.
* The views have no arcs for paths that the constraints cut with
  exceptions carrying ``-through`` or ``-to``. The model writer of the
  layout flow warns that it leaves them out, which can only make a view
  tighter.
* The hand-off SPEF is sign-off's own extraction. The level reports of
  the functional mode are timed in OpenROAD, the timer that sign-off uses,
  from the final DEF, and agree with sign-off's timing of every capture
  clock to 0.0 ps (bound 1 ps) at the top (run release-08). At the
  partition the comparison is undecided for ``rx_clk``: sign-off's setup
  report lists its path delay group only down to 55.4 ps (slow) and
  164.6 ps (fast), while the partition's worst ``rx_clk`` setup paths have
  +138.3 and +265.3 ps, so a worse ``rx_clk`` path there could go unseen. The shift mode is
  timed in the router, whose timer reads 0 to 8.0 ps more pessimistic than
  sign-off (bound 10 ps).
* The shift mode stays in the router because OpenROAD, with the kit's
  Liberty of the clock gate and ``scan_en`` held at 1, passes no rising
  scan clock edge through a clock gate. That leaves about half the
  registers without a clock in shift mode (2,568 of the partition's 4,871
  register clock pins), while sign-off times them. If you time the shift
  mode yourself in OpenSTA or OpenROAD, you must account for this, for
  example by checking that no register clock pin is left unclocked.
* No constraint times capture (``scan_mode`` 1 with ``scan_en`` 0), because
  the shift constraints hold ``scan_en`` at 1, and no test patterns have
  been generated.
