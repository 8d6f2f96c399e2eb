Top through clock tree and global route, a trial
================================================

A trial took the top through the clock tree and global route, with the
lane's timing views written from the routed lane. Its flow changes were not
landed, because they had not yet been through CI; this record keeps what it
showed.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - after the clock tree
     - after global route
   * - clk_sa setup, mode A
     - +20.4 ps
     - -496.3 ps (19 endpoints)
   * - clk_sb setup, mode B
     - +231.8 ps
     - -212.5 ps (138 endpoints)
   * - clk_core setup
     - +44.0 ps
     - +43.7 ps
   * - mean latency, clk_core / clk_sa
     - 512 / 516 ps
     - 552 / 860 ps
   * - lane sample registers
     - 522 to 535 ps
     - 706 to 986 ps
   * - cells with taps, utilization
     - 83,972, 55.0%
     - 95,499, 56.0%
   * - overflow
     -
     - 0

Detailed routing was not started. The causes found:

- The tree builder balanced all of clk_sa to the lanes' internal latency,
  so the glitch-free mux's own synchronizer flops ended about 900 ps after
  their leg gate. These flops must stay on the gate's own clock net and be
  taken out of the balancing, as the SRAM clock pins already are.
- The wires from each lane's sample gate to its clk_smp pin degraded at
  global route (slew 36 to 58 ps became 128 to 159 ps), through the 10 um
  strip beside the lanes; they need buffering or a wider rule.
- The timer infers a clock-gating check at each glitch-free mux's output
  cell, against the falling edge of clk_sb, which repair answered with
  chains of hold buffers. The select moves only while both legs are low, so
  the check is false; the mode files need a written exception for it.
- clk_sb's mean latency in mode B read 1,144 ps after the tree, not yet
  explained.

The trial also showed that the lane's views carry 108 to 193 ps of internal
clock latency, below the routed lane's own 185 to 211 ps, because the views
leave out the driving cell that the lane's constraints set at its clock
pins. The top's latency of 500 to 550 ps after the tree was within the 590
ps budget.
