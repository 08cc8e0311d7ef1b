sweep-01: cell counts against the number of VCs
===============================================

The partition was synthesized with ``NUM_VCS`` at 4, 5 and 6 (the define
``RTR_NUM_VCS``), with the same settings as the layout flow, to set the
sizing parameter against the planned 22,000 cells of a partition. The top
was synthesized once, with the partition as a black box. The counts come
from the LEF footprints of each netlist (``make sweep``).

======= ======== =========== =========== ======= ========= =============
Netlist Cells    Flip-flops  Cell area   SLVT    Memories  Memory area
======= ======== =========== =========== ======= ========= =============
4 VCs   15,994   4,825       2,512 um2   2.2%    5         1,287 um2
5 VCs   18,612   5,402       2,888 um2   2.7%    6         1,522 um2
6 VCs   21,813   5,919       3,272 um2   3.4%    7         1,756 um2
top     21,934   4,484       3,234 um2   9.6%    4         1,124 um2
======= ======== =========== =========== ======= ========= =============

Each VC adds about 2,900 cells and one 64x64 register file. Six VCs come
within 1% of the planned cell count, but they place 60 memories in all
against the 44 of the requirements, while four VCs meet that count exactly
and keep the partition at 54%. The recommendation is to keep four VCs and
to correct the planned sizes in the documents to about 16,000 cells a
partition and 22,000 at the top (planned 17,000), about 150,000 in all
against the 193,000 of the requirements. These counts follow the RTL, which
was still changing during the run, by a few percent.
