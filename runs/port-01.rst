port-01: first placement of the partition
=========================================

The first synthesis of the complete partition gave 15,677 cells (2,477 um2)
and five memories (1,287 um2), so the core came out at 95.904 x 73.440 um.
The pattern table did not fit above the first VC buffer on the west side of
that core, so it moved to the north-west corner, and the floorplan, scan
swap, placement and stitching then ran through. The flow repaired design
rules at placement but not timing.

Setup failed at 184 endpoints, 173 of which started at ``cfg_coord``:

.. code-block:: text

   wns max -113.07
   tns max -3965.32
   Startpoint: cfg_coord[1] (input port clocked by core_clk)
   Endpoint: u_input.g_vc[3].u_buffer.avail[0]
        355.56   input external delay
        955.51   data arrival time
       -113.07   slack (VIOLATED)

The configuration inputs carried a 40% budget outside the partition, and
the coordinate then passes route computation, the descriptor write and the
VC's readable count (about 25 gates) before its register. The 40% had
assumed one set of configuration registers for the whole die. Since a
configuration write takes effect in the next cycle, these are ordinary
registered inputs, and the top can hold a copy of the registers beside each
partition. They now share the 30% budget of the other registered inputs
from the spine. The remaining failures started at ``sa_gnt`` (7 endpoints,
-54.9 ps) and ``sa_rd_vc`` (3 endpoints, -35.4 ps), which timing repair
after placement is expected to close. The flow gained that repair in
``flow/common/place_repair.tcl``.

========================= ============ ============
Figure                    port-01      port-02
========================= ============ ============
Configuration budget      40%          30%
Repair after placement    no           setup
WNS                       -113.1 ps    -24.1 ps
TNS                       -3965.3 ps   -72.7 ps
Failing endpoints         184          4
========================= ============ ============

Hold, routing and the other modes were not checked in this run.
