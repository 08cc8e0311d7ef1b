Design review
=============

The plan was reviewed by engineers who had no part in it and worked
concrete cases through it. Each row below is a fault that they showed with
a failing case, or a case that this design had to settle. The fix is in the
specification, and the last column names the bench run (``+test=NAME``) or
the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Port xp idles with both receive FIFO pointers at 6. ``xp_rx_rst_n`` alone clears the write pointer, the core side still holds 6 and reads 10 entries of stale phits from an 8-entry FIFO. A core reset alone does the same to every transmit FIFO
     - high
     - Each asynchronous FIFO is reset as a unit. Each side is cleared by either domain's reset and works only when both sides are released
     - reset_rx, reset_tx, reset_core
   * - R2
     - Credits are set up by a one-way marker. A marker sent while the neighbour is in reset is lost and the link never starts, a core reset at one router leaves its outputs without credits, and a marker overtakes phits in flight
     - high
     - Credits are set by an exchange. The transmitter holds the link, sends a request behind its last phit and ignores returns until a complete answer of each VC's free space
     - link model, credits, reset_core, reset_rx, reset_tx
   * - R3
     - An 8-entry transmit FIFO covers only 8 of the about 10 link cycles from a grant to the synchronized read pointer, so a port runs at 80%
     - high
     - The transmit FIFO has 16 entries
     - workload (``FIGURE port_throughput_pct`` at least 99), ppm
   * - R4
     - A payload bit error is seen at the input, but the memory and crossbar carry only data, so the output sends a good CRC. A flipped destination bit in H1 sends the packet to the wrong node with a valid CRC
     - high
     - An error flag travels with each phit, and the output sends the complement of the CRC or raises ``nic_ej_error``. A bad H0 raises no request and a bad H1 drops the packet
     - crc
   * - R5
     - With one NIC ready for both classes the ready cannot depend on the offered class (450 + 450 + 27 ps leaves -38 ps), so a full request buffer blocks responses and two nodes deadlock
     - high
     - Each NIC direction has a class field and one registered ready per class
     - nic_class
   * - R6
     - A late offset of 150 ps on the wn crossbar slice puts its insertion over 595 ps and needs about 2,000 hold buffers
     - medium
     - The schedule prefers advancing launching registers, no sink passes 595 ps with its offset, and each offset's hold cost counts against the buffer budget
     - clock check after routing (insertion, offsets within 20 ps, hold-buffer area)
   * - R7
     - Raising ``NUM_VCS`` from 4 to 6 to reach 22,000 cells adds 16 memories and pushes a partition to 60% utilization
     - medium
     - ``NUM_VCS`` stays 4 unless another value comes much nearer the planned size at 54%. Otherwise the planned size is corrected
     - cell counts of the first synthesis at 4, 5 and 6 VCs
   * - R8
     - The cell ceilings of the sign-off limits are twice the estimates, so the size check passes up to 66,000 and 51,000 cells
     - medium
     - None. Synthesis settings alone move the count by half, and growth is held by the 54% utilization target, the outline at RTL freeze and the project's own count
     - floorplan check, size row of the README
   * - C1
     - A reset of only a link domain clears a FIFO that held RETURNs, and no exchange follows, so the credits are lost for good
     - high
     - Each reset event of a partition holds its transmitter and puts its receiver in WANT, so a reset of any link domain at either end exchanges both directions
     - link model, reset_rx, reset_tx
   * - C2
     - A packet cut by a reset is never closed, so its payload can be routed as a header
     - high
     - The transmitter drops the rest of a cut packet at the slice, and the receiver ends a forwarded part with KILL at the request and keeps its complete packets
     - link model, reset_tx, reset_core
   * - C3
     - A FIFO reset while the recovered clock is stopped leaves one side with old pointers, and it replays old phits
     - high
     - Each side stays idle until the other side, from its own running clock, has cleared its pointer and released
     - reset_rx with the receive clock stopped
   * - C4
     - A bit error on a request or answer stops the link for good
     - high
     - The request is repeated every 512 core cycles until a complete answer. The link model showed that a late answer is not harmless by itself, so the request carries a 1-bit tag, the answer is a tagged batch taken only while waiting, an answer in RUN starts a new exchange, and 16 headers are ignored after a core reset
     - link model, crc, credits
   * - C5
     - A packet wrongly predicted to the NIC leaves a fragment that nothing discards
     - high
     - The ejection buffer commits a packet at its tail and a KILL rewinds its write pointer, so a killed fragment cannot reach the NIC
     - predict, nic_class
   * - C6
     - The mispredict loop crosses two partition boundaries in one cycle, and offsets on top registers cannot help it
     - medium
     - The loop ends at the allocator's registers and crosses one boundary, and the partition rewinds from its own compare. The partition's constraints set pin budgets for the loop's segments
     - pipeline model, predict, timing of both levels

The hit path of 8 cycles against the 10 allowed, the mispredict loop at
about 620 to 690 ps of the 862 ps available, the port budgets, the spine's
tracks, the pins on each partition edge and the split of the static drop
into 1.5% per level were found within budget. These figures rest on
estimates until the first placed runs confirm them.
