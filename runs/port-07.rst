port-07: partition on the final trial RTL
=========================================

The partition was synthesized and placed again on the RTL of commit
``e0a8699``, which adds the registered grant before the mispredict loop, the
tagged credit exchange and the crossbar drop during a hold. Nothing in the
flow changed since port-06. The core is sized with the growth factor of
1.20 measured there.

.. code-block:: text

   wns max 0.00
   tns max 0.00
   worst slack min 20.92
   u_input.read_tail_q$_SDFF_PP0_/D    823.77  771.41   52.36 (MET)

========================== ============== ==============
Figure                     port-06        port-07
========================== ============== ==============
Synthesized cells          15,994         16,224
WNS                        0.0 ps         0.0 ps
Worst hold slack (ideal)   22.1 ps        20.9 ps
Placed cells, no taps      n/a            17,733
Utilization                53.5%          53.5%
SLVT share                 7.1%           9.0%
Scan chains                4              4 (1,868, 1,868, 859, 189)
========================== ============== ==============

The floorplan check passes with its five bad inputs caught. The worst core
path has 52 ps of slack. All figures are before the clock tree, with ideal
clocks and typical-only memory timing, so they are estimates.
