top-05: scan enable bounded at one scan period
==============================================

In the flow's constraints of the top, scan enable now has a
``set_max_delay`` of four core cycles (3,555.6 ps) from its port, about one
scan clock period. Starting at a port, it takes precedence over the
crossing bounds between clocks, so it covers the registers of the link
clocks in the partitions as well as those of the core clock. Sign-off does
not see it, because sign-off holds ``scan_en`` constant in both modes.

Setup is met in the flow's constraints and in the sign-off constraints:

.. code-block:: text

   wns max 0.00
   tns max 0.00
   worst slack min 28.73

========================== ============== ==============
Figure                     top-04         top-05
========================== ============== ==============
WNS                        -226.9 ps      0.0 ps
TNS                        -1,240.3 ps    0.0 ps
WNS, sign-off constraints  -1.8 ps        0.0 ps
Worst hold slack           25.5 ps        28.7 ps
Top cells placed           n/a            32,063
Top cell area placed       n/a            4,886 um2 with 9,048 taps
SLVT share at the top      n/a            11.0%
Placement overflow         0.099          0.100
========================== ============== ==============

The allocator's paths from the east partitions, which failed in top-01 and
top-03, pass in this build. The RTL of the allocator had changed in the
meantime, so this run does not show which of the changes helped. All
figures rest on the early abstract and typical-only memory timing, so they
are estimates. Routing, the clock tree and the fast corner were not run.
