release-04: release 1.1, signed off under the release bars and handed off
=========================================================================

``make release THREADS=8`` ran in a fresh clone of commit ``5742ac1`` with
an empty build folder. It synthesized, laid out and streamed both levels to
GDS, ran the whole sign-off of the partition and then of the top with
``--release``, under which nothing may be open, ran the project's own
checks on the final databases, and then ``make handoff``. The whole target
took 58 minutes on eight threads. CI ran beside it on the same commit, in
a clean clone with an empty home folder, and passed in 19.9 minutes.

.. code-block:: text

   SIGNOFF PASS rtr_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pornic_rtr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan-shift: PASS
   shift-paths: PASS
   FOUR STATE rtl PASS
   FOUR STATE netlist_6_final PASS
   latency      BENCH PASS
   flat: slow setup WNS 23.3 TNS 0.0, hold WNS 21.4 TNS 0.0, 0 unannotated drivers
   flat: fast setup WNS 217.8 TNS 0.0, hold WNS 6.3 TNS 0.0, 0 unannotated drivers
   clock: slow corner PASS
   area: rtr_port.def PASS
   area: pornic_rtr.def PASS
   power: pornic_rtr slow    total 40.23 mW, leakage 0.8909 mW, cells without memories 0.3753 mW

Sign-off counts 19,005 placed cells in the partition and 44,086 at the
top, with 3,156.2 and 5,514.5 um2 of cell area, and the routed partition
at 55.5% utilization with its memories (``runs/signoff-excerpts.rst``).

The final DEFs of both levels are identical, byte for byte, to those of
the working checkout of run top-12, and the partition's is identical to
release-03's. Every figure of both sign-off reports equals top-12's except
the simulation times, and the record check, which compares the run with
``runs/signoff.csv`` as renewed from top-12, passed at both levels. The
lock check is not applicable in a clone without the locked copies beside
it. It passed in the working checkout, and the limit files have not
changed since.

Release 1.0 against release 1.1
-------------------------------

================================== ================ ================
Figure                             release-03       release-04
================================== ================ ================
Top's own setup, slow, func        +22.6 ps         +38.3 ps
Top's own setup, slow, shift       +124.2 ps        +503.1 ps
Top's own hold, fast               +8.9 ps          +9.1 ps
Partition setup, hold              +38.2, +6.1 ps   +38.2, +6.1 ps
Flat setup, slow (flow SPEF)       +8.3 ps          +23.3 ps
Flat setup, slow (sign-off SPEF)   +7.3 ps          +35.0 ps
Flat hold, fast (flow SPEF)        +6.3 ps          +6.3 ps
Worst flat path ends at            ``nic_ej_data``  the allocator
SLVT share, top                    9.8%             9.7%
Hold buffers, top                  5.74%            6.27%
core_clk insertion, skew (flat)    401.3, 44.2 ps   399.2, 44.4 ps
Static IR drop, top                1.12%            1.10%
Power, top, workload at SS         376.4 mW         378.8 mW
Power, partition, workload at SS   41.2 mW          41.4 mW
Placed cells, top                  43,295           44,086
Workload throughput (RTL)          100.00%          99.80%
Hand-off level reports vs sign-off up to -11.6 ps   0.0 ps func,
                                                    0 to -8.0 ps shift
================================== ================ ================

The top's figures moved with its new layout on the derated views (run
top-12), and the workload figures with the mended testbench. The release-03
flat figure on sign-off's extraction was measured on its databases
afterwards, in a trial of the hand-off's new parasitics.

Hand-off
--------

``make handoff`` wrote ``build/handoff`` with sign-off's parasitics and
read every view back:

.. code-block:: text

   SCAN ORDER rtr_port PASS
   SCAN ORDER pornic_rtr PASS
   gds: rtr_port PASS (8 of 8 checks)
   gds: pornic_rtr PASS (12 of 12 checks)
   compare: SUMMARY func slow setup: 1581 ports compared, inputs -3.5 to -0.8 ps, outputs -2.0 to -0.6 ps
   compare: SUMMARY shift slow setup: 1615 ports compared, inputs -3.0 to +0.0 ps, outputs -6.9 to -1.0 ps
   gap: SUMMARY func slow setup: 3088 pins compared, inputs -6.5 to +3.9 ps, outputs -11.1 to -3.4 ps, largest +3.9 ps at u_port_zp/rx_phit[2], 0 beyond the bound of 10 ps
   gap: SUMMARY func fast hold: 3088 pins compared, inputs -3.3 to +0.6 ps, outputs -1.0 to +2.2 ps, largest +2.2 ps at u_port_yn/sa_confirm, 0 beyond the bound of 10 ps
   gap: SUMMARY shift slow setup: 3120 pins compared, inputs -4.9 to +7.7 ps, outputs -18.0 to -4.7 ps, largest +7.7 ps at u_port_yp/rx_phit[2], 0 beyond the bound of 10 ps
   gap: SUMMARY shift fast hold: 2360 pins compared, inputs -6.0 to -2.0 ps, outputs -0.4 to +5.1 ps, largest +5.1 ps at u_port_yn/tx_crc[3], 0 beyond the bound of 10 ps
   signoff_slack: SUMMARY pornic_rtr func slow against SS: 34 clock checks, hand-off minus sign-off -0.0 to +0.0 ps, 0 beyond 1 ps or missing: PASS
   signoff_slack: SUMMARY rtr_port shift slow against SS: 2 clock checks, hand-off minus sign-off -8.0 to +0.0 ps, 0 beyond 10 ps or missing: PASS

Every step of the read-back also ran on damaged inputs, and every damage
was caught. The top's own timing on the partition's views is at most
+7.7 ps more optimistic than the flat timing at a partition pin, on a
shift path with 2.5 ns of slack, because the views are written on the
layout flow's extraction and the flat timing reads sign-off's. Short
excerpts of the reports are in ``runs/timing-excerpts.rst``, generated from
this run by ``make handoff-excerpts RUN=release-04``.

What was not checked: the typical timing views are read back for their
pins only, the raw resets and ``scan_out`` in the functional mode are not
compared, and the GDS holds the memories as empty cells, since the kit
gives them no layout. The 242 cells used by both levels still hold each of
their shapes twice in the merged top GDS, as identical copies, which
sign-off's DRC and LVS passed.
