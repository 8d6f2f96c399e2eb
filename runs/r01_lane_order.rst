Lane size at first synthesis and the predictor order
=====================================================

We synthesized the complete lane (every unit, 8-entry FIFO, ring registers)
at the slow corner against a 1.0 ns clock, once at each accepted predictor
order, from commit b96b49b with ``ORDER`` edited in a scratch copy of the
RTL. The size target is 26,000 cells per lane.

.. list-table::
   :header-rows: 1

   * - ORDER
     - cells
     - registers
     - cell area (um2)
     - against 26,000
   * - 1
     - 26,271
     - 7,623
     - 4,186
     - +1.0%
   * - 2
     - 31,604
     - 8,840
     - 4,913
     - +21.6%
   * - 3
     - 35,487
     - 9,816
     - 5,532
     - +36.5%

The predictor's multipliers and history flops move the size by about 4,000
cells per order. Order 1 comes nearest the plan, so ``ORDER`` is now 1.

The cost is compression. With each predictor matched to its signal, the
mode A workload codes 16.47 bits per sample at order 1 against 15.12 at
order 2 (reference model, workload case). Both stay inside the 21.3 bits
per sample of the egress envelope. The test cases were regenerated for
order 1, and their coefficient registers still carry a second tap, which
the lane must ignore at this order.

Placement of the order-2 lane (same commit) reached 33,665 cells and 58%
utilization in a 140.9 x 70.5 um core, with clk_smp at +4.2 ps, clk_core at
+197 ps in mode A at the slow corner with ideal clocks. The order-1 lane has
not been placed yet.
