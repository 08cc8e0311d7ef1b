top-06: top on the final trial RTL
==================================

The top was synthesized and placed again on the RTL of commit ``e0a8699``,
with the shortened request-to-grant logic of the allocator and a registered
configuration copy beside every partition, against the abstract of port-07.

.. code-block:: text

   wns max 0.00
   tns max 0.00
   worst slack min 25.56
   u_alloc.credits[6][3][6]$_SDFF_PP0_/D    820.15  750.99   69.16 (MET)

========================== ============== ==============
Figure                     top-05         top-06
========================== ============== ==============
Synthesized cells          21,780         23,138
WNS                        0.0 ps         0.0 ps
Worst core-clock slack     n/a            69.2 ps
Worst hold slack (ideal)   28.7 ps        25.6 ps
Placed cells, no taps      32,063         32,449
SLVT share                 11.0%          10.0%
Placement overflow         0.100          0.149
========================== ============== ==============

The east partitions' requests, the worst paths of top-01 to top-04, now
have more than 35 ps of slack. The figures rest on the early abstract of
the partition, ideal clocks and typical-only memory timing, so they are
estimates. Routing, the clock tree and the fast corner were not run.
