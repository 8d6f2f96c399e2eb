Whole sign-off after the clock slew, shift skew and shift hold fixes
====================================================================

``make signoff`` ran at commit 350a06c, with the fixes for run r09's two
failed checks. The lane's layout is the one of runs r08 and r09 (the same
final database, byte for byte). The top was built again from synthesis;
its netlist was unchanged, and its stages from the clock tree on gave a
new layout. The bench of this commit holds the lane gate checks that run
r09 did not have yet.

Changes since run r09:

- After the tree is built, every clock buffer that drives register clock
  pins above 60 ps at SS, as estimated before routing, is made stronger
  step by step (40 buffers).
- The test clock's inputs of the five scan muxes get delay buffers up to
  the latest of them (9 to 19 buffers each, all five within 3 ps at SS
  before routing, against 0.58 ns apart in run r09).
- The shift mode checks no hold through the lanes' ``core_active``
  outputs, whose synchronizer flops load their scan input while the
  enable is held.

The flow's own figures of the final layout (extracted, before sign-off):

.. list-table::
   :header-rows: 1

   * - figure
     - run r09
     - run r10
   * - worst setup, mode A and B, SS
     - +3.2 ps
     - +56.8 ps
   * - worst hold, FF
     - +9.4 ps
     - +12.5 ps
   * - repair of the routed layout
     - 86 cells, hold -0.8 to +9.4 ps
     - 193 cells, hold -7.2 to +12.5 ps
   * - spread of the top's registers, SS: core, Ethernet, ring
     - 44.9, 90.4, 48.4 ps
     - 33.4, 44.4, 66.6 ps
   * - cells with taps, utilization
     - 91,885, 55.4%
     - 95,610, 55.9%

Lane
----

.. code-block:: text

   SIGNOFF PASS iqc_lane: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

The figures equal run r09's, with mutants now at 93.3% and 85% in control.

Top
---

.. code-block:: text

   PASS  slack        54 of 54 items passed
   FAIL  clocks       24 of 27 items passed
         fail slew/mode_a/TT: 94.456 ps (at most 60),
              u_clk_unit3.u_sync_b.stage[0]$_DFF_P_/CLK; 54 of 12868 pins over
         fail slew/mode_b/TT: 94.456 ps (at most 60)
         fail slew/shift/TT: 94.456 ps (at most 60)
   PASS  constrained  26 of 26 items passed
   PASS  sdc          34 of 34 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF FAIL iqc_top (not signed off): 28 passed; failed: clocks; not
   applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run r09
     - run r10
   * - setup slack, worst (SS)
     - +11.6 ps
     - +58.7 ps
   * - hold slack, worst
     - -32.2 ps (shift, SS)
     - +9.5 ps (shift, FF)
   * - clock pin slew, worst at TT
     - 127.9 ps, 105 pins over 60
     - 94.5 ps, 54 pins over 60
   * - shift port skew at SS
     - 0.741 ns (limit 0.5)
     - 0.456 ns
   * - static IR drop
     - 0.44%
     - 0.44%
   * - mutants caught, all and control
     - 93.3% and 100%
     - 93.3% and 100%
   * - synthesized and placed cells, utilization
     - 43,863 and 80,118, 55.6%
     - 43,863 and 82,583, 55.9%

The slew misses are on the leaves that carry the clock units' handshake
registers (up to 94.5 ps), on lane 0's sample branch (38 loads on one
buffer) and on one long Ethernet leaf. Their buffers were made stronger
where the slew before routing read above 60 ps at SS, but the routed slew
at TT came out up to about twice that estimate. A trial build that
judged at 40 ps and also copied each slow leaf's buffer for its far loads
left 62 routing violations (5 of them shorts) and was not landed; its
first form, a second buffer behind the first, had put a core register at
594.6 ps, past the insertion budget.

Own checks
----------

The make target was stopped once the top's run had ended, and the project's
own checks were run by the same commands as in ``make signoff``, on the same
final netlists, layouts and the sign-off runs' parasitics (they had been
started while the top's timing audits were still running).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, lane and top
     - pass: 24 chains of at most 324 flops, 136 of at most 356
   * - four-state check, RTL and top final netlist
     - pass at both levels and on the netlist
   * - SLVT share
     - pass: lane 1.2%, top 4.5%
   * - utilization, outline, channels
     - pass: lane 59.8% at 1.993:1, top 55.5% at 1:1.30, strip 9.94 um,
       lanes up to 8.00 um apart
   * - flat setup and hold
     - pass: +45.5 ps and +16.8 ps
   * - insertion delay, skew
     - insertion 560.4 ps (pass), ``clk_core`` across the levels 39.9 ps
       (pass), skew within the top 86.1 ps on ``clk_ring`` (fail, limit 80)
   * - requirement 6, RTL and final netlists
     - pass: switch 1.12 us (A to B) and 0.79 us (B to A), shortest mux
       phase 509 ps
   * - requirement 7, final netlists at TT
     - pass: idle 2.08 mW against 85.79 mW of standard cells, 2.42%

The ring skew runs from the ring reset synchronizer at 474.3 ps to
``u_ring.node_out[33]`` at 560.4 ps. The flow raises the ring tree's early
leaves before routing but leaves its late ones, up to 70 ps over its mean,
as they are.
