Runs
====

Every run that decided something has a record in this folder, failed runs
too. Timing is at the slow corner (SS, 0.63 V, 100 C) in the functional
mode, with OCV derates, uncertainty, scan and clock gates in, and hold at
the fast corner once there is a clock tree. Before the clock tree, clocks
are ideal and wires are estimated from placement, so hold figures are only
indicative. Overflow is the global placer's final overflow until the
design is routed, and then the global router's congested gcell edges. DRC
counts the detailed router's faults. Cells, Cell area and Utilization are
taken from each run's record, marked synthesized, placed or routed where
the figure comes from another stage than the row's, and marked for taps
where the record says whether they are counted. A figure that the record
does not give is n/a.

``signoff.csv`` is written by ``signoff run signoff/LEVEL.toml --record``
and holds the main figures of the last whole run of each level, against
which sign-off's ``record`` check compares later runs.
``signoff-excerpts.rst`` holds short excerpts of those runs, and
``timing-excerpts.rst`` excerpts of the hand-off timing reports, which
``make handoff-excerpts`` writes.

============== ========== =========== ========= ========== ========= ========= ===== ================== =================== ===============
Run            Level      Stage       WNS (ps)  TNS (ps)   Hold (ps) Overflow  DRC   Cells              Cell area (um2)     Utilization (%)
============== ========== =========== ========= ========== ========= ========= ===== ================== =================== ===============
`port-01`_     rtr_port   placement   -113.1    -3,965.3   -0.04     n/a       n/a   15,677 synthesized 2,477 synthesized   n/a
`port-02`_     rtr_port   placement   -24.1     -72.7      21.3      0.099     n/a   17,960, no taps    2,988               59.0
`port-03`_     rtr_port   placement   -18.5     -55.2      21.7      0.099     n/a   17,886             n/a                 n/a
`sweep-01`_    both       synthesis   n/a       n/a        n/a       n/a       n/a   15,994 to 21,813   2,512 to 3,272      n/a
                                                                                     a partition,       a partition,
                                                                                     21,934 top         3,234 top
`top-01`_      pornic_rtr placement   -38.1     -4,253.8   21.2      0.100     n/a   32,329, no taps    4,459               n/a
`top-02`_      pornic_rtr placement   -139.6    -29,671.9  20.7      0.097     n/a   n/a                n/a                 n/a
`port-04`_     rtr_port   placement   0.0       0.0        22.1      0.099     n/a   17,464             2,954               60.2
`top-03`_      pornic_rtr placement   -4.1      -8.2       25.1      0.099     n/a   33,072             4,527               n/a
`top-03`_      pornic_rtr placement   -32.8     -1,116.7   27.7      0.100     n/a   33,001             4,510               n/a
`port-05`_     rtr_port   placement   0.0       0.0        n/a       0.099     n/a   19,139             3,041.5             55.0
`port-06`_     rtr_port   placement   0.0       0.0        22.1      0.100     n/a   17,694, no taps    3,034.4, with taps  53.5
`top-04`_      pornic_rtr placement   -226.9    -1,240.3   25.5      0.099     n/a   22,878 synthesized 3,364.7 synthesized n/a
`top-04`_      pornic_rtr placement   -224.1    -1,358.2   n/a       0.099     n/a   n/a                n/a                 n/a
`top-05`_      pornic_rtr placement   0.0       0.0        28.7      0.100     n/a   32,063             4,886, with taps    n/a
`port-07`_     rtr_port   placement   0.0       0.0        20.9      n/a       n/a   17,733, no taps    n/a                 53.5
`top-06`_      pornic_rtr placement   0.0       0.0        25.6      0.149     n/a   32,449, no taps    n/a                 n/a
`early-01`_    pornic_rtr early       n/a       n/a        n/a       n/a       n/a   n/a                n/a                 n/a
`ci-01`_       rtr_port   global      n/a       n/a        n/a       0.099     n/a   n/a                n/a                 53.4
               (CI)       placement
`port-08`_     rtr_port   clock tree  -140.7    -128,628.9 +10.0     n/a       n/a   n/a                n/a                 n/a
`port-09`_     rtr_port   sign-off    0.0       0.0        -98.0     0         0     n/a                n/a                 n/a
                          (first)                          (shift)
`top-07`_      pornic_rtr clock tree  0.0       0.0        +10.0     n/a       n/a   n/a                n/a                 n/a
`top-08`_      pornic_rtr routed      n/a       n/a        n/a       3         2, 0  n/a                n/a                 n/a
`port-10`_     rtr_port   sign-off    +38.2     0.0        +6.1      0         0     19,005 placed,     n/a                 55.5 routed
                          PASS                                                       no taps
`top-09`_      pornic_rtr sign-off    +30.3     0.0        +8.8,     5         0     n/a                5,834.5             n/a
                          open                             -22.7
                                                           (shift)
`top-10`_      pornic_rtr sign-off    +40.1     0.0        +8.4      120       0     n/a                n/a                 n/a
                          PASS
`release-01`_  both       make        +38.2,    0.0        +6.1,     0, 120    0     n/a                3,156.2,            n/a
                          signoff     +40.1                +8.4                                         5,874.2
                          PASS
`top-11`_      pornic_rtr sign-off    +22.6     0.0        +8.9      33        0     n/a                5,467.8             n/a
                          timing and
                          layout
`release-02`_  both       make        +38.2,    0.0        +6.1,     0, 33     0     n/a                3,156.2,            n/a
                          signoff     +22.6                +8.9                                         5,467.8
                          PASS
`release-03`_  both       make        +38.2,    0.0        +6.1,     0, 33     0     n/a                n/a                 n/a
                          release     +22.6                +8.9
                          PASS
`top-12`_      pornic_rtr sign-off    +38.3     0.0        +9.1      41        0     44,086 placed      5,514.5             n/a
                          PASS
`release-04`_  both       make        +38.2,    0.0        +6.1,     0, 41     0     19,005 and         3,156.2 and         55.5 routed
                          release     +38.3                +9.1                        44,086 placed      5,514.5             (partition)
                          PASS
`eco-01`_      pornic_rtr ECO         +38.3     0.0        +9.1      n/a       0     44,126 placed      5,518.5             n/a
               (ECO)      sign-off
                          PASS
`release-05`_  both       make        +38.2,    0.0        +6.1,     0, 41     0     19,005 and         3,156.2 and         55.5 routed
                          release     +38.3                +9.1                        44,126 placed      5,518.5             (partition)
                          stopped at
                          hand-off
`release-06`_  both       make        +38.2,    0.0        +6.1,     0, 41     0     19,005 and         3,156.2 and         55.5 routed
                          release     +38.3                +9.1                        44,126 placed      5,518.5             (partition)
                          PASS
`base-01`_     both       make        +38.2,    0.0        +6.1,     0, 41     0     19,005 and         3,156.2 and         55.5 routed
                          signoff-    +38.3                +9.1                        44,086 placed      5,514.5             (partition)
                          base PASS
`eco-02`_      pornic_rtr ECO stage   +38.3     0.0        +8.9      n/a       0     44,126 placed      5,518.5             n/a
               (ECO)      and partial
                          sign-off
`release-07`_  both       make        +38.2,    0.0        +6.1,     0, 41     0     19,005 and         3,156.2 and         55.5 routed
                          release     +38.3                +8.9                        44,126 placed      5,518.5             (partition)
                          PASS
`top-13`_      both       sign-off    +50.1,    0.0        +1.8,     0, n/a    0     19,050 and         3,141.4 and         55.3 routed
                          (IR drop    +35.0                +8.4                        42,936 placed      5,479.1             (partition)
                          fail)
`release-08`_  both       make        +50.1,    0.0        +1.8,     0, n/a    0     19,050 and         3,141.4 and         55.3 routed
                          release     +43.9                +5.5                        43,262 placed      5,483.7             (partition)
                          PASS
============== ========== =========== ========= ========== ========= ========= ===== ================== =================== ===============

.. _port-01: port-01.rst
.. _port-02: port-02.rst
.. _port-03: port-03.rst
.. _sweep-01: sweep-01.rst
.. _top-01: top-01.rst
.. _top-02: top-02.rst
.. _port-04: port-04.rst
.. _top-03: top-03.rst
.. _port-05: port-05.rst
.. _port-06: port-06.rst
.. _top-04: top-04.rst
.. _top-05: top-05.rst
.. _early-01: early-01.rst
.. _ci-01: ci-01.rst
.. _port-07: port-07.rst
.. _top-06: top-06.rst
.. _port-08: port-08.rst
.. _port-09: port-09.rst
.. _port-10: port-10.rst
.. _top-07: top-07.rst
.. _top-08: top-08.rst
.. _top-09: top-09.rst
.. _top-10: top-10.rst
.. _top-11: top-11.rst
.. _release-01: release-01.rst
.. _release-02: release-02.rst
.. _release-03: release-03.rst
.. _top-12: top-12.rst
.. _release-04: release-04.rst
.. _eco-01: eco-01.rst
.. _release-05: release-05.rst
.. _release-06: release-06.rst
.. _base-01: base-01.rst
.. _eco-02: eco-02.rst
.. _release-07: release-07.rst
.. _top-13: top-13.rst
.. _release-08: release-08.rst
