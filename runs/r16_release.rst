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
(``tb/pending``).

Hand-off views
--------------

``make handoff HANDOFF_RUN=r16`` ran in another fresh clone at commit
0a2b224, which differs from 5e7910c in documents only. It built both levels
and collected 29 files (696 MB) in 13.6 minutes, and its DEFs, netlists,
LEFs, Liberty views, parasitics and GDS files equal run r16's, byte for
byte. The lane's GDS equals release 1.0's hand-off GDS.

Not yet recorded
----------------

The project's own checks of this run and the sign-off command's release
runs (``--release``) on both levels were still running when this record
was written.
