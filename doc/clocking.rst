Clock trees and skew schedule
=============================

The router has four kinds of clock: the core clock, a receive and a
transmit clock for each link port, and the scan clock. Each level builds its
own trees after placement, and the top builds its core clock tree against
the insertion delay that the routed partition's timing views carry. This
document describes the trees, how you balance them, and the written skew
schedule that is applied to the balanced trees.

Structure
---------

=============== ================================================================================
Clock           Tree
=============== ================================================================================
``core_clk``    Enters at the top's southwest corner. One tree drives the eight partitions'
                ``core_clk`` pins, and through the top's clock multiplexer the top's own
                registers and the four NIC memories. Inside each partition the pin feeds the
                partition's clock multiplexer and a tree of its own.
``<p>_rx_clk``  Top port straight to the partition's ``rx_clk`` pin, then the partition's
                multiplexer and tree (the receive FIFO's write side and the CRC check).
``<p>_tx_clk``  Top port straight to the partition's ``tx_clk`` pin, then the partition's
                multiplexer and tree (the transmit and credit FIFOs' read side).
``scan_clk``    Top port to the top's multiplexer and to every partition's ``scan_clk`` pin,
                and there to the three multiplexers of the partition.
=============== ================================================================================

Every multiplexer is an ``AO22`` cell behind the ``rtr_clk_mux`` wrapper,
so both clocks pass the same stage. The select is static in each mode.

How the trees are built
-----------------------

The settings are in ``flow/common/route.mk`` and the hooks in
``flow/clock``. The same steps run at both levels.

1. Before the tree is built, every clock port that drives a multiplexer
   directly gets a buffer beside the port, and the memories' clock pins are
   taken off their nets. The tree builder would otherwise put the memories
   on a tree of their own, which the plan warns arrives early.
2. The tree builder balances each clock to 25 ps with SLVT ``BUFx8``,
   ``BUFx12f`` and ``BUFx16f`` cells and estimates the clock wires on M5.
   It spends no skew on timing of its own and copies no multiplexer.
3. Each memory gets a clock buffer beside its clock pins, driven from the
   net that feeds the nearest leaf buffer of its tree, so it sees as many
   buffers as the registers around it.
4. The scan clock is balanced at the partition's three multiplexers. A
   probe clock on ``scan_clk`` gives the arrival at each multiplexer's scan
   input, and ``BUFx2`` cells delay the early inputs until each
   multiplexer's arrival plus the mean depth of its tree lies within 10 ps
   of the latest. The scan clock's buffers are then held against later
   repairs, which see a static net in the functional mode.
5. At the top, the scan clock, which the functional constraints hold at 0,
   is made a clock of its own for the tree builder, so that it gets a tree
   to the eight partitions' ``scan_clk`` pins against their views'
   insertion. The tree builder takes the scan input of the top's own
   multiplexer for a sink, so the top's tree below it would come on top of
   the partitions' insertion. That input is therefore moved up its chain of
   buffers until the top's registers see the scan clock when the
   partitions' registers do, taken as the pin's arrival plus the mean of
   the slow view's shortest and longest clock tree path. The scan clock's
   buffers are then held against later repairs too.
6. The rows of the skew schedule are applied (below).
7. The layout constraints are read again with the tree built, so that the
   port budgets count from the mean clock arrival at the registers, and
   setup and then hold are repaired at both corners. At the top, the hold
   repair may also use the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
   because most of its hold buffers sit on the receive inputs and a delay
   cell gives nearly twice a buffer's delay for its area. The top's hold
   buffers fell from 9.17% to 5.93% of its cell area with them (runs
   top-09 and top-10).

The clock tree stage of the partition takes about 30 s and that of the
top about 5 minutes on eight threads.

Skew schedule
-------------

The schedule names register groups or memory clock pins and gives each an
offset against the balanced tree, at most 150 ps, with its reason. The
machine-readable table is ``flow/checks/skew_schedule.txt``. The clock
tree stage applies it (``flow/clock/skew_schedule.tcl``): a positive offset
adds buffers ahead of the group's clock pins, and a negative one takes the
pins one buffer up the tree and then pads them to the offset. A row whose
pattern starts with ``u_port_*/`` applies inside the partition, and
therefore to all eight copies. The clock check (``make clock-check``)
measures every row against the mean arrival of its clock's unscheduled
sinks after routing and requires it within 20 ps.

============================ ========= ================================================================
Group                        Offset    Reason
============================ ========= ================================================================
``u_port_*/rx_in_*/CLK``     -50 ps    The receive capture registers of every partition. PHY data has
(712 sinks over the eight    (all      no hold margin at the port, and the receive tree delays these
partitions)                  copies)   registers by about 170 ps, which every receive input of the top
                                       would otherwise make up with hold buffers. The 400 ps PHY budget
                                       leaves the setup room, and the advance moves no sink past a
                                       limit.
============================ ========= ================================================================

The plan expected offsets for the eastern partitions' memory read data
into the crossbar and for the mispredict loop. Neither needs one. Each
partition registers its buffer memories' read data before its crossbar
edge, so the read path itself ends inside the partition and is the same in
all eight copies. The crossbar slices in the spine then capture the
partition's ``xb_out_*`` registers a full cycle later. The loop leaves the
input partition at ``sa_kill`` and ends at the allocator's registers. The
flat timing of both levels (``make handoff``, run release-03) gives these
slacks in the functional mode:

============ ============== ============== ============== ==============
Partition    Memory read    ``xb_out`` to  Mispredict     Hold, worst of
             setup, slow    crossbar,      loop setup,    the three,
                            setup, slow    slow           fast
============ ============== ============== ============== ==============
``xp``       406.3 ps       108.4 ps       124.3 ps       142.1 ps
``xn``       406.3 ps       84.5 ps        168.6 ps       120.8 ps
``yp``       406.3 ps       114.4 ps       323.1 ps       92.7 ps
``yn``       406.3 ps       165.6 ps       314.8 ps       86.9 ps
``zp``       406.3 ps       197.7 ps       315.8 ps       85.6 ps
``zn``       406.3 ps       199.9 ps       301.6 ps       78.2 ps
``wp``       406.3 ps       136.6 ps       192.6 ps       111.6 ps
``wn``       406.3 ps       132.0 ps       160.0 ps       114.3 ps
============ ============== ============== ============== ==============

The eastern partitions are not the tight ones. The allocator sits at the
spine's centre, and the crossbar inputs run along the spine, so the west
column's ``xn`` has the least setup slack toward the crossbar, and ``xp``
the least on the loop. An offset on these paths would buy setup that none
of them needs, and the fast corner's hold slack, at least 78.2 ps, would
pay for it. The worst core-clock path of the flat timing, +8.3 ps at the
slow corner, ends at a NIC ejection output and is not one of these.

A group is advanced by giving the pins of each of its leaf nets a buffer
of their own, fed from a net higher up the tree. The first try moved the
pins themselves up four levels, and sign-off then read 93 ps of slew at
them (limit 60 ps at the typical corner), so the group now keeps its own
buffers.

Measured trees
--------------

The figures below are from the flat timing of both levels at the slow
corner, with the extracted parasitics of both (``make flat-timing
clock-check``, runs top-11 and release-03, which built identical
databases). Each sink is taken midway between its early
and late arrival.

======================== ============== ============ ============== ========
Clock                    Insertion      Limit        Skew           Limit
======================== ============== ============ ============== ========
``core_clk``             401.3 ps       595 ps       44.2 ps        100 ps
``<p>_rx_clk``           178.1-178.3 ps 350 ps       6.1 ps         80 ps
``<p>_tx_clk``           130.2-130.5 ps 350 ps       2.8 ps         80 ps
``rx_in_*`` offset       -51.8 ps       -50 +/- 20   712 sinks      150 ps
======================== ============== ============ ============== ========

The latest core-clock sink is the read clock of a NIC injection memory, and
the unscheduled sinks of both levels span 357.1 to 401.3 ps. The
partition's own tree takes about 200 ps of that from its pin (the
``max_clock_tree_path`` arc of its slow view).

At the fast corner the same trees measure 275.8 ps of core-clock
insertion with 39.8 ps of skew, 115.8 ps and 10.4 ps on the receive
clocks, and 83.7 ps and 2.8 ps on the transmit clocks (``make handoff``,
``skew_measured_fast.txt``, run release-03). The receive capture registers are then
advanced by 27.3 ps, because the buffers that advance them are faster too.
The schedule is written and judged at the slow corner, and the fast
corner's offset only sets the hold margin of the receive inputs, which
the fast corner's timing meets.

In shift mode the scan clock reaches the partition's three trees through
seven delay buffers, most of them on the scan input of the core
multiplexer. At the estimate of the clock tree stage the three domains'
mean arrivals then lie within 32 ps of each other (413.6, 420.4 and
445.0 ps). The paths that cross domains in shift mode end on functional
data inputs or on synchronizers' first stages, whose values the chains
never use, and the shift constraints give those no hold check from other
registers.

The top's shift mode is balanced in step 5. Without that step the top's
registers saw the scan clock about 75 ps after the partitions' registers at
the fast corner, and sign-off read two shift-mode hold misses from it: 703
of the transmit outputs by up to 22.7 ps, and one path from a partition into
the allocator by 10.1 ps (run top-09). At the clock tree stage the
partitions' registers see the scan clock at 628.5 ps and the top's at
729.5 ps. Five of the tree builder's buffers ahead of the multiplexer are
taken out, which brings the top's registers to 630.0 ps, and shift mode
then meets hold with 8.9 ps at the fast corner (run top-11).
