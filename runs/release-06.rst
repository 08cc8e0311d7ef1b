release-06: release 1.2, the ECO'd top signed off under the release bars and handed off
=======================================================================================

``make release THREADS=8`` ran in a fresh clone of commit ``677697a`` with
an empty build folder. It synthesized, laid out and streamed both levels of
release 1.1 to GDS, checked that the top's final DEF is release 1.1's, made
the functional ECO on it (run eco-01), ran the whole sign-off of the
partition and then of the ECO'd top with ``--release``, under which nothing
may be open, ran the project's own checks on the final databases, and then
``make handoff`` from the ECO's database. The whole target took 103
minutes on eight threads. CI ran on the commit before (``c8d301e``, which
differs only in the hand-off's file names) in a clean clone with an empty
home folder and passed in 27 minutes, beside run release-05.

.. code-block:: text

   SIGNOFF PASS rtr_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pornic_rtr_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   scan: rtr_port_6_final 4 of 4 chains pass, simulation 1 s  PASS
   scan: pornic_rtr_6_final 34 of 34 chains pass, simulation 3 s  PASS
   shift-paths: PASS
   FOUR STATE rtl PASS
   FOUR STATE netlist_6_final PASS
   latency      BENCH PASS
   flat: slow setup WNS 23.3 TNS 0.0, hold WNS 21.4 TNS 0.0, 0 unannotated drivers
   flat: fast setup WNS 217.6 TNS 0.0, hold WNS 6.3 TNS 0.0, 0 unannotated drivers
   clock: slow corner PASS
   area: rtr_port.def PASS
   area: pornic_rtr.def PASS
   power: pornic_rtr slow    total 40.23 mW, leakage 0.8910 mW, cells without memories 0.3754 mW
   eco: the injection fill fails on the frozen RTL as it must
   13 passed, 0 failed

The rebuilt top's final DEF matched release 1.1's hash, and the ECO's
final DEF and the partition's are identical, byte for byte, to those of runs
eco-01 and release-05 (sha256):

.. code-block:: text

   ba96c1e4754167f9fbce338f68d8a5a0ca0ab7f471771f528dd9c6533fd64183  pornic_rtr/final/pornic_rtr.def
   6ee16928037a1dc02387fb3f582caa2612f02928e9cf696aa5565a8b4012c3b7  eco/final/pornic_rtr.def
   67b8aa3704747d4db0a6cc0fc92ce206f06e5829b175d777ef8ece1f3cb2abd2  rtr_port/final/rtr_port.def

The record check, which compares the run with
``runs/signoff.csv`` as written in run eco-01, passed at both levels. The
lock check is not applicable in a clone without the locked copies beside
it; it passed in the working checkout, and the limit files have not
changed since release 1.1.

Release 1.1 against release 1.2
-------------------------------

================================== ================ ================
Figure                             release-04       release-06
================================== ================ ================
NIC injection ready                count <= 124     count <= 123
``inj_fill`` (N-2 rule)            not in the bench passes; fails on
                                                    release 1.1's RTL
Top's own setup, slow, func        +38.3 ps         +38.3 ps
Top's own setup, slow, shift       +503.1 ps        +503.1 ps
Top's own hold, fast               +9.1 ps          +9.1 ps
Partition setup, hold              +38.2, +6.1 ps   +38.2, +6.1 ps
Flat setup, slow (flow SPEF)       +23.3 ps         +23.3 ps
Flat setup, slow (sign-off SPEF)   +35.0 ps         +35.0 ps
Flat hold, fast (flow SPEF)        +6.3 ps          +6.3 ps
Flat setup, fast (flow SPEF)       +217.8 ps        +217.6 ps
Synthesized cells, top             23,227           23,108 (patched)
Placed cells, top                  44,086           44,126
Cell area, top                     5,514.5 um2      5,518.5 um2
SLVT share, top                    9.7%             9.7%
Hold buffers, top                  6.27%            6.26%
core_clk insertion, skew (flat)    399.2, 44.4 ps   399.2, 44.4 ps
Static IR drop, top                1.10%            1.10%
Power, top, workload at SS         378.8 mW         378.8 mW
Mutants, top (control)             96.7% (95%)      96.7% (95%)
Workload throughput (RTL)          99.80%           99.80%
NIC outputs, flat setup (sign-off  +68.7 ps         +67.4 ps
SPEF)
Flat setup, fast (sign-off SPEF)   +211.8 ps        +212.2 ps
Hand-off top report, shift hold,   +4.2 ps          +3.5 ps
fast (timed in the router)
================================== ================ ================

Every NIC port's flat setup slack on sign-off's extraction reads 1.1 to
1.4 ps below release 1.1's (``nic_ej_data`` +67.4 against +68.7 ps), in
inputs and outputs alike, while the core clock's worst path and tree are
unchanged. The ECO touched none of these ports' paths, and the cause has
not been traced. The ECO's figures against its goals are in run eco-01. The slack at the
two changed endpoints rose at both corners for setup, and ``ready_held[1]``
kept 65.5 ps of fast hold against 82.3 ps before.

Hand-off
--------

``make handoff`` wrote ``build/handoff`` from the ECO's database with
sign-off's parasitics and read every view back:

.. code-block:: text

   SCAN ORDER rtr_port PASS
   SCAN ORDER pornic_rtr PASS
   gds: rtr_port PASS (8 of 8 checks)
   gds: pornic_rtr PASS (12 of 12 checks)
   compare: SUMMARY func slow setup: 1581 ports compared, inputs -3.5 to -0.8 ps, outputs -2.0 to -0.6 ps
   compare: SUMMARY shift slow setup: 1615 ports compared, inputs -3.0 to +0.0 ps, outputs -6.9 to -1.0 ps
   gap: SUMMARY func slow setup: 3088 pins compared, largest +3.9 ps at u_port_zp/rx_phit[2], 0 beyond the bound of 10 ps
   gap: SUMMARY func fast hold: 3088 pins compared, largest +2.2 ps at u_port_yn/sa_confirm, 0 beyond the bound of 10 ps
   gap: SUMMARY shift slow setup: 3120 pins compared, largest +7.7 ps at u_port_yp/rx_phit[2], 0 beyond the bound of 10 ps
   gap: SUMMARY shift fast hold: 2360 pins compared, largest +5.1 ps at u_port_yn/tx_crc[3], 0 beyond the bound of 10 ps
   signoff_slack: SUMMARY pornic_rtr func slow against SS: 34 clock checks, hand-off minus sign-off -0.0 to +0.0 ps, 0 beyond 1 ps or missing: PASS
   signoff_slack: SUMMARY rtr_port shift slow against SS: 2 clock checks, hand-off minus sign-off -8.0 to +0.0 ps, 0 beyond 10 ps or missing: PASS

The top's LEF is identical, byte for byte, to the one that the same script
writes from release 1.1's database (run eco-01). Short excerpts of the
reports are in ``runs/timing-excerpts.rst``, generated from this run by
``make handoff-excerpts RUN=release-06``.

What was not checked: the typical timing views are read back for their
pins only, the raw resets and ``scan_out`` in the functional mode are not
compared, the top's timing views were not compared arc by arc with release
1.1's, and the GDS holds the memories as empty cells, since the kit gives
them no layout. ``make signoff-base``, the sign-off of release 1.1's top
alone, was not run whole with release 1.2's files; the lock, design,
bench, mutant and coverage checks of that configuration passed in a
working checkout of ``c8d301e``.
