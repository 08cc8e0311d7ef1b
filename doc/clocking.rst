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
flat timing of both levels on sign-off's extraction (``make handoff``, runs
release-04 and release-06, which agree in every figure of the table) gives
these slacks in the functional mode:

============ ============== ============== ============== ==============
Partition    Memory read    ``xb_out`` to  Mispredict     Hold, worst of
             setup, slow    crossbar,      loop setup,    the three,
                            setup, slow    slow           fast
============ ============== ============== ============== ==============
``xp``       402.7 ps       110.7 ps       202.0 ps       127.2 ps
``xn``       402.7 ps       101.1 ps       155.4 ps       127.4 ps
``yp``       402.7 ps       131.0 ps       289.4 ps       88.3 ps
``yn``       402.7 ps       124.1 ps       272.3 ps       88.0 ps
``zp``       402.7 ps       235.2 ps       304.4 ps       87.3 ps
``zn``       402.7 ps       211.4 ps       303.8 ps       91.8 ps
``wp``       402.7 ps       100.1 ps       213.8 ps       121.0 ps
``wn``       402.7 ps       74.9 ps        181.8 ps       120.1 ps
============ ============== ============== ============== ==============

The eastern partitions are not the tight ones on the loop. The allocator
sits at the spine's centre, and the crossbar inputs run along the spine,
so the west column's ``xn`` has the least setup slack on the loop. Toward
the crossbar ``wn`` has the least, because its crossbar edge lies under
the NIC memories and its wires leave around them. An offset on these paths
would buy setup that none of them needs, and the fast corner's hold slack,
at least 87.3 ps, would pay for it. The worst core-clock path of the flat
timing, +35.0 ps at the slow corner on sign-off's extraction, runs from a
partition's request register into the allocator and is not one of these.

Two extractions serve the flat timing. The hand-off's flat reports read
the parasitics that sign-off extracted at each level, as the hand-off
SPEF does. ``make flat-timing``, which the clock check and the README's
table read, takes the layout flow's own extraction, which is the more
pessimistic one for setup. On the layouts of runs release-04 and
release-06 the two give:

========================= ===================== =====================
Flat, core clock          Layout flow's SPEF    Sign-off's SPEF
========================= ===================== =====================
Setup, slow corner        +23.3 ps              +35.0 ps
Hold, fast corner         +6.3 ps               +6.1 ps
========================= ===================== =====================

The worst hold path, inside a partition, reads 0.2 ps worse on sign-off's
extraction. Sign-off's own hold figure of the partition, +6.1 ps, comes
from that extraction too.

A group is advanced by giving the pins of each of its leaf nets a buffer
of their own, fed from a net higher up the tree. The first try moved the
pins themselves up four levels, and sign-off then read 93 ps of slew at
them (limit 60 ps at the typical corner), so the group now keeps its own
buffers.

Measured trees
--------------

The figures below are from the flat timing of both levels at the slow
corner, with the layout flow's extraction of both (``make flat-timing
clock-check``, runs top-12, release-04 and release-06, whose trees are
identical; the ECO of release 1.2 left the clock tree as it was). Each sink is taken midway between its early and late arrival.

======================== ============== ============ ============== ========
Clock                    Insertion      Limit        Skew           Limit
======================== ============== ============ ============== ========
``core_clk``             399.2 ps       595 ps       44.4 ps        100 ps
``<p>_rx_clk``           178.1-178.3 ps 350 ps       6.1 ps         80 ps
``<p>_tx_clk``           130.2-130.5 ps 350 ps       2.8 ps         80 ps
``rx_in_*`` offset       -51.8 ps       -50 +/- 20   712 sinks      150 ps
======================== ============== ============ ============== ========

The latest core-clock sink is the read clock of a NIC injection memory, and
the unscheduled sinks of both levels span 354.8 to 399.2 ps. The
partition's own tree takes about 200 ps of that from its pin (the
``max_clock_tree_path`` arc of its slow view).

At the fast corner the same trees measure 272.9 ps of core-clock
insertion with 36.7 ps of skew, 116.0 ps and 10.4 ps on the receive
clocks, and 83.7 to 83.9 ps and 2.8 ps on the transmit clocks (``make
handoff``, ``skew_measured_fast.txt``, run release-06; release-04 read
272.8 ps of core-clock insertion). The receive capture registers are then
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
