Top through global placement
============================

The top was placed with the four lanes as macros from the lane's placed
abstract, the twelve banks in two facing columns and the four queue
memories in a column towards the east edge.

First run
---------

At commit 411a938 the core clock missed by far:

.. code-block:: text

   clock         period_ps   worst_ps     tns_ps  failing
   clk_core           1000     -142.9   -41322.8     2015

   Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_chunk_ctl.drop_bad[63]$_DFF_P_
   u_lane3/fifo_axc[2] (iqc_lane)   227.72
   ...                              (30 stages, two full adders)
   slack (VIOLATED)                 -358.35   (with the earlier lane views)

1,641 of the failing paths started at the lane FIFO outputs, which cross
the die through five buffers (about 140 ps), and ended in chunk control's
classification of the head entry and its drop counters (1,274), the
crossbar (460) and the bank wrappers. Chunk control classified the entry in
the cycle in which it was popped.

Fix
---

Chunk control now classifies a registered copy of each popped entry, the
counters add registered drop pulses, the header is read in two stages, the
crossbar has its own input register with three slots per lane (still one
entry per lane per cycle), and the framer's pick gains a candidate stage.
The extra registers (about 2,280) pushed the core clock's scan chains to
450 flops, so the top now has 40 chains.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before (411a938)
     - after (b067303)
   * - clk_core worst slack, modes A and B
     - -142.9 ps
     - +113.8 ps
   * - clk_core TNS
     - -41,323 ps
     - 0
   * - clk_sa (mode A) / clk_sb (mode B)
     - +173.4 / +502.4 ps
     - +159.2 / +488.2 ps
   * - placed cells
     - 58,387
     - 59,228
   * - registers
     - 10,569
     - 12,852
   * - utilization
     - 53.7%
     - 53.7%
   * - longest scan chain
     - 3,146 flops
     - 356 flops

The testbench gave the same results on the new RTL (six of ten runs pass,
as before). The top holds 44,314 cells after synthesis against the plan's
15,000 of its own. Chunk control alone is about 15,000 to 19,000 cells,
most of it the 96 half-buffer headers of 47 bits with their write enables
and read multiplexers. This is recorded as a miss against the plan.

Not run: clock tree, routing, hold, flat timing with the lanes' netlists.
