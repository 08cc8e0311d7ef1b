top-12: the top on derated partition views, and the NIC outputs
=================================================================

Release 1.0 left three faults at the top's boundary with the partitions
and the NIC. The partition's views carried no derate in their checks, so
the top's own sign-off read paths into the partitions more optimistically
than the flat timing. The flat timing's worst path, +8.3 ps, ended on a NIC
output that the top's own timing showed 27 ps better. And the router warned
at the clock-tree stage of both levels that the minimum output delay of
every output group lay over the maximum. This run lays the partition's
views and the top out again with all three mended. The partition's layout
is unchanged, byte for byte.

Partition views
---------------

``flow/rtr_port/abstract.tcl`` set every derate to 1.0 before it wrote the
views. The model writer applies the constraints' derates to the setup and
hold checks of the inputs and leaves them out of the delay arcs, which the
top derates as any cell, so the derate lines are gone and the views carry
the 5% (10% on the memories) of the inside paths in their checks. At the
slow corner the views now read:

=============================== ======================== =========== ===========
Pin, arc against ``core_clk``   Table                    release-03  top-12
=============================== ======================== =========== ===========
``xb_in_phit[0]`` (input)       setup constraint         -5.99 ps    8.63 ps
``xb_in_phit[0]`` (input)       hold constraint          43.21 ps    58.22 ps
``xb_out_phit[0]`` (output)     clock to output, rise    273.17 ps   273.17 ps
=============================== ======================== =========== ===========

``flow/handoff/partition_gap.py`` times the top on the views and the whole
router flat, and compares the top's own slack at every partition pin (401
a copy) with the flat slack through that pin. On the release-03 databases
and views the top was up to 32.4 ps optimistic in functional setup
(``cfg_coord``, ``sa_gnt``, ``sa_rd``), 43.8 ps in shift setup and 13.3 ps
in shift hold. On the new views and layout, with the layout flow's
extraction of both levels:

================= ======= ==================== ==================== ==================
Mode, check       Pins    Inputs (top - flat)  Outputs (top - flat) Largest
================= ======= ==================== ==================== ==================
func, slow setup  3,088   -1.2 to -0.2 ps      -4.2 to -3.2 ps      -0.2 ps
func, fast hold   3,088   -2.4 to -0.9 ps      -0.8 to -0.0 ps      -0.0 ps
shift, slow setup 3,120   -2.8 to +0.1 ps      -5.1 to -1.5 ps      +0.1 ps
shift, fast hold  2,360   -2.9 to -1.1 ps      -1.1 to +0.2 ps      +0.2 ps
================= ======= ==================== ==================== ==================

At ``u_port_xp``, for example, the inputs ``xb_in_phit`` read 142.25 ps at
the top and 142.52 ps flat, and the outputs ``xb_out_phit`` 89.78 ps and
93.32 ps. The outputs stay a few ps pessimistic at the top, which derates
the whole clock-to-output arc without the credit for the clock path that
both levels share. The read-back of the hand-off makes the same
comparison on sign-off's extraction, which the hand-off carries, while the
views are written on the layout flow's. There the top's own timing is at
most +3.9 ps optimistic in functional setup, +2.2 ps in functional hold,
+7.7 ps in shift setup (on a path with 2.5 ns of slack) and +5.1 ps in
shift hold. The read-back bounds the optimistic gap at 10 ps and fails on
damaged copies of the views (a setup or hold table 55 ps low, a pin's arcs
dropped). The 16 raw reset pins of each mode are listed apart, because
their 700 ps path bound cannot be carried by a view, as before.

NIC outputs
-----------

The flat timing's worst path ran from the ejection stage register
``u_nic.u_eject.g_class[1].stage_nic[0]`` through the class selection and
the output multiplexer to ``nic_ej_data[60]``. The register's clock arrived
at 380.7 ps, midway between early and late, against 369.2 ps for the mean
of all registers, so the clock cost only 11 ps. The path lost its time
after the multiplexer: the cell stands at x = 372 um, 80 um west of the
pin, beyond the two injection memories, and the router drove that wire
with a ``BUFx2`` and two load buffers, 167 ps in all. Repair left it so
because the top's own timing read the path at +35.4 ps, 27 ps better than
flat. The top counts the port budget from its own registers' mean arrival,
385.7 ps, which lies 16.5 ps after the mean over the whole die, and it
gives more reconvergence credit on its own clock path.

The layout flow and synthesis now time the NIC outputs against 500 ps
instead of the specification's 450 ps (``constraints/pornic_rtr/func.sdc``,
with its reason). Sign-off and the timing views keep 450 ps.

====================== =============== ===============
Flat, slow, flow SPEF  release-03      top-12
====================== =============== ===============
``nic_ej_data``        +8.3 ps         +73.5 ps
``nic_ej_tail``        +25.6 ps        +85.2 ps
``nic_ej_error``       +25.0 ps        +93.4 ps
``nic_inj_ready``      +48.2 ps        +100.1 ps
``nic_inj_data``       +60.3 ps        +78.9 ps
Worst path of the die  +8.3 ps         +23.3 ps
====================== =============== ===============

The die's worst path now runs from a partition's request register
(``u_port_zn/u_input.u_request.request[13]``) to the allocator's
``owner_onehot`` registers, the path that the top's own sign-off also
names. A first attempt, a skew schedule row of -40 ps for the ejection
registers, stopped the clock-tree stage, because most of them sit behind
clock gates, which the schedule's buffer taps cannot copy. Tried on the
release-03 tree with the taps moved above each gate, it made the group
67 ps later, because the upper levels of the tree lie far west of the NIC
and the taps drew long wires from them. The row was dropped.

Output delay warning
--------------------

The router warned at the clock-tree stage of both levels (7 groups at the
partition, 20 at the top, ``tools/logs/sta-3438-clock-tree.log``) that the
minimum output delay lay over the maximum. The flow reads the functional
constraints before the tree and again once it is built. In the second
read the ``-max`` line of each port took its reference register while the
plain ``-min`` of the first read was still in place, and the clock
measurement of the ``-min`` line updated the timing in between. The
warning named that passing state, in which nothing was timed or repaired.
The constraints now measure each clock's reference register once, ahead of
the port delays. The warning is gone, ``write_sdc`` and every port slack
are unchanged, and both levels' routed DEFs came out byte-identical.
Sign-off's figures for ``tx_crc[0]`` of the partition stayed setup
339.3 ps and hold 158.4 ps.

Figures
-------

The whole sign-off of both levels ran on the new layouts with
``--record`` (``signoff run signoff/LEVEL.toml --record``), and the
project's checks and ``make handoff`` on the final databases:

.. code-block:: text

   SIGNOFF PASS rtr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pornic_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat: slow setup WNS 23.3 TNS 0.0, hold WNS 21.4 TNS 0.0, 0 unannotated drivers
   flat: fast setup WNS 217.8 TNS 0.0, hold WNS 6.3 TNS 0.0, 0 unannotated drivers
   gap: SUMMARY func slow setup: 3088 pins compared, inputs -6.5 to +3.9 ps, outputs -11.1 to -3.4 ps, largest +3.9 ps at u_port_zp/rx_phit[2], 0 beyond the bound of 10 ps, 16 under a path bound, 0 unmeasured: PASS
   gap: SUMMARY shift slow setup: 3120 pins compared, inputs -4.9 to +7.7 ps, outputs -18.0 to -4.7 ps, largest +7.7 ps at u_port_yp/rx_phit[2], 0 beyond the bound of 10 ps, 16 under a path bound, 0 unmeasured: PASS

================================= ============ ============
Figure (top, sign-off)            release-03   top-12
================================= ============ ============
Setup, slow corner, func          +22.6 ps     +38.3 ps
Setup, slow corner, shift         +124.2 ps    +503.1 ps
Hold, fast corner                 +8.9 ps      +9.1 ps
Synthesized cells                 23,081       23,227
Placed cells                      43,295       44,086
Cell area                         5,467.8 um2  5,514.5 um2
Hold buffers (area check)         5.74%        6.27%
SLVT share (area check)           9.8%         9.74%
Static IR drop                    1.12%        1.10%
Power, workload, slow corner      376.4 mW     378.8 mW
core_clk insertion, skew (flat)   401.3, 44.2  399.2, 44.4
================================= ============ ============

The top's worst functional path is again a partition output into the
allocator (``u_port_zn/sa_req_len[3]`` to ``owner_onehot``, was
``u_port_yp/sa_hold``), so the 15.7 ps it gained come from the new
synthesis and placement of the top, not from the views, which leave the
outputs' arcs as they were. The shift figure was the raw core reset's
recovery path, which the new placement shortened. The partition's figures
are those of port-10, except its power on the mended testbench's workload
(41.4 mW, was 41.2 mW). Both levels' ``runs/signoff.csv`` rows are renewed
from these runs: the workload figures changed with the testbench (99.8%
throughput over 3,287 cycles, was 100% over 3,746), and the top's slack,
cells, area, wire length and power with its new layout.

Hand-off timing of the levels now agrees with sign-off (section Hand-off
in ``flow/README.rst``): 0.0 ps on every clock in the functional mode, and
0 to -8.0 ps in the shift mode, which the router times.
