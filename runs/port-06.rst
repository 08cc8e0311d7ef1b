port-06: partition at 53.5%, with a view for both modes
=======================================================

This run takes the growth factor of 1.20 from port-05. The nearest row
group then gives a core of 95.904 x 84.240 um in a die of 100.224 x
88.560 um. The floorplan check passes at 53.5%:

.. code-block:: text

   check: utilization 53.5% of a 8079 um2 core
   check: chain 0 has 1864 flip-flops on ['core_clk']
   check: chain 2 has 859 flip-flops on ['rx_clk']
   check: floorplan PASS

Only the floorplan and the later stages ran again, because the growth
factor is a setting of the floorplan stage and the synthesis stamp was
unchanged.

The abstract for the top now has a timing view for each corner, each
written in a session of its own. The view leaves the clock multiplexers
free and adds the scan clock, so every register has arcs from its
functional clock pin and from ``scan_clk``. The cell and net derates are
left out of the view, because the top applies its own 5% to the partition
as to any cell. Before, the view held them as well, so the partition's
arcs were derated twice at the top. The memories keep their extra 10% in
the view.

========================== ============= =============
Figure                     port-05       port-06
========================== ============= =============
Growth factor              1.19          1.20
Die                        100.224 x     100.224 x
                           86.400 um     88.560 um
WNS                        0.0 ps        0.0 ps
TNS                        0.0 ps        0.0 ps
Placed cells               17,790        17,694
Placed cell area           3,041.5 um2   3,034.4 um2
Utilization                55.0%         53.5%
SLVT share                 n/a           9.1%
Worst hold slack           n/a           22.1 ps
Placement overflow         0.099         0.100
========================== ============= =============

Cell counts are without the taps, and the cell area is with them, as the
floorplan check counts it. Routing, the clock tree and the fast corner were
not run.
