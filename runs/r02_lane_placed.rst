Lane through global placement
=============================

The lane at ``ORDER`` 1 was synthesized, floorplanned at 56% and 2:1,
given its power grid, swapped to scan flops, tapped, placed and stitched
into 24 chains (commit b067303; the placed database is unchanged from the
first run of this RTL, which the content stamps confirm).

.. code-block:: text

   mode mode_a, slow corner, placement parasitics, ideal clocks, 5% derate
   clock         period_ps   worst_ps     tns_ps  failing
   clk_core           1000      176.4        0.0        0
   clk_ring          10000     3502.6        0.0        0
   clk_smp            1017        9.5        0.0        0
   cells          28108, and 1094 taps
   core           130.19 x 65.34 um
   utilization    57.9 %

Mode B gives +338.5 ps on clk_smp. The floorplan and scan targets pass:
utilization within 4 points of 56%, aspect 0.500, SLVT 0.9% of cells, pins
on their sides (40 west, 181 east, 47 north, 98 south), layers M2 to M6,
chains of 203 to 324 flops with one clock each (18 on clk_smp, 5 on
clk_ring, 1 on clk_core). The placed, stitched netlist is proved equal to
the RTL by the equivalence job.

The mode A margin of 9.5 ps on clk_smp before any clock tree is thin. The
worst paths run through the predictor's stage 1 partial products, so the
clock tree and its skew will decide whether the 8-cycle loop holds after
routing. The die is 132.4 x 67.5 um against the first estimate of 122 x 61
um, because synthesis gave 4,187 um2 of cells against the planned 4,200
um2 of placed cells, before scan and repair.

Not run: clock tree, routing, hold, sign-off timing with parasitics.
