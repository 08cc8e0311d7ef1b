top-03: top with the complete RTL
=================================

This run places the allocator, the crossbar slices and the top as they now
stand, against the abstract of port-04. Synthesis gave 21,875 cells
(3,202 um2), and the die came out at 451.872 x 205.200 um. Setup failed at
four endpoints only, one of them a scan output:

.. code-block:: text

   wns max -4.05
   tns max -8.16
   scan_out[30] (output)   569.88  573.93  -4.05 (VIOLATED)
   u_alloc.owner_vc[4][0]/D  833.57  835.70  -2.14 (VIOLATED)

``scan_out[30]`` is the receive chain of the far east partition (wn). Its
path runs through ten repeaters along the spine to the scan pins on the west
edge, about 440 um, and the 40% budget outside the die left it short. In
the functional mode the scan ports carry no data, so the top's budget
became 20% of the cycle and the partition's 60%, which keeps the sum of the
two levels and moves the wire to the top's side. With these budgets both
levels were built again.

========================== ============== ==============
Figure                     40% at the top 20% at the top
========================== ============== ==============
WNS                        -4.1 ps        -32.8 ps
TNS                        -8.2 ps        -1,116.7 ps
Failing endpoints          4              121
Failing scan ports         1              0
Top cells placed           33,072         33,001
Top cell area placed       4,527 um2      4,510 um2
SLVT share at the top      14.8%          12.2%
Worst hold slack           25.1 ps        27.7 ps
Partition WNS              0.0 ps         0.0 ps
========================== ============== ==============

The scan output now passes, but the allocator's paths from the east
partitions came back as in top-01 (107 endpoints from ``u_port_wn`` and
``u_port_wp``, the worst at -32.8 ps). The placer again put the allocator
81 um from the west die edge. The two builds differ by about 100 cells in
synthesis, and the placement of the allocator moves these paths by about
30 ps from one build to the next. Both builds stay within -44 ps. The
allocator's request paths from the east remain the top's limit until the
clock offsets of the plan, or a shorter update logic in the allocator, give
them margin.

The early sign-off check of top-01 applies here too: the scan ports in the
functional mode have no budget in the configuration, and the shift mode
needs a partition view with the scan clock. All figures rest on the early
abstract and typical-only memory timing, so they are estimates.
