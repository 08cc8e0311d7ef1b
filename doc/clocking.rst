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

The plan expected offsets for the eastern partitions' memory read data and
for the mispredict loop. Neither is needed in this pass. The partition
registers its memory read data at the crossbar edge, and that path has
424 ps of slack inside the partition. The loop's worst path, from the
partition's registers to ``sa_kill``, has 41 ps inside the partition, and
the flat timing of both levels meets setup on every core-clock path.
Offsets for them would only cost hold buffers, so they wait until a run
shows a miss there.

A group is advanced by giving the pins of each of its leaf nets a buffer
of their own, fed from a net higher up the tree. The first try moved the
pins themselves up four levels, and sign-off then read 93 ps of slew at
them (limit 60 ps at the typical corner), so the group now keeps its own
buffers.

Measured trees
--------------

The figures below are from the flat timing of both levels at the slow
corner, with the extracted parasitics of both (``make flat-timing
clock-check``, run top-11). Each sink is taken midway between its early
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
