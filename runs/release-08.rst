release-08: release 1.4, a new layout of both levels with the partition's three mends, signed off and handed off
================================================================================================================

The layout of both levels was built with ``make finish-top views-port
THREADS=8`` in the working checkout, whose build folder had started empty
in the same session (run top-13), and its top was rebuilt from the clock
tree on at commit ``651db2e``. A clone of that commit with an empty build
folder gave the same final DEFs of both levels, byte for byte:

.. code-block:: text

   8d41298ec6d43edc...  pornic_rtr/final/pornic_rtr.def
   2a52e2e0040234b3...  rtr_port/final/rtr_port.def

The record of main figures (``runs/signoff.csv``) was renewed from this
layout first, with ``--record`` on the record-making checks of each level,
because sign-off's release bars compare every figure with it. That first
record left the partitions out of the top's power (47.6 mW); a run of the
levels and power checks with ``--record`` wrote 379.5 mW. ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` then ran at commit ``8d319ef``. The
partition passed. The top failed only ``record``, on that power figure, so
after the correction (commit ``0912e3c``, which changes no input of the
layout or the bench) the top's whole sign-off ran again with
``--release`` and passed. ``make handoff THREADS=8`` followed.

.. code-block:: text

   SIGNOFF PASS rtr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pornic_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan: rtr_port_6_final 4 of 4 chains pass, simulation 1 s  PASS
   scan: pornic_rtr_6_final 34 of 34 chains pass, simulation 3 s  PASS
   SHIFT PATHS rtr_port PASS
   SHIFT PATHS pornic_rtr PASS
   FOUR STATE rtl PASS
   FOUR STATE netlist_6_final PASS
   FIGURE hit_latency_cycles 9
   flat: slow setup WNS 37.4 TNS 0.0, hold WNS 18.1 TNS 0.0, 0 unannotated drivers
   flat: fast setup WNS 217.3 TNS 0.0, hold WNS 9.1 TNS 0.0, 0 unannotated drivers
   clock: PASS core_clk: insertion 422.2 ps at u_nic.u_eject.g_class[1].u_sram.u_macro/rclk, limit 595 ps
   clock: PASS core_clk: skew 65.8 ps over 35290 unscheduled sinks (356.5 to 422.2 ps), limit 100 ps
   clock: PASS schedule u_port_*/rx_in_*/CLK: measured -50.7 ps over 712 sinks (-56.7 to -49.0), written -50.0 ps, tolerance 20 ps
   area: PASS hold buffers 6.10% of cell area (3907 cells, 334.5 of 5483.7 um2, ...), limit under 8%
   area: PASS SLVT 14.05% of cells (6078 of 43262), limit 32%
   RESET STATUS rtl rtr_port PASS
   bench-1.3: exchange_keep fails on release 1.3 as it must
   bench-1.3: predict_pair fails on release 1.3 as it must
   bench-1.3: reset-status fails on release 1.3 on exactly its 12 FIFO status nets, as it must
   bench-1.3: PASS
   15 passed, 0 failed

The last line is the bench in the team's simulator. ``make
reset-status-netlist`` was run apart on the synthesized partition and
passed (0 nets, 10.3 s). The flat timing, clock
and area checks ran in the first ``make signoff`` attempt of this run, on
the same databases, and the second found them up to date. The lock check
passed in the working checkout.

Release 1.3 against release 1.4
-------------------------------

================================== ================ ================
Figure                             release-07       release-08
================================== ================ ================
Partition synthesized cells        16,299           16,190
Partition placed cells             19,005           19,050
Partition setup, slow              +38.2 ps         +50.1 ps
Partition hold, fast, func         +6.1 ps          +9.0 ps
Partition hold, fast, shift        +6.1 ps          +1.8 ps
Top synthesized cells              23,108           23,156
Top placed cells                   44,126           43,262
Top setup, slow                    +38.3 ps         +43.9 ps
Top hold, fast                     +8.9 ps          +5.5 ps
Flat setup, slow (flow SPEF)       +23.3 ps         +37.4 ps
Flat hold, fast (flow SPEF)        +6.3 ps          +9.1 ps
core_clk insertion, skew (flat)    399.9, 45.1 ps   422.2, 65.8 ps
Static drop, partition and top     0.89%, 1.10%     0.84%, 1.06%
Mutants, partition (control)       96.7% (100%)     93.3% (100%)
Mutants, top (control)             96.7% (95%)      93.3% (95%)
================================== ================ ================

The mutation draws are new, because the RTL changed. The survivors are
listed in the testbench README, section Surviving mutants. Control mutant
97 of the top, an output that writes no crossbar phit in a hold, was
caught only by ``exchange_keep``. Control mutant 100, the update queue reset
to two entries, survives.

``make handoff`` wrote every view and report and read them back. The top's
views lie within -6.8 to +1.4 ps of the flat timing at every port (bound
10 ps), and the top's own timing on the partition's views is at most
+6.8 ps more optimistic than flat at a partition pin. The comparison of the
level reports with sign-off's timing passed at the top and in the shift
mode of both levels, to 0.0 ps, and failed for the partition in the
functional mode:

.. code-block:: text

   signoff_slack: FAIL rtr_port func slow: .../rtr_port/timing/func/SS/setup.rpt: rx_clk at 138.3 ps may have a worse path in group 'path delay', which is listed down to 55.4 ps only
   signoff_slack: FAIL rtr_port func fast: .../rtr_port/timing/func/FF/setup.rpt: rx_clk at 265.3 ps may have a worse path in group 'path delay', which is listed down to 164.6 ps only

The new clear synchronizers add paths from ``core_rst_n`` to the transmit
side, bounded by ``set_max_delay``, whose slack of about 55 ps fills the
listed part of sign-off's path delay group, so the check cannot see whether
a path delay path captured by ``rx_clk`` is worse than that clock's own
group. Its self-test then also reports two damaged inputs as missed,
because the partition already fails. The item is open. The shift-mode
comparison was run by hand after the target had stopped, and passed.

Not run or not checked here: CI ran on commit ``e984291`` in a clean clone
with an empty home folder and passed in 18 minutes, before the last
documents and records. The six-VC build is not verified by the bench. The
models were not run again.
