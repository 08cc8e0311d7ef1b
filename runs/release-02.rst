release-02: both levels rebuilt from a clean checkout and signed off again
=========================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``b2aef3a`` with an
empty build folder. It synthesized, laid out and streamed both levels to
GDS, wrote the partition's views, ran the whole sign-off of the partition
and then of the top, and then the project's own checks on the final
databases. It took 67 minutes on eight threads while CI ran beside it, and
every step passed:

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

Both ``goals`` checks passed with the outline that the limits now hold
(8,875.8 um2 against 8,876, and 107,364.8 um2 against 107,365), and the
top's sustained rate was 100% against 99. Each level's ``record`` check
found its figures within 2% of ``runs/signoff.csv``. The layouts came out
equal to those of run top-11 and of the partition of port-10: setup +38.2
and +22.6 ps, hold +6.1 and +8.9 ps, cell area 3,156.2 and 5,467.8 um2,
drop 0.89% and 1.12%, and the top's global route again ended with 33
congested edges and detailed routing with no fault. The mutation checks
caught 29 of 30 at each level (control 20 of 20 and 19 of 20), and every
line and branch of both levels was covered.

The ``lock`` check is not applicable in a clone that has no locked copies
beside it. It passed in the working checkout on this layout with the
outline in the limits, and the limit files have not changed since.
