release-05: release 1.2 signed off, stopped at the hand-off
===========================================================

``make release THREADS=8`` ran in a fresh clone of commit ``c8d301e`` with
an empty build folder. It rebuilt both levels of release 1.1 from the RTL
to GDS, made the ECO on the routed top, ran the whole sign-off of the
partition and of the ECO'd top with ``--release`` and the project's own
checks, and then stopped in ``make handoff`` after 102 minutes, with CI and
a partial sign-off of release 1.1's top running beside it.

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
   eco: the injection fill fails on the frozen RTL as it must
   13 passed, 0 failed

The rebuilt top's final DEF matched release 1.1's hash, and the ECO's final
DEF and the partition's were identical, byte for byte, to those of run
eco-01. Every figure of the sign-off reports equals eco-01's, and the
record check passed at both levels.

The hand-off then stopped at the top's timing views:

.. code-block:: text

   [ERROR STA-1640] cannot read .../build/handoff/pornic_rtr/pornic_rtr_slow.spef: No such file or directory (os error 2)

The hand-off copied sign-off's parasitics of the ECO'd top under the name
of its sign-off run, ``pornic_rtr_eco_slow.spef``, while the views and
reports read ``pornic_rtr_slow.spef``. Commit ``677697a`` names the copies
after the level, and run release-06 repeated the release on it.
