top-02: allocator held at the centre of the spine
=================================================

In top-01 the placer put the allocator about 83 um from the west die edge
instead of at the centre of the spine (226 um), and the worst paths came
from the east partitions. This run held the allocator's 1,658 cells in a
region of the spine, first 60 um and then 120 um wide around the centre,
with the same netlists and settings otherwise.

======================== ============= ============== ===============
Figure                   top-01 (free) top-02 (60 um) top-02 (120 um)
======================== ============= ============== ===============
Allocator centre, x      83 um         225 um         not measured
WNS                      -38.1 ps      -139.6 ps      -170.3 ps
TNS                      -4,253.8 ps   -29,671.9 ps   -57,778.1 ps
Failing endpoints        293           577            not measured
======================== ============= ============== ===============

The requests of the east partitions took about as long to reach the
allocator as before (226 ps against 211 ps), and the allocator's own logic
grew from about 525 ps to 616 ps, with three more buffers on the nets that
spread a grant decision to every input's state:

.. code-block:: text

   137.17   u_port_wp/sa_req_vc[1] (rtr_port)
   325.00   rebuffer26545/Y (BUFx6f_ASAP7_75t_SL)
   768.07   _28012_/Y (OR2x6_ASAP7_75t_SL)
   874.72   rebuffer10089/Y (BUFx6f_ASAP7_75t_SL)
   979.24   u_alloc.current[4][3]/D (SDFHx1_ASAP7_75t_SL)
  -139.60   slack (VIOLATED)

The placer's routing estimate shows why. The worst 5% of the horizontal
routing rose from 1.2 to 2.8 times its target, and the wire from 0.83 m to
1.28 m of total length. Packed into the spine's centre, the allocator shares
the most crowded stretch with the crossbar buses, and its wide fan-outs pay
for that. The region was removed, and the flow is back at top-01, which a
rerun reproduced exactly. The loop from the partitions'
requests to the allocator's state needs fewer gates in the RTL, or the
clock offsets of the plan, rather than a tighter placement.
