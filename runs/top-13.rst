top-13: first layout of release 1.4's RTL, with its static drop and scan check mended
=====================================================================================

Both levels were laid out with ``make finish-top views-port THREADS=8`` from
commit ``6c2a7f8``, whose partition RTL holds the three mends of release
1.4 and whose top RTL holds the injection ready of release 1.2. The whole
layout took 3 minutes 47 seconds. Sign-off then ran whole at both levels
without the release bars (commit ``5f92326``, the same layout), and the
project's flat timing, clock, area, scan and four-state checks ran on the
final databases.

The partition passed every check but ``record``, whose excepted endpoints
rose from 6,524 to 6,648 (1.9%, against a bound of 2% that the check reads
as failed). The top failed ``ir``, and ``levels`` because the partition's
report was not a pass:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 961 s
           fail drop/VDD: 1.953 % (at most 1.5), 12.3 mV at clkbuf_memory_1 (359.37, 133.11)
   SIGNOFF FAIL pornic_rtr (not signed off): 28 passed; failed: ir, levels

The VSS drop was 1.06%, and the mean drop 0.18 mV, so the fault was local.
The lowest voltages lay along one row at y = 133.11 um, falling from 6.4 mV
of drop at x = 361.7 um to 12.3 mV at the row's west end, where the clock
buffer of a NIC memory stood. The top's grid leaves the pin side of each
NIC memory without a core strap for 6.5 um (``flow/pornic_rtr/macros.tcl``),
and the clock step placed each memory's buffer 1 um from that edge, with
the master of the nearest leaf buffer. In release 1.3 that master was a
BUFx12f; here it was a BUFx16f, which drew its current along several um of
M1 and M2 rails. The buffers now go under the first M5 power strap beyond
the pin edge (``MEMORY_BUFFER_STRAP``, top only). In a separate clone the
new top then left one short at a NIC memory's output pin, which the route
repair could not clear by rerouting that net alone, so the repair now also
reroutes the nets of the memory's pins within 2 um of such a fault. One
round left no fault, and ``signoff run --only ir`` gave 1.06% on VDD and
0.90% on VSS. The rebuilt top in the working checkout has the same final
DEF, byte for byte.

The scan shift check found no flip-flop on any chain of the partition.
Repair had driven the enable of the chains' output gates through two
inverters, and the tracer followed only buffers to ``scan_en``. It now
follows inverters and accepts the port through an even number of them, and
a new damaged copy drives an output gate from the inverted enable and must
fail. All 4 partition chains and 34 top chains then passed.

============================================ ============ =============
Figure                                       release-07   this run
============================================ ============ =============
Partition synthesized cells (sign-off)       16,299       16,190
Partition placed cells                       19,005       19,050
Partition setup, slow                        +38.2 ps     +50.1 ps
Partition hold, fast, func and shift         +6.1 ps      +9.0, +1.8 ps
Top setup, slow                              +38.3 ps     +35.0 ps
Top hold, fast                               +8.9 ps      +8.4 ps
Top static drop, VDD                         1.10%        1.95%
Flat setup, slow (flow SPEF)                 +23.3 ps     +31.2 ps
Flat hold, fast (flow SPEF)                  +6.3 ps      +9.1 ps
core_clk insertion, skew (flat)              399.9, 45.1  419.0, 62.9 ps
============================================ ============ =============

The partition's worst hold, +1.8 ps, is in the shift mode at the receive
capture registers (``rx_phit[52]`` to ``rx_in_phit[52]``), whose inputs the
top drives in shift mode from its own ports. The mutation check at the top
left survivors 13 and 21 of the main draw and 97 and 100 of the control
draw (93.3% and 90%), and at the partition survivors 0 and 9 (93.3%, control
100%). This run's bench had neither ``exchange_keep`` nor
``predict_pair``.
