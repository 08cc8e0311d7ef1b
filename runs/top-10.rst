top-10: top signed off
======================

The top was rebuilt from its floorplan on the views of port-10 with three
changes to its layout scripts, routed with one fault at a spine net that
the repair stage cleared, and its whole sign-off passed (``signoff run
signoff/pornic_rtr.toml --record``):

.. code-block:: text

   SIGNOFF PASS pornic_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The changes answer the three misses of top-09.

Shift-mode hold. The tree builder had taken the scan input of the top's
clock multiplexer for a sink and balanced it against the partitions' pins
plus their views' insertion, so the top's own tree below the multiplexer
came on top, and the top's registers saw the scan clock about 75 ps after
the partitions' registers at the fast corner. The clock stage now measures
both (the partitions' pins plus the mean of the slow view's shortest and
longest clock tree path, and the top's multiplexer input plus the core
clock's depth below it) and moves the multiplexer's scan input up its
buffer chain:

.. code-block:: text

   clock: shift arrival 647.9 ps at the partitions' registers (view 355.9 ps below the pin), 745.9 ps at the top's (tree 278.1 ps below u_core_clk_mux.u_mux)
   clock: 5 scan buffers taken out and 0 added; shift arrival 642.2 ps at the top's registers against 647.9 ps

Static drop. The drop analysis takes a partition's current into the
middle of each of its M6 supply pins, and the M7 straps every 10.8 um lay
up to 5.9 um from that line, so about 4 mA of each pin ran that far along
a 0.288 um M6 strap.
The M7 pairs are now 24 to a partition step (4.662 um) and centred on each
partition, 0.336 um from that line. Every partition now reads 5.3 mV.

Hold buffers. Most of the top's hold buffers sit on the receive inputs,
whose PHY data has no hold margin at the port. The top's hold repair may
now use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the
platform keeps out of the layout and which give nearly twice a buffer's
delay for their area.

========================== ============== ==============
Figure                     top-09         top-10
========================== ============== ==============
Setup, slow, functional    +30.3 ps       +40.1 ps
Hold, fast, functional     +8.8 ps        +8.4 ps
Hold, fast, shift          -22.7 ps       +8.4 ps
Flat setup, slow           +2.4 ps        +17.3 ps
Flat hold, fast            +6.3 ps        +6.3 ps
core_clk insertion, skew   438.7, 61.5 ps 462.2, 58.7 ps
Hold buffers (top)         9.17%          5.93%
SLVT share (top)           8.22%          20.52%
IR drop                    2.70%          1.32%
Global route overflow      5              120
Detailed routing faults    2, then 0      1, then 0
DRC (stock rules aside)    0              0
========================== ============== ==============

The SLVT share rose. After the route stage's hold repair, seven endpoints
missed setup by up to 20 ps before the router's last sizing step, which
resized 5,952 cells, 2,988 of them to a faster threshold, for 2.75% of
area. The share stays within its 32% limit. The global router also ended
with 120 congested edges on M6 at the middle of the spine, against 5 in
top-09, and detailed routing still left a single fault.

The project's checks ran on the final databases of both levels (``make
scan-shift shift-paths four-state-netlist flat-timing clock-check
area-check`` with the final databases): all pass. The new ``shift-paths``
check proves the shift-mode hold exceptions of both levels on their
netlists, which sign-off leaves to the project. The NIC memories have no
layout and typical timing only, so their figures are estimates, and the
DRC deck ran on 221 of the die's 1,104 windows, as sign-off draws them.
