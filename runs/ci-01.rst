ci-01: first CI flow of the partition
=====================================

``make ci-flow`` took the partition from a clean ``build/ci`` through
synthesis, floorplan, scan swap, global placement and stitching, and
passed every check in 91 s on four threads (85 s in a later run):

.. code-block:: text

   ci: 0 supply pins unconnected
   ci: 5 macros checked
   ci: layout PASS
   ci: func.sdc times every endpoint
   ci: shift.sdc times every endpoint
   check: utilization 53.4% of a 8079 um2 core
   check: floorplan PASS
   ci: flow PASS

The equivalence check proved the stitched netlist equal to the RTL in
10 s, with ``scan_en`` held low and the scan outputs left out, and with the
1,349 taps dropped from the netlist.

Each check was shown to fail once on a damaged input before it was
trusted. The inputs were made by hand in a scratch folder and are not part
of the target.

========================================== ========================================================
Damage                                     Result
========================================== ========================================================
SDC with an exception on a missing port    warning found in the log, target fails
SDC without the transmit output delays     ``check_setup`` lists ``tx_*``, script fails
VC buffer moved onto its neighbour         off the site and row grid and overlapping, script fails
Supply rules cleared and one VDD pin cut   17 supply pins unconnected, script fails
========================================== ========================================================

The equivalence check also failed once on a real difference. The RTL of
the output side changed in the work tree while the synthesis of one CI run
was reading the sources, so the netlist and the reference came from two
versions of it. The checker reported a difference at
``sa_tx_space[0]``, and the next run, on one version, passed.

The supply test showed that the scan port buffers, which the stitching
adds after the power grid, have no supply connection of their own until
``global_connect`` runs again. The stitching script now ends with
``global_connect``. The first run also showed that the floorplan check
finds cells inside the macro keep-outs after global placement alone,
because global placement overlaps cells freely. The CI script therefore
legalizes the placement before it writes the DEF, without any repair.

The early sign-off of both levels, which CI runs itself, was run by hand on
the results of port-06 and on the top's netlist, and gave SIGNOFF PARTIAL
with every check passed (early-01).
