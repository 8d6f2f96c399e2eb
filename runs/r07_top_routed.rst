First routed top and its first sign-off run
===========================================

The top went through clock tree, routing, fill and GDS for the first time at
commit 98a1622, against the lane of run r04, and the sign-off command ran on
it whole. The run was stopped after 86 minutes, during the timing audit of
the shift mode, because the RTL and the clock tree had changed by then (run
r08); the checks below had ended.

Three faults of the trial in run r06 were mended first:

- The clock units' own registers were balanced to the lanes behind their
  gates. They are now taken off the tree while it is built and put back on
  their gate's clock net (clk_sa setup at global route from -496 to +140 ps).
- Each lane's clock unit stood anywhere in the strip, up to 60 um from its
  lane's ``clk_smp`` pin. The strip is now cut into one region per lane.
- The timer inferred a clock-gating check at each glitch-free mux. The mode
  files now hold the select at both of its pins, the inverter and the mux
  cell.

Detailed routing then stopped on 3,694 macro pins with no access point. The
macros stood on the site grid, off the 0.048 um pitch of the M4 and M5
tracks that their pins lie on; they are now placed on that pitch. The
synthesized top also held 46,353 cells, over the size bar of 45,000. Mapped
for area it holds 43,666, with the same slack before placement.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - flow, after extraction
   * - setup, worst
     - +40.9 ps (clk_core)
   * - hold, worst at FF
     - +13.9 ps
   * - router violations
     - 0
   * - cells with taps, utilization
     - 93,694, 55.7%
   * - lanes' sample registers after the port (flow's estimate)
     - 560 to 572 ps
   * - flat: setup, insertion delay (clk_sa, mode A)
     - +8.1 ps, 641.5 ps

.. code-block:: text

   PASS  size         2 of 2 items passed
   OPEN  structure    5 of 6 items passed
         fail constant_output: 26 constant outputs not listed
   PASS  design       14 of 14 items passed
   FAIL  bench        17 of 20 items passed
         fail run/test=resets: BENCH FAIL, after: ERROR 3891.500 ns:
         lane 0 DROP_BAD 6 after the core reset
   OPEN  crossings    2 of 4 items passed
         fail unlisted/mode_a: 563 crossings with no [[crossing]] entry
   OPEN  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, seed2, seed3, ones:
         Assertion failed in iqc_tb.dut.u_u_lane2.u_fifo.rd_gray_step
   FAIL  drc          3 of 4 items passed
         note: 104484 markers lie in 13 rules that stock blocks break too,
         and are not judged

Every other check that ended (antenna, equiv, placement, rtl, grid, lvs,
macros, electrical, parasitics, slack, corners, power, ir, mutants and drc)
failed only on an open item with nothing left under it. Not reached:
routing, clocks, sdc, constrained, exceptions, levels, goals, record.

What followed:

- The bench failure came from a check added to the testbench while the run
  started; the check was wrong on the good RTL and was removed.
- The gate-level failures were assertions in the lane FIFO, chunk control
  and crossbar that fired before the first reset from a random start, and a
  real fault: from an all-ones start the egress queue's read side came up
  inside a restart, and the Ethernet reset could not clear it. Both were
  mended in the RTL (commit 23a09e4).
- The crossings and the constant ``eth_tkeep[25:0]`` were listed.
- The lanes' sample registers came 560 to 640 ps after the port, over the
  590 ps budget: the tree builder stacked four levels of buffers behind each
  sample gate, and the sample trees took two to twelve delay buffers at
  their roots to match the core tree. Run r08 changes both.

The routed top's picture is ``iqc_top_routed.png`` (run r08).
