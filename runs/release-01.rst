release-01: both levels rebuilt from a clean checkout and signed off
=====================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``7078587`` with an
empty build folder. It synthesized, laid out and streamed both levels to
GDS, wrote the partition's views, ran the whole sign-off of the partition
and then of the top, and then the project's own checks on the final
databases. It took 56 minutes on eight threads, and every step passed:

.. code-block:: text

   SIGNOFF PASS rtr_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pornic_rtr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan-shift: PASS
   shift-paths: PASS
   FOUR STATE rtl PASS
   FOUR STATE netlist_6_final PASS
   latency      BENCH PASS
   flat: slow setup WNS 17.3 TNS 0.0, hold WNS 23.4 TNS 0.0, 0 unannotated drivers
   flat: fast setup WNS 192.4 TNS 0.0, hold WNS 6.3 TNS 0.0, 0 unannotated drivers
   clock: slow corner PASS
   area: rtr_port.def PASS
   area: pornic_rtr.def PASS

Each level's ``record`` check compared the run's figures with
``runs/signoff.csv`` and found all 19 within 2%. The figures came out equal
to those of runs port-10 and top-10 (setup +38.2 and +40.1 ps, hold +6.1
and +8.4 ps, cell area 3,156.2 and 5,874.2 um2, power 41.2 and 378.0 mW),
so the pinned thread count reproduces the layouts. The ``lock`` check,
which compares the limits with their locked copies, is not applicable in a
clone that has no locked copies beside it. It passed in the working
checkout in runs port-10 and top-10, and the limit files have not changed
since.
