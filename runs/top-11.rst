top-11: spine congestion and threshold voltage at the top
=========================================================

Run top-10 passed sign-off, but its global route ended with 120 congested
gcell edges, detailed routing left one fault for the repair stage, and the
top's SLVT share rose from 10.8% after the clock tree to 20.5%. This run
traces all three to one cause, the NIC memories standing on the crossbar
pins of ``wn``, and moves the memories.

Congestion
----------

``flow/checks/congestion_picture.py`` draws the global router's congestion
report over the spine (``make congestion-pictures``). In top-10, 99 of the
115 entries of the report sat at the NIC memories, most of them around the
two ejection memories, in the 2.16 um strip between the memories and the
spine's floor and at the memories' corners:

.. image:: images/top-10-congestion.png
   :width: 700
   :alt: Congested edges of top-10 around the NIC memories

The crossbar edge of ``wn`` faces that strip. Its 300 spine pins run from
x = 349.6 to 445.4 um, directly under the four memories, which block M1 to
M4. The nets through the congested edges were mostly ``wn``'s crossbar
outputs (``xb_out_phit``) and the ejection buffers' read data, which had
to leave westward on M2 and M4 in the strip or climb to M6 over the
memories. The memories now stand in the middle of the spine on a row
group, 8.64 um above its floor and 9.6 um below its ceiling, so the pins
of ``wp`` and ``wn`` each get a full channel (``flow/pornic_rtr/macros.tcl``):

.. image:: images/top-11-congestion.png
   :width: 700
   :alt: Congested edges of top-11, in the allocator only

.. code-block:: text

   top-10  [INFO GRT-9010] 120 gcell edges exceed the adjusted capacity by 120 tracks; all have free tracks.
   top-11  [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 33 tracks; all have free tracks.
   top-11  [INFO DRT-0199]   Number of violations = 0.

The edges that remain lie in the allocator at the centre of the spine, each
one track over the router's adjusted capacity (75% of the tracks), with
free tracks left. Nearly all of them hold a pair of M5 power straps, whose
M2-to-M5 via stacks take M4 tracks at every rail, and most are those whose
strap pair straddles a gcell boundary, so both neighbouring gcells lose
tracks. Detailed routing finishes them with no fault. Six further
attempts at the allocator moved these edges but did not remove them, and
each was dropped:

======================================== ========== ============= ===============
Trial, from the centred memories          First     After repair  Why dropped
                                          route
======================================== ========== ============= ===============
Memories centred (kept)                   24        42            kept
Placement density 0.50                    62        31            no gain
Placement density 0.45                    24        22            no gain
M5 straps every 10.8 um in the top        71        22            no gain, drop
Placer's routability target 0.9           18        15            3 routing faults
Placer's routability target 0.8           20        11            SLVT 11.5%
M5 straps every 5.7 um inside gcells,     12        10            grid tied to
routability target 0.8                                            the router's
                                                                  gcell size
======================================== ========== ============= ===============

With the scan constraint below, the final top-11 layout ends at 33 edges
after the first global route and 35 after repair, all in the allocator.

Threshold voltage
-----------------

Rerun on top-10's floorplan with the route stage's last sizing step left
out, the route stage ends with these setup misses:

.. code-block:: text

   u_alloc.credits[7][2][6]$_SDFF_PP0_/D  -23.22   from u_port_wn/sa_credit_vc[1]
   nic_ej_data[29] (output)               -23.00
   u_alloc.credits[7][3][6]$_SDFF_PP0_/D  -21.52
   u_port_xp/sa_rd_vc[1] (rtr_port)       -19.22
   nic_ej_data[53] (output)               -16.81
   u_port_wn/xb_in_phit[48] (rtr_port)    -11.35

None of these paths holds a hold buffer. In top-10 the worst,
``nic_ej_data[16]``, was already 15.2 ps short after the setup repair and
before the hold repair ran, and the hold repair added five endpoints of a
few ps. The misses are the nets that the congestion at the memories sent
round: ``wn``'s credit pins lie under the fourth memory, 240 um from the
allocator's credit counters, and took ten buffers. The router's last
sizing step then resized 5,952 cells, 2,988 of them to SLVT, for seven
endpoints. With the memories centred, the setup repair of the route stage
meets every endpoint, the last step changes nothing, and the hold repair
costs no setup.

Scan inputs in the flat timing
------------------------------

The first top-11 layout left the flat timing 18.3 ps short at the slow
corner, from ``scan_in[18]`` to the receive FIFO of ``u_port_zp``. The top
counts the input delay of a link-clock scan chain from the clock port,
because the partition's view hides the registers, while the flat timing
counts it from the registers, about 170 ps later. The top saw 183.6 ps of
slack and left 250 um of wire on small RVT buffers. The layout flow now
adds that lag to the scan inputs of link-clock chains (170 ps receive,
125 ps transmit, in ``constraints/pornic_rtr/func.sdc``), and sign-off's
constraints are unchanged. The flat timing then reads +8.3 ps, at
``nic_ej_data[60]``.

Results
-------

Figures from the final databases of top-11 (``make flat-timing clock-check
area-check power-report``) and the partition of port-10, rebuilt unchanged.
Power is at one toggle rate of 0.1 per clock cycle on every net, so that
two layouts compare alike; sign-off's power check gives the workload's
figure. Leakage of the cells leaves out the memories, whose leakage is the
same in both.

=============================== ================ ================
Figure                          top-10           top-11
=============================== ================ ================
Global route, first             120              33
Global route, after repair      103              35
Detailed routing faults         1, then 0        0
SLVT share of cells (top)       20.52%           9.76%
SLVT after the clock tree       10.81%           10.36%
Hold buffers (top)              5.93%            5.74%
Flat setup, slow                +17.3 ps         +8.3 ps
Flat hold, fast                 +6.3 ps          +6.3 ps
core_clk insertion, skew        462.2, 58.7 ps   401.3, 44.2 ps
Top, slow: total, leakage       43.13, 1.2712 mW 40.36, 0.8717 mW
Top, slow: cell leakage         0.7556 mW        0.3561 mW
Top, typical: total, leakage    45.98, 0.6336 mW 43.56, 0.5674 mW
Top, typical: cell leakage      0.1180 mW        0.0518 mW
Partition, slow                 38.96, 0.7845 mW unchanged
Partition, typical              41.35, 0.6644 mW unchanged
=============================== ================ ================

The partition's own cell leakage is 0.1400 mW at the slow corner and
0.0199 mW at the typical one.

The whole sign-off ran on this build with the testbench's twelve runs. The
partition gave SIGNOFF PASS (29 passed): mutants 29 of 30 and 20 of 20,
lines and branches all covered, drop 0.89%. The top passed every check but
``record``, whose figures moved with the layout and were renewed with
``--record --only placement,routing,slack``:

.. code-block:: text

   setup/func/SS  0.022551 ns (at least 0), u_port_yp/sa_hold to u_alloc.owner_onehot[2][0]$_SDFFE_PP0P_/D
   hold/func/FF   0.008891 ns (at least 0), u_alloc.stage3_valid[4]$_SDFF_PP0_/QN to u_alloc.held[4]$_SDFF_PP1_/SI
   drop/VDD       1.1237 % (at most 1.5), 7.08 mV at _40600_ (386.451, 133.65)
   mutants all    96.667 % (at least 85), 29 of 30 caught
   mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   lines          100 % (at least 90), 1574 of 1574 covered
   fail cell_area_um2: 5467.8, recorded as 5874.2 (within 117)
   fail wire_length_um: 4.2222e+05, recorded as 4.4758e+05 (within 8.95e+03)

Setup at the top fell from +40.1 to +22.6 ps, on the allocator's path from
``yp``'s hold pin, because the route stage no longer speeds up cells with
SLVT. A clean-checkout run of the whole project follows as release-02.

Not done: the allocator's remaining congested edges (see above). The
memories have typical timing only, so the NIC's figures are estimates.
