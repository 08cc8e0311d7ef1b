Floorplan
=========

The router is laid out in two levels. The port partition ``rtr_port`` is
hardened once and placed eight times, in two rows of four around a
horizontal spine. The top ``pornic_rtr`` holds the spine, with the
switch allocator, the nine crossbar slices, the NIC port and its four
memories, and the configuration decoder. Every size below is derived from
the synthesized netlist and the kit's grids by the scripts in
``flow/floorplan``, which print the figures again at every run. The figures
quoted here are those of runs port-06 and top-05.

Outlines
--------

The outlines below are the ones that you can hold as a goal on
``die_area_um2``. They follow the RTL through the partition's cell area, so
check them against the latest run before you lock them.

============ ======================== ============================= ============
Level        Die (um)                 Core (um)                     Die area
============ ======================== ============================= ============
rtr_port     0 0 100.224 88.560       2.160 2.160 98.064 86.400     8,876 um2
pornic_rtr   0 0 451.872 237.600      1.080 1.080 450.792 236.520   107,365 um2
============ ======================== ============================= ============

Grids
-----

Every outline and placement lies on two grids, so that a partition keeps
its own grids wherever the top places it.

========= ========= ==========================================================
Axis      Step      Reason
========= ========= ==========================================================
x         0.432 um  least common step of the site (0.054 um) and the M5 track
                    pitch (0.048 um)
y         2.160 um  eight rows of 0.27 um and 45 M4 tracks, an even row count,
                    so a mirrored copy ends on the same rail
========= ========= ==========================================================

Partition
---------

Size
~~~~

You size the partition from its synthesized netlist. The width is fixed at
about 100 um by the top, and the height follows from the utilization
target of 54%, which counts cells, taps and macros over the core. The cell
area grows between synthesis and placement, so the script multiplies the
synthesized cell area by a measured growth factor before it divides by the
target. The factor was measured on run port-05, the first run at the new
width, by taking each stage's cells from its DEF.

============================================ ============ ==========
Step                                         Cell area    Growth
============================================ ============ ==========
Synthesis                                    2,526.5 um2  1.000
Scan swap (4,776 scan flip-flops)            2,879.7 um2  1.140
Taps (1,349 cells)                           2,919.0 um2  1.155
Port buffers and repair in global placement  3,026.0 um2  1.198
Repair after global and detailed placement   3,041.5 um2  1.204
============================================ ============ ==========

The flow therefore uses a growth of 1.20 (``PORT_GROWTH`` in the
``Makefile``). The scan swap is most of it, because a scan flip-flop is
about a quarter larger than the plain one. Repair stays small while the
partition meets timing. If a later RTL misses timing after placement, the
repair grows and you should measure the factor again.

=================================== ============== ========================================
Quantity                            Value          Derivation
=================================== ============== ========================================
Synthesized cells                   2,526.5 um2    16,102 cells
Cells expected after placement      3,031.8 um2    2,526.5 x 1.20
Macros                              1,287.4 um2    four 64x64 register files (8.36 x 28 um)
                                                   and one 256x32 pattern table
                                                   (8.36 x 42 um)
Core area at 54%                    7,998 um2      (3,031.8 + 1,287.4) / 0.54
Die width                           100.224 um     100 um rounded up to 0.432 um
Core width                          95.904 um      die less a 2.16 um margin each side
Core height                         84.240 um      7,998 / 95.904 = 83.40, to the nearest
                                                   multiple of 2.16 um
Die height                          88.560 um      core plus the two margins
Expected utilization                53.5%          (3,031.8 + 1,287.4) / 8,079
Measured utilization (port-06)      53.5%          floorplan check on the placed DEF
=================================== ============== ========================================

The floorplan check holds the placed partition between 52% and 56%. The
nearest row group gives at most 1.3% either side of the target, and the
rest of the band covers the spread of the growth between RTL versions.

Macros
~~~~~~

The link edge of the partition is north and the crossbar edge south. The
four VC buffers stand on the crossbar edge, evenly spaced, with the outer
two flush with the core sides. Their pins are all on one long edge (M4), so
the west pair is mirrored (MY) and every pin edge faces a gap of logic
toward the centre. The gaps are about 21 um wide, well above the 14 um that
a row needs to get a tap. The pattern table stands in the north-west
corner, mirrored so that its pins face the header and route logic behind
the receive FIFO. Rows are removed for 2.16 um around every macro, which
keeps cells off the pin edges.

Pins
~~~~

The pins are placed in groups on M5 tracks, in name order within each
group. An edge of 100.224 um holds about 2,000 M5 tracks, so no group uses
more than one track in seven.

========== ================= ====== ==========================================
Edge       Share of width    Pins   Group
========== ================= ====== ==========================================
north      0.02 to 0.48      90     ``rx_clk``, ``rx_rst_n`` and the receive
                                    link
north      0.52 to 0.98      90     the transmit link, ``tx_clk`` and
                                    ``tx_rst_n``
south      0.02 to 0.14      23     ``cfg_*`` and ``core_rst_n``
south      0.14 to 0.32      29     requests, grants, kills and read permits
                                    (``sa_*``)
south      0.32 to 0.56      67     ``xb_out_*``, below the read multiplexer
south      0.56 to 0.58      1      ``core_clk``
south      0.58 to 0.84      70     ``xb_in_*``
south      0.84 to 0.94      20     output-side status and credits
south      0.94 to 0.98      11     scan
========== ================= ====== ==========================================

Pin budgets
~~~~~~~~~~~

The partition's ports carry the budgets below, counted from the mean clock
arrival at its registers. They follow from the paths at the top. A
registered output leaves the top most of the cycle for the spine wires and
the allocator or the crossbar multiplexer. A registered input arrives after
the top's clock-to-output time and up to about 200 um of buffered spine
wire, which reaches the far east partition from the allocator at the
centre.

====================================================== ========== ============== =========
Ports                                                  Clock      Outside        Partition
====================================================== ========== ============== =========
``rx_*`` inputs                                        rx_clk     430 ps         570 ps
``tx_*`` outputs                                       tx_clk     430 ps         570 ps
``sa_gnt``, ``sa_rd*``, ``sa_drained``, ``xb_in_*``    core_clk   30% (266.7 ps) 70%
``cfg_*``                                              core_clk   30% (266.7 ps) 70%
``core_rst_n``, ``scan_en``                            core_clk   40% (355.6 ps) 60%
``sa_req_*``, ``sa_avail``, ``xb_out_*``,              core_clk   70% (622.2 ps) 30%
``sa_tx_*``, ``sa_credit_*``, ``sa_hold``
``sa_kill``, ``sa_kill_vc``, ``sa_confirm``            core_clk   60% (533.3 ps) 40%
``scan_in[k]``, ``scan_out[k]``                        chain's    60%            40%
every data port in scan shift                          scan_clk   45% (1.8 ns)   55%
====================================================== ========== ============== =========

The link budgets are the PHY's 400 ps plus 30 ps for the top's port buffer
and the strip between the die edge and the partition. The kill and confirm
outputs are combinational from the partition's registers, because they
close the mispredict loop in one cycle. The partition keeps 40% for the
compare of the computed and predicted port, and the top 60% for the spine
wire and the kill at the allocator. The configuration registers change only
by a configuration write, but the partition uses a new value in the cycle
it arrives, so they are timed like the other registered inputs. The top meets that budget
with a copy of the registers beside each partition. The core reset comes
from one synchronizer for the whole die and gets 40%.

In the functional mode the scan ports carry no data. The top keeps 20% of
the cycle outside the die and the partition 60% outside its own pins, so
the wire of up to 440 um between an east partition and the scan pins on
the west edge falls to the top. In scan shift the top gives each port 40%
of the scan clock, and 5% more covers its own wiring.

The link resets (``rx_rst_n``, ``tx_rst_n``) are asynchronous and have no
input delay. Every crossing between the core clock and a link clock, and
every path from a raw reset, is bounded at 700 ps without hold checks. A
Gray pointer must settle within one cycle of the faster clock (888.9 ps) to
move one step at a time, and the bound leaves room for the far register's
setup.

Top
---

Outline
~~~~~~~

``flow/floorplan/top.py`` builds the die from the partition abstract and the
NIC memory's LEF.

=============================== ============== =====================================
Quantity                        Value          Derivation
=============================== ============== =====================================
Partition                       100.224 x      from the partition floorplan
                                88.560 um
West margin                     11.664 um      core clock trunk, 12 um rounded down
                                               to 0.432 um
Channels                        3 x 11.664 um  repeaters and power only, at most
                                               12 um
East strip                      4.320 um       NIC port buffers
North and south strips          4.320 um each  link port buffers, 4 um rounded up
                                               to 2.16 um
Spine                           51.840 um      33.6 um NIC memory and a 2.16 um
                                               halo each side, rounded up to
                                               38.88 um, then six 2.16 um row
                                               groups for the crossbar buses,
                                               split above and below the
                                               memories
Die width                       451.872 um     11.664 + 4 x 100.224 + 3 x 11.664
                                               + 4.32
Die height                      237.600 um     2 x 4.32 + 2 x 88.56 + 51.84
Core margin                     1.080 um       one row group inside the die, for
                                               the tracks of the pins
=============================== ============== =====================================

The spine offers 1,080 M4 and 810 M6 tracks across its height. The widest
cut, at the centre, crosses about 900 wires (the read data of four
partitions in each direction, the NIC's read data and the allocator's
requests). The NIC memories block M1 to M4 over 33.6 um of the spine, so
at their west end about 1,100 wires (the crossbar buses to the w slices and
the NIC's own) share M6 above them with the M2 and M4 tracks beside them.
With one row group for the buses, as first planned, global routing found
965 tracks for 1,120 wires there (run top-08), and the six row groups add
about 520.

Partitions and memories
~~~~~~~~~~~~~~~~~~~~~~~

The columns hold the x, y, z and w dimensions from west to east. The plus
port of each dimension sits north at R0 with its link edge up. The minus
port sits south, mirrored (MX), so both crossbar edges face the spine and
straight-through traffic crosses it within one column.

=========== ============ ============ =======================
Column      x (um)       North (R0)   South (MX)
=========== ============ ============ =======================
x           11.664       ``xp``       ``xn``
y           123.552      ``yp``       ``yn``
z           235.440      ``zp``       ``zn``
w           347.328      ``wp``       ``wn``
=========== ============ ============ =======================

The north row starts at y = 144.72 um and the south row at y = 4.32 um, so
the spine runs from 92.88 um to 144.72 um. The four NIC memories stand in
the east end of the spine, 8.64 um above its floor and 9.6 um below its
ceiling, with the same inward-facing arrangement as the VC buffers, in a
96 um stretch that ends 6.48 um short of the east edge. That lane carries
the NIC port nets past the last memory. The crossbar edges of ``wp`` and
``wn`` lie under the memories, so each gets a channel of M2, M4 and M6
along them. With the memories on the spine's floor, the pins of ``wn`` had
a 2.16 um strip to leave by, and the global router overflowed most of its
120 gcell edges there (run top-11). Each memory then moves by up to four sites so that the
nearest core M5 strap pair falls 1.08 um beyond its pin edge, inside the
power grid's halo, and so that its pin column lies halfway between two M5
tracks. A pin column a few nm off a track left hundreds of routing faults
at the pins (run top-08).

The allocator and the crossbar slices are left to the placer. Held in a
region at the centre of the spine, the allocator shared the most crowded
stretch with the crossbar buses and lost 100 ps (run top-02).

Pins
~~~~

Each link port is placed on the die edge straight out from the partition
pin that it feeds, on the same M5 track, so the wire crosses the strip
alone. The NIC ports lie on the east edge across the spine, ``core_clk``
and ``core_rst_n`` at the south-west corner, and the scan ports on the west
edge across the spine. The NIC and scan ports are on M4 tracks.

Power grid
----------

Both levels share one grid pattern, so that the top's straps continue the
partitions' straps across the channels.

====== ============ =========== ========== ===============================
Layer  Width (um)   Pitch (um)  Level      Use
====== ============ =========== ========== ===============================
M1     0.018        0.54        both       rails along the rows
M2     0.018        0.54        both       rails over the M1 rails
M5     0.120        5.40        both       straps
M5     0.120        2.70        both       over each memory, across its
                                           M4 supply rails
M6     0.288        5.40        both       straps, the partition's supply
                                           pins
M7     0.544        4.662       top        straps over the whole die, the
                                           top's supply pins
====== ============ =========== ========== ===============================

The M7 straps land on the partitions' M6 supply pins. The V6 cuts are drawn
0.34 um apart, because the cuts that the grid generator places by default
break the deck's spacing rule. Signals route on M2 to M6 in the partition
and on M2 to M7 at the top.

The M7 straps come in VSS and VDD pairs, 24 pairs to the partition step of
111.888 um, and ``flow/pornic_rtr/pdn.tcl`` derives the pitch and offset
from the placed partitions, so that a pair is centred on every partition
and all eight copies see the same grid. Static drop analysis takes a
hardened partition's current into the middle of each of its M6 supply
pins, so the straps next to that line carry nearly all of it. With the
first grid, 10.8 um straps that fell up to 5.9 um from that line, the top
read 2.70% of drop on VDD, 17 mV at the middle of ``u_port_wn`` (run top-09).
With the pairs centred, every partition reads 5.3 mV (0.84%). The worst
point of the top was 8.3 mV (1.32%) at a clock buffer beside the NIC
memories (run top-10), and with the memories centred in the spine it is
7.1 mV (1.12%) at a cell beside the second ejection memory (run
release-02). The partition's own drop, 0.89%, adds to the top's
share, and the two stay within 3%.

Scan
----

After the floorplan, ``flow/scan/swap.tcl`` replaces every plain flip-flop with
the scan flip-flop of the same edge, drive and threshold, and joins the
test enable of every clock gate to ``scan_en``. Synchronizer stages keep
their plain cells, so that no second input reaches a crossing, and reset
synchronizers have an asynchronous clear, which no scan flip-flop offers.
No chain can therefore end on a synchronizer's first stage.

After global placement, ``flow/scan/stitch.tcl`` traces each scan flip-flop's
clock back to its port and links the flip-flops of one clock into chains.
A chain runs north through the west half of its share in bands of eight
rows and comes back south through the east half, so both ends lie on the
crossbar edge beside the scan pins.

=========== ============================== ===========================
Level        Chains                        Clock
=========== ============================== ===========================
partition   0 and 1, split by x            ``core_clk``
partition   2                              ``rx_clk``
partition   3                              ``tx_clk``
top         32 and 33, split by x          ``core_clk`` (top registers)
=========== ============================== ===========================

The scan cells have only an inverted output, so every stage inverts. The
stitching writes the order of each chain to ``build/LEVEL/scan_chains.txt``.
The hand-off traces the chains again in the final netlists and compares
them with that record. The repair that follows placement buffers
``scan_en``.

Placement
---------

Global placement is timing driven. After detailed placement,
``flow/common/place_repair.tcl`` repairs setup on the placed netlist and
legalizes again. The flow's constraints leave ``scan_en`` free, so that the
scan inputs are timed and later repaired for hold as well. Sign-off holds
it by case analysis in each mode. At the top the flow gives ``scan_en``
four core cycles, because it changes only between shift and capture, and
the partitions' own budget leaves no time for the wire to the east column.

The top is placed against an early abstract of the placed partition: its
LEF and a timing view for each corner, written from the placed database
with estimated wires and ideal clocks. The view leaves the clock
multiplexers free and carries arcs from both the functional clock pins and
``scan_clk``, so one view serves both modes. The top's constraints hold the
clocks of the other mode low, because the view cannot see the partition's
multiplexers. The view carries the constraints' cell and net derates in
the setup and hold checks of its inputs and none in its delay arcs, which
the top derates as those of any cell. Figures that rest on the
abstract, or on the typical-only timing of the memories, are estimates.
