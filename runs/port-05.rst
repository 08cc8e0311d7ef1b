port-05: partition sized for its placed area
============================================

Up to port-04 the partition's core was sized for 54% of the synthesized
area, and the placed partition came out at 60.2%. The scan swap, the taps
and the repair grow the cells after synthesis, and none of that was
counted. The outline script now multiplies the synthesized cell area by a
growth factor before it divides by the target. This run took 1.19 from the
last build of port-04 (2,995 um2 placed against 2,512 um2 synthesized).

The RTL had changed since port-04 and synthesized to 16,102 cells
(2,526.5 um2). The core grew from 73.44 um to 82.08 um, and the floorplan
check read 55.0%, inside the 52% to 56% band but above the target. The DEF
of each stage gave the growth step by step:

.. code-block:: text

   2_floorplan         17,480 cells  2,919.0 um2  growth 1.155
   3_3_place_gp        18,713 cells  3,026.0 um2  growth 1.198
   3_4_place_resized   19,007 cells  3,039.3 um2  growth 1.203
   3_place             19,139 cells  3,041.5 um2  growth 1.204

The port buffers and the timing-driven repair of global placement add 4%
on top of the 14% of the scan swap, so the factor was raised to 1.20 for
port-06. The floorplan document derives it.

========================== ============= =============
Figure                     port-04       port-05
========================== ============= =============
Synthesized cells          15,994        16,102
Growth factor              none          1.19
Die                        100.224 x     100.224 x
                           77.760 um     86.400 um
WNS                        0.0 ps        0.0 ps
TNS                        0.0 ps        0.0 ps
Placed cell area           2,954 um2     3,041.5 um2
Utilization                60.2%         55.0%
Placement overflow         0.099         0.099
========================== ============= =============

Hold was not measured on this build, and routing, the clock tree and the
fast corner were not run.
