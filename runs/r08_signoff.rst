Whole sign-off of both levels after RTL freeze
==============================================

``make signoff`` ran at commit 45e026d (the RTL as frozen, with the Ethernet
reset's priority over a queue acknowledge) from a build whose every stage
had been redone for that commit: the lane's stages came out identical to
run r04's, and the top was built from synthesis. A first attempt at commit
cb7b326 passed the lane (the same figures as below) and then stopped at the
top, whose final netlist held a cell and a net of one name; commit d88a766
renamed the net. The top was then built once more for the egress reset at
commit 45e026d, and ``make signoff`` ran again. Its top run was stopped in
the timing audit (below), which ended the target, and its own checks were
then run by the same commands.

Changes since run r07, each with its reason:

- The top is mapped for area, which brings it under the size bar (43,700
  cells against 45,000).
- One register stands for each sample gate's loads while the trees are
  built, and the gate's registers and lane pin then hang on one strong
  buffer. The sample trees take no delay buffers at their roots. The lanes'
  sample registers come at most 557.2 ps after the port (641.5 ps in run
  r07).
- The assertions in the lane FIFO, chunk control and crossbar wait for the
  first reset, and the egress queue's read side is cleared by the end of an
  acknowledge and by the Ethernet reset ahead of it.

Lane
----

.. code-block:: text

   SIGNOFF PASS iqc_lane: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (mode A, SS)
     - +45.9 ps
   * - hold slack, worst (shift, FF)
     - +16.2 ps
   * - clock latency, skew, port skew, clock slew
     - 210.0 ps, 24.4 ps, 19.6 ps, 27.2 ps
   * - static IR drop
     - 0.13% (limit 1%)
   * - power in the workload (TT)
     - 6.76 mW
   * - line and branch coverage
     - 99.7% and 99.2%
   * - mutants caught, all and control
     - 90% and 75%
   * - DRC violations (kit deck, outside the stock classes)
     - 0
   * - synthesized and placed cells, utilization
     - 26,299 and 30,181, 60.2%

Top
---

The top's run was stopped after 96 minutes in the timing audit of the shift
mode at SS, which checks each port in turn and had reached ``scan_in[93]``
at about 25 s a port; the audits of ``mode_a`` and ``mode_b`` had taken 30
minutes each, whole. Every check that had ended passed:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        20 of 20 items passed
   PASS  rtl          6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: 104286 markers lie in 13 rules that stock blocks break too,
         and are not judged

Not judged: routing, clocks, sdc, constrained, exceptions, levels, goals
and record. A stopped run writes no report, so the figures below were read
from the check folders' own reports.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst (mode A and B, SS)
     - +45.6 ps
   * - hold slack, worst (shift, FF; mode A and B at FF +13.8 ps)
     - +8.2 ps
   * - static IR drop, VDD and VSS
     - 2.8 mV and 3.1 mV of 700 mV (0.40% and 0.44%, limit 2%)
   * - mutants caught, all and control
     - 26 of 30 and 19 of 20 (control survivor: a lane's wait count reload)
   * - lines and branches not covered
     - 5, in constant clamps and one restart branch
   * - synthesized cells, placed cells with taps, utilization
     - 43,700, 91,004, 55.3%


Own checks
----------

Run after the sign-off, by the same commands as ``make signoff``, on the
same final netlists, layouts and parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, lane and top
     - pass: 24 chains of at most 324 flops, 136 chains of at most 356
   * - four-state check, RTL
     - pass at both levels
   * - four-state check, top final netlist
     - fail: ``eth_tvalid``, ``eth_tlast`` and ``eth_tkeep`` unknown from
       133 ns on
   * - SLVT share
     - pass: lane 1.2%, top 3.6%
   * - utilization, outline, channels
     - pass: lane 59.8% at 1.993:1, top 55.3% at 1:1.30, strip 9.94 um,
       lanes 7.96 to 8.00 um apart
   * - flat setup and hold
     - setup +31.8 ps; hold fails at FF, -10.6 ps on 34 endpoints from
       ``u_smp_reg*`` into the lanes' ``u_in.in_data``
   * - insertion delay, skew
     - pass: 557.2 ps (limit 590), 69.1 ps within a level, 61.0 ps for
       ``clk_core`` across the levels
   * - requirement 6, RTL and final netlists
     - pass: switch 1.12 us (A to B) and 0.79 us (B to A), shortest mux
       phase 509 ps
   * - requirement 7, final netlists at TT
     - pass: idle 1.89 mW against 84.20 mW at full load, 2.24%

The flat hold misses come from the lane's timing view. At FF it gives the
lane's internal sample clock latency as 77 ps at the pin's slew, while the
flat session finds the lane's sample registers up to about 30 ps later, so the
top's hold repair, which reads the view, left the sample paths into the
lane short. The sign-off command reads the same view and passes them. The
fix is an ECO that delays the 148 sample nets at the lane pins, and it has
not been run. In the four-state run the lanes' sample clocks stay unknown,
because the clock units' glitch-free mux handshake flops have no reset and
keep each other unknown; ``signoff/pending`` gives the chain from there to
the Ethernet outputs.

