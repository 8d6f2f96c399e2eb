Run r16: release 1.1
====================

``make signoff`` ran once at commit 5e7910c, from a fresh clone with an
empty ``build/``, at ``SIGNOFF_JOBS=8``: both levels from RTL to GDS, the
top as the ECO of release 1.0's layout (run r14), the sign-off command
whole on each level with ``--record``, and the project's own checks. The
builds took 12 minutes and the two sign-off runs about 95 minutes, most of the
top's in its clock and routing checks (the ``clocks`` check ended at
4,580 s and ``routing`` at 4,988 s).

The lane's DEF, netlist and GDS equal release 1.0's, byte for byte, and
the start of the top's ECO equals release 1.0's top. The top's final DEF
equals that of the last ECO attempt of run r14 with the pace flops'
names escaped.

Lane
----

.. code-block:: text

   SIGNOFF PASS iqc_lane: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 461 changes
         note: clock_tree: frozen.except allows 65 changes
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       27 of 27 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS iqc_top: 30 passed; not applicable: antenna, rebuilt,
   faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup and hold slack, worst over modes and corners
     - +50.9 ps (``mode_a`` SS), +17.6 ps (FF)
     - +85.5 ps (SS), +14.0 ps (``shift`` FF)
   * - clock pin slew, worst at TT
     - 27.5 ps
     - 25.9 ps
   * - static IR drop
     - 0.14%
     - 0.44%
   * - lines and branches covered
     - 99.66%, 95.72%
     - 99.84%, 97.05%
   * - mutants caught, all and control
     - 96.7%, 90%
     - 90.0%, 100%
   * - synthesized and placed cells
     - 26,209 and 29,660
     - 45,076 and 77,290
   * - utilization, routed
     - 59.9%
     - 55.4%
   * - power, mode A workload of the testbench, TT
     - 6.68 mW
     - 110.4 mW, memories 96.2 mW
   * - frozen: cells added, removed, resized, moved; nets rerouted
     -
     - 1,667, 461, 0, 0; 3,412

Against release 1.0 (run r13) the top's setup slack fell from +115.4 to
+85.5 ps, on the ECO's framer logic, and its hold slack rose from +12.9 to
+14.0 ps. The lane's draw caught two more mutants than in release 1.0
(the ``fifo_fill`` part). The top's draw caught one fewer: mutant 6, which
release 1.0's draw proved equivalent, was neither caught nor proved here
(``signoff/pending``).

Hand-off views
--------------

``make handoff HANDOFF_RUN=r16`` ran in another fresh clone at commit
0a2b224, which differs from 5e7910c in documents only. It built both levels
and collected 29 files (696 MB) in 13.6 minutes, and its DEFs, netlists,
LEFs, Liberty views, parasitics and GDS files equal run r16's, byte for
byte. The lane's GDS equals release 1.0's hand-off GDS.

Own checks
----------

.. code-block:: text

   PASS: 24 scan chains shifted 748 cycles, longest 324 flops
   PASS: 136 scan chains shifted 820 cycles, longest 360 flops
   PASS: no control output of the lane was unknown in 4000 ns after reset
   PASS: no control output of the top was unknown in 4000 ns after reset
   PASS SLVT share of iqc_top: 3.9% of 77290 cells (at most 35%)
   PASS utilization of iqc_top: 55.0% against 52% (within 4 points)
   PASS flat setup slack: worst 50.8 ps (mode_a SS)
   PASS flat hold slack: worst 15.2 ps (mode_a FF)
   PASS insertion delay: 517.5 ps (clk_sa, mode_a SS), at most 590
   PASS shift insertion delay: 737.4 ps (clk_scan, shift SS), at most 1000
   PASS skew within a level: 29.5 ps in top (clk_core, mode_b SS), at most 80
   PASS clk_core skew across levels: 29.5 ps over 5 levels, at most 100
   PASS requirement 6 on the rtl
   PASS requirement 6 on the netlist
   PASS requirement 7: idle standard-cell power is 2.52% of mode A full load
   PASS fifo depth: no lane FIFO reached 8 inside the envelope
   FAIL shift power: no build/iqc_top/reports/scan_chains.rpt

Every lane FIFO peaked at 6 entries over the runs inside the envelope.
Requirement 6 gave 1,122.2 ns from A to B, 793.4 ns from B to A and a
shortest mux output phase of 509 ps, as in release 1.0; requirement 7
took 84.75 mW at full load and 2.14 mW idle.

The shift power check looked for the full flow's chain report of the top,
which an ECO'd top does not have. With the check pointed at the ECO's
chain report (commit 517b8b8, in ``mk/shift_power.mk`` only), it ran
again on the same build and passed:

.. code-block:: text

   FIGURE shift_power_mw_top 77.635
   PASS shift power: worst drop on VDD and VSS 0.091% and 0.054% in a lane
   (at most 1%), 0.256% and 0.504% at the top (at most 2%)

So ``make signoff`` at 5e7910c itself exits with a failure, on this
check's input path alone; every other part passed.

Release runs
------------

The sign-off command's release runs (``--release``) ran on this build
after the sign-off runs, the lane first (14 minutes, beside the own
checks):

.. code-block:: text

   PASS  record       43 of 43 items passed
   SIGNOFF PASS iqc_lane: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

Then the top (84 minutes):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  record       43 of 43 items passed
   SIGNOFF PASS iqc_top: 31 passed; not applicable: antenna, rebuilt,
   faults

Release 1.1 is made: both levels pass the sign-off command's release bars
on run r16's build.
