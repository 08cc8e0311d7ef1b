port-02: partition placement with timing repair
===============================================

This run takes the configuration budget of 30% and repairs setup after
detailed placement. The RTL had grown to 16,414 cells (2,529 um2), which
made the core 95.904 x 75.600 um. The scan swap took 4,735 flip-flops and
left 54 synchronizer stages plain, and the stitch built four chains.

========= ============ ===========
Chain     Clock        Flip-flops
========= ============ ===========
0         core_clk     1,844
1         core_clk     1,843
2         rx_clk       859
3         tx_clk       189
========= ============ ===========

Only the mispredict outputs still fail, all from the grant input:

.. code-block:: text

   wns max -24.09
   tns max -72.68
   sa_kill_vc[0] (output)   328.56  352.65  -24.09 (VIOLATED)
   sa_kill_vc[1] (output)   328.56  351.56  -23.00 (VIOLATED)
   sa_confirm (output)      328.56  343.62  -15.06 (VIOLATED)
   sa_kill (output)         328.56  339.09  -10.53 (VIOLATED)

A grant for a request that the partition has withdrawn is answered by a
kill in the cycle in which the grant arrives, so ``sa_gnt`` reaches
``sa_kill``, ``sa_kill_vc`` and ``sa_confirm`` through four gates (about
85 ps with the port buffers). With 30% outside at the input and 60% at the
output, a path through the partition has 10% of the cycle less the
uncertainty, 62 ps. The loop through the top is just as short of time,
because it runs from the top's grant register to the allocator's kill in
one cycle. The fix belongs to the RTL and is reported, not made here:
answer such a grant one cycle later, or never withdraw a request that the
top may already have granted. The worst register path meets the clock.

========================== ==================================
Figure                     Value
========================== ==================================
Placed cells               17,960 (2,988 um2), without taps
Utilization                59.0% of the core (54% at synthesis)
SLVT share                 8.7% of cells
Worst hold slack           21.3 ps, ideal clocks
Placement overflow         0.099
========================== ==================================

The scan swap adds 14% to the cell area and repair another 4%, which is why
the placed utilization is above the 54% of the synthesized netlist. Routing,
clock tree, hold at the fast corner and the shift mode were not run.
