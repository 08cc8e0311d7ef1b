port-03: scan ports with their own buffers
==========================================

The first top synthesis against the partition's early abstract reported a
clock-to-output time of about 4.6 ns at ``scan_out[1]`` of every partition,
and timed the top's scan outputs against it. Inside the partition the same
output meets the clock with 360 ps to spare:

.. code-block:: text

   Startpoint: u_output.xb_vc[0] (rising edge-triggered flip-flop clocked by core_clk)
        139.65   u_output.xb_vc[0]/QN (SDFHx2_ASAP7_75t_R)
        146.36   scan_out[1] (out)
        359.98   slack (MET)

The stitch had joined ``scan_out[1]`` straight to the last flip-flop's
output net, which also feeds functional logic, because the flow buffers the
ports before the chains exist. The other three scan outputs happened to get
a buffer from the later repair, and their arcs in the timing view were
right. The timing view writer mishandled a port on a shared net, and a port
without a buffer also fails the sign-off rule that every switching port has
one. The stitch now puts a buffer of its own beside each scan input and
output.

========================= ============= =============
Figure                    port-02       port-03
========================= ============= =============
Worst ``scan_out`` arc    4,622 ps      88 ps
WNS                       -24.1 ps      -18.5 ps
TNS                       -72.7 ps      -55.2 ps
Failing endpoints         4             4
Placed cells              17,960        17,886
Worst hold slack          21.3 ps       21.7 ps
========================= ============= =============

The same four mispredict outputs fail, as in port-02, and the difference in
slack is the placer's. The partition's RTL did not change between the two
runs.
