top-04: scan enable into the partitions
=======================================

The top was synthesized again (22,878 cells, 3,364.7 um2) and placed
against the abstract of port-06. The die grew to 451.872 x 226.800 um with
the taller partition. Setup failed by 227 ps, on paths that no earlier view
had shown:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_port_wp (rising edge-triggered flip-flop clocked by wp_rx_clk)
    355.56  358.77 v input external delay
     11.79  687.72 v u_port_wp/scan_en (rtr_port)
    700.00  700.00   max_delay
   -236.33  463.67   library setup time
   -224.06   slack (VIOLATED)

The old view was written with ``scan_en`` held low, so its pin had no
arcs. The new view leaves it free, and the top now times scan enable from
its pin on the west edge into every partition. Inside the partition the
enable reaches the flip-flops of the link clocks under the 700 ps bound of
the core-to-link crossing. The partition's budget for ``scan_en`` is 40% of
the core cycle outside its pin, which the top's own input delay already
takes whole, so nothing is left for the nine repeaters to the east column.

Scan enable changes only between shift and capture, while the clocks are
stopped, and sign-off holds it constant in both modes. The first fix gave
it four core cycles with a multicycle path from the port. That changed
nothing on these paths, because the crossing's ``set_max_delay`` takes
precedence over a multicycle path. The second build of the table shows it.
The fix that held is in top-05.

========================== ============== ==============
Figure                     First build    Multicycle
========================== ============== ==============
WNS                        -226.9 ps      -224.1 ps
TNS                        -1,240.3 ps    -1,358.2 ps
Worst path                 scan_en to     scan_en to
                           ``u_port_wn``  ``u_port_wp``
Placement overflow         0.099          0.099
========================== ============== ==============

With the sign-off constraints, in which ``scan_en`` is held low, the first
build failed at one endpoint only (``u_alloc.current_pending[5]``,
-1.8 ps), and its worst hold slack was 25.5 ps. All figures rest on the
early abstract and typical-only memory timing, so they are estimates.
