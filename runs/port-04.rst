port-04: partition with the grant registered
============================================

This run takes the revised input side, which settles a grant in the cycle
after it arrives, so that ``sa_kill`` and ``sa_confirm`` come from
registers and no path runs from ``sa_gnt`` to them. The partition came
out at 15,994 cells (2,512 um2), so its die shrank to 100.224 x 77.760 um.
The RTL now gates more registers, and the scan swap joined the test enable
of 139 clock gates (11 before). It swapped 4,743 flip-flops and left 54
synchronizer stages plain.

Setup is met everywhere, and the mispredict outputs keep 80 ps:

.. code-block:: text

   wns max 0.00
   tns max 0.00
   sa_kill_vc[0] (output)   328.56  248.61  79.95 (MET)
   sa_kill (output)         328.56  247.63  80.93 (MET)
   sa_confirm (output)      328.56  206.33  122.23 (MET)

========================== ============= =============
Figure                     port-03       port-04
========================== ============= =============
Synthesized cells          16,414        15,994
Die                        100.224 x     100.224 x
                           79.920 um     77.760 um
WNS                        -18.5 ps      0.0 ps
TNS                        -55.2 ps      0.0 ps
Placed cells               17,886        17,464
Placed cell area           2,967 um2     2,954 um2
Utilization                58.7%         60.2%
SLVT share                 9.4%          8.3%
Worst hold slack           21.7 ps       22.1 ps
Placement overflow         0.099         0.099
========================== ============= =============

The scan swap and repair again take the utilization from 54% at synthesis
to 60% after placement. Routing, the clock tree, hold at the fast corner
and the shift mode at the slow corner after the tree were not run.
