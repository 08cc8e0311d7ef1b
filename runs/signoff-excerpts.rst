Sign-off excerpts
=================

Short excerpts of the whole sign-off run of each level under the release
bars, from run release-08. ``flow/handoff/signoff_excerpts.py`` writes this
file from the runs' ``report.json``. The full reports are written to
``build/signoff/NAME`` by ``signoff run signoff/NAME.toml``.

rtr_port (run release-08)
-------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   N/A   frozen       
   PASS  placement    4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   N/A   antenna      
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   N/A   rebuilt      
   N/A   levels       
   PASS  goals        1 of 1 items passed
   N/A   faults       
   PASS  record       19 of 19 items passed
   SIGNOFF PASS rtr_port

======== ====== ============ ===========
Mode     Corner Setup slack  Hold slack
======== ====== ============ ===========
func     SS        +50.1 ps    +18.5 ps
func     TT       +123.9 ps    +15.5 ps
func     FF       +151.3 ps     +9.0 ps
shift    SS       +294.9 ps    +15.2 ps
shift    TT       +410.8 ps     +6.2 ps
shift    FF       +470.4 ps     +1.8 ps
======== ====== ============ ===========

Other figures: 16,190 synthesized cells, 19,050 placed cells, cell area
3141.4 um2, power 41.5 mW on the workload at SS, IR drop 0.84% (5.3 mV), 0
router and 0 DRC faults, line and branch coverage 100% and 100%, mutants
93.3% (control 100%).

pornic_rtr (run release-08)
---------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        32 of 32 items passed
   PASS  coverage     7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   N/A   frozen       
   PASS  placement    4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   N/A   antenna      
   PASS  power        20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  sdc          37 of 37 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   N/A   rebuilt      
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       
   PASS  record       19 of 19 items passed
   SIGNOFF PASS pornic_rtr

======== ====== ============ ===========
Mode     Corner Setup slack  Hold slack
======== ====== ============ ===========
func     SS        +43.9 ps    +26.8 ps
func     TT       +181.3 ps    +17.3 ps
func     FF       +246.7 ps     +5.5 ps
shift    SS       +216.0 ps    +26.8 ps
shift    TT       +375.0 ps    +17.3 ps
shift    FF       +463.5 ps    +10.0 ps
======== ====== ============ ===========

Other figures: 23,156 synthesized cells, 43,262 placed cells, cell area
5483.7 um2, power 379.5 mW on the workload at SS, IR drop 1.06% (6.7 mV), 0
router and 0 DRC faults, line and branch coverage 100% and 100%, mutants
93.3% (control 95%).
