release-03: release 1.0, signed off under the release bars and handed off
=========================================================================

``make release THREADS=8`` ran in a fresh clone of commit ``2e200d9`` with
an empty build folder. It synthesized, laid out and streamed both levels to
GDS, ran the whole sign-off of the partition and then of the top with
``--release``, under which nothing may be open, ran the project's own
checks on the final databases, and then ``make handoff``. The whole target
took 71 minutes on eight threads. CI ran beside it on the same commit, in
a clean clone with an empty home folder, and passed in 19.8 minutes.

.. code-block:: text

   SIGNOFF PASS rtr_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pornic_rtr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan-shift: PASS
   shift-paths: PASS
   FOUR STATE rtl PASS
   FOUR STATE netlist_6_final PASS
   latency      BENCH PASS
   flat: slow setup WNS 8.3 TNS 0.0, hold WNS 26.9 TNS 0.0, 0 unannotated drivers
   flat: fast setup WNS 183.0 TNS 0.0, hold WNS 6.3 TNS 0.0, 0 unannotated drivers
   clock: slow corner PASS
   area: rtr_port.def PASS
   area: pornic_rtr.def PASS
   power: pornic_rtr slow    total 40.36 mW, leakage 0.8717 mW, cells without memories 0.3561 mW

The final DEFs of both levels and the flat timing's clock arrivals are
identical, byte for byte, to those of the working checkout of run top-11,
and every figure of both sign-off reports equals run release-02's except
the simulation times. The guard that keeps the port drivers out of the
top's constraints when a view is written left synthesis of the top
unchanged. The lock check is not applicable in a clone without the locked
copies beside it. It passed in the working checkout, and the limit files
have not changed since.

Hand-off
--------

``make handoff`` wrote ``build/handoff`` in about nine minutes, most of it
the three timing views of the top, and read every view back:

.. code-block:: text

   SCAN ORDER rtr_port PASS
   SCAN ORDER pornic_rtr PASS
   gds: rtr_port PASS (8 of 8 checks)
   gds: pornic_rtr PASS (12 of 12 checks)
   compare: SUMMARY func slow setup: 1581 ports compared, inputs -3.5 to -0.8 ps, outputs -1.9 to -0.6 ps
   compare: SUMMARY func fast hold: 1581 ports compared, inputs -0.6 to +1.8 ps, outputs -1.3 to -0.8 ps
   compare: SUMMARY shift slow setup: 1615 ports compared, inputs -3.3 to +0.2 ps, outputs -7.4 to -1.1 ps
   compare: SUMMARY shift fast hold: 1615 ports compared, inputs -1.7 to +0.6 ps, outputs -1.5 to +0.1 ps

The top's timing views are written from the top's netlist with the
partition's netlist under all eight instances. The first views, written
on the partition's views as the top's own sign-off reads them, missed the
flat timing by up to 54 ps at the outputs and 30 ps at the scan inputs in
a trial on the same databases. Two causes were found. The model writer
leaves the derates out of delay arcs and keeps them in check arcs, so the
chip must derate the router's instance as any cell. The partition's views
carry no derate in their checks, so every path into a partition came out
5% of its inside path too short. Written from the flat netlists and read
with the instance derated by 5%, the views agree with the flat timing
within -7.4 to +1.8 ps at every compared port, against a bound of 10 ps.
Each step of the read-back also ran on damaged copies of its input (a
missing pin label, partition instance or memory in the GDS, a missing
pin in the LEF or Liberty, a misspelt port in the constraints, and
setup, hold and delay tables of one port shifted by 60 ps), and every
damage was caught.

The hand-off timing reports give at the slow corner +30.5 ps of setup in
the partition and +11.0 ps at the top, against sign-off's +38.2 ps and
+22.6 ps. At the top both name the same path, from ``u_port_yp/sa_hold``
into the allocator, whose wires the layout flow's extraction makes about
10 ps slower than sign-off's own. Hold agrees within 0.3 ps. Short
excerpts of the reports are in ``runs/timing-excerpts.rst``.

What was not checked: the typical timing views are read back for their
pins only, the raw resets and ``scan_out`` in the functional mode are not
compared, and the GDS holds the memories as empty cells, since the kit
gives them no layout. The read-back also notes that 242 cells used by both
levels hold each of their shapes twice in the merged top GDS, as identical
copies, which sign-off's DRC and LVS passed.
