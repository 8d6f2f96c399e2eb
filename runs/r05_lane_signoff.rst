First whole sign-off of the lane
================================

The sign-off command ran every check on the routed lane of run r04 (commit
a4128b6, 7 minutes). Before it, the open items still listed every check
that needs a routed layout; the run showed that nothing fails under most of
them, and they were removed.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  bench        17 of 17 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   OPEN  crossings    2 of 4 items passed
         fail unlisted/mode_a: 2423 crossings with no [[crossing]] entry
   OPEN  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL,
         after: ERROR 11.500 ns ring: word addr e5 returned with no word on the ring
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught

The other checks (placement, macros, grid, routing, antenna, structure,
equiv, rtl, parasitics, corners, slack, clocks, power, ir, drc, lvs,
coverage) failed only because an open item stood over them with nothing
under it. Their figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (mode A, SS)
     - +45.9 ps
   * - hold slack, worst (shift, FF)
     - +16.2 ps
   * - clock latency, worst (clk_core, SS)
     - 210.0 ps
   * - clock skew
     - 24.4 ps
   * - port skew
     - 19.6 ps
   * - clock slew
     - 27.2 ps
   * - static IR drop
     - 0.14% (limit 1%)
   * - power in the workload
     - 7.06 mW
   * - line and branch coverage
     - 99.6% and 99.1%
   * - DRC violations
     - 0
   * - cells, utilization
     - 30,181 placed, 60.2%

Notes from the run: the kit has no LVS deck, so the command traced the
GDS's metal and vias to the cells' pins; 66 of 23,096 compare points of
the RTL check rest on 20,000 random cycles (the predictor's partial
products); the IR drop is fed over the lane's 12 VDD and 13 VSS pin shapes
on M6 with ideal supplies, so the top's share is still to come.

Follow-up: the crossings are now listed in the lane's configuration. The
gate-level failures come from the testbench judging ring_out while the
resets are still asserted, from a random start state. The mutants are
answered by better tests. None of these was rerun before this record.
