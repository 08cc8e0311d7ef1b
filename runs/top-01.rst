top-01: first placement of the top
==================================

The top was synthesized with the partitions as black boxes timed by the
early abstract of port-03, and placed against that abstract. Synthesis gave
21,745 cells (3,199 um2) with 4,484 flip-flops and 318 clock gates, against
17,000 planned. The die came out at 451.872 x 209.520 um from a partition of
100.224 x 79.920 um. The scan swap took all 4,482 top flip-flops, and the
stitch built chains 32 and 33 of 2,241 each.

Setup fails at 293 endpoints, 284 of them in the allocator, and the worst
path runs from the far east partitions to the allocator:

.. code-block:: text

   wns max -38.08
   tns max -4253.75
   Startpoint: u_port_wn (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_alloc.owner_remaining[7][3]
        141.62   u_port_wn/sa_req_vc[1] (rtr_port)
        352.64   _23913_/Y (OR2x6_ASAP7_75t_SL)
        876.11   u_alloc.owner_remaining[7][3]/D (SDFHx1_ASAP7_75t_L)
        838.03   data required time
        -38.08   slack (VIOLATED)

======================== ========== =============
Startpoint               Endpoints  Worst slack
======================== ========== =============
``u_port_wp``            198        -33.1 ps
``u_port_wn``            85         -38.1 ps
``u_cfg.cfg_coord``      4          -13.8 ps
``u_port_zp``            3          -2.7 ps
``scan_in``              2          -3.6 ps
``u_alloc.sa_gnt``       1          -4.1 ps
======================== ========== =============

The request leaves the partition in 142 ps, well inside its 30%. Five
repeaters then carry it about 150 um along the spine to the allocator, which
takes 210 ps, and the allocator's own logic adds about 17 gates (525 ps).
The east column is the farthest from where the placer put the allocator,
which is also drawn east by the NIC. The partition meets its side of the
budget, so the fix lies at the top: a region that holds the allocator at the
centre of the spine, the clock offsets for the eastern partitions that the
plan foresees, or fewer gates in the allocator's update. None of these was
tried here. The configuration decoder also fails at four endpoints, which
supports keeping a copy of its registers beside each partition.

========================== =================================
Figure                     Value
========================== =================================
Placed cells               32,329 (4,459 um2), without taps
SLVT share                 15.3% of cells
Worst hold slack           21.2 ps, ideal clocks
Placement overflow         0.0999
========================== =================================

The early sign-off check passed the exceptions and the taps, and the
functional mode's constraints but for the scan ports, for which the
configuration has no budget yet. The shift mode failed, because the
partition's timing view has no scan clock: its functional clock pins have
no clock in that mode. Both are open. All figures rest on the early abstract
and on typical-only memory timing, so they are estimates. Routing, the
clock tree and the fast corner were not run.
