early-01: the top's shift mode in the early sign-off
====================================================

The early sign-off of the top failed ``constrained`` in shift mode,
because the partition's timing view had arcs for the functional clocks
only. Its ``core_clk``, ``rx_clk`` and ``tx_clk`` pins are clock pins of
the view, and in shift mode nothing clocks them.

The view of port-06 leaves the partition's clock multiplexers free and
adds ``scan_clk``. Run against it, the top then failed in both modes,
because the view cannot see the multiplexers that choose between the two
clocks:

.. code-block:: text

   fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
   fail clock/func: 8 register clock pins have no clock: u_port_wn/scan_clk ...
   fail input_delay/shift: 17 inputs have no set_input_delay: core_clk, wn_rx_clk ...
   fail clock/shift: 24 register clock pins have no clock: u_port_wn/core_clk ...

The top's constraints now hold the clocks of the other mode low, which the
multiplexers inside each partition do in the silicon. The functional mode
holds ``scan_clk`` at 0, and the shift mode holds ``core_clk`` and every
link clock at 0. Both lines carry the reason as a comment.

=============================== ================ ================
Check                           Before           After
=============================== ================ ================
lock                            pass             pass
sdc                             pass             pass (37 items)
constrained                     fail (4 items)   pass (19 items)
exceptions                      pass             pass (10, each
                                                 matching a path)
Verdict                         FAIL             PARTIAL
=============================== ================ ================

The run after the fix read the top's netlist of top-05 and the views of
port-06, through a copy of the top's configuration whose partition entry
names the abstract's LEF and its three views. The partition's own early
run on the placed DEF of port-06 also gave SIGNOFF PARTIAL with every check
passed. Slack, parasitics and the clock tree are outside the early run,
and were not judged.
