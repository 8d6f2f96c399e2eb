Run r19: sign-off of the bench and open-item changes after release 1.1
=======================================================================

``make signoff`` ran once at commit 1cc86a8, from a fresh clone with an
empty ``build/``, at ``SIGNOFF_JOBS=8``: both levels from RTL to GDS, the
top again as the ECO of release 1.0's layout, the sign-off command whole on
each level with ``--record``, and the project's own checks. It took 106
minutes and exited with status 0. Against release 1.1 (commit 5e7910c, run
r16) the commit changes the testbench (``config_sparse`` in the ``config``
run, the lead options of ``fifo_worst`` and the ``fifo_lead`` case), the
fill depth check's handling of ``signoff/pending``, and documents; the RTL,
constraints and flow are unchanged.

Both levels' final DEF, netlist and GDS equal run r16's byte for byte, so
the layout figures of run r16 stand for this run too, and the sign-off
command's recorded figures (``runs/signoff.csv``) came out unchanged.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS iqc_lane: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   PASS  bench        20 of 20 items passed, 145 s
   PASS  frozen       7 of 7 items passed, 367 s
         note: placement: frozen.except allows 461 changes
         note: clock_tree: frozen.except allows 65 changes
   PASS  mutants      2 of 2 items passed, 1432 s
   PASS  clocks       27 of 27 items passed, 4230 s
   PASS  routing      6 of 6 items passed, 4624 s
   SIGNOFF PASS iqc_top: 30 passed; not applicable: antenna, rebuilt,
   faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup and hold slack, worst over modes and corners
     - +50.9 ps, +17.6 ps
     - +85.5 ps, +14.0 ps
   * - lines and branches covered
     - 99.66%, 95.72%
     - 99.84%, 97.05%
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 20 of 20

The top's draw left mutants 4, 6 and 21, as in run r16. The new
``config_sparse`` part catches the change of mutant 6 in AxC 0's copy of
the predictor's term, but the draw's mutant sits in another AxC's copy, and
the ``config`` run passes with it (run record Bench record: settings at a
chunk's end).

Own checks
----------

Every own check passed, and the fill depth check reported its one open
run:

.. code-block:: text

   PASS flat setup slack: worst 50.8 ps (mode_a SS)
   PASS flat hold slack: worst 15.2 ps (mode_a FF)
   PASS requirement 7: idle standard-cell power is 2.52% of mode A full load (at most 15%)
   OPEN fifo depth on fifo_lead (pending): no BENCH PASS; 8 errors, first: ERROR 5191.500 ns: lane 1 AxC 0 epoch 0: 72 of 394 samples never delivered, first at 68; lane 1 reached 8 of 8; lane 3 reached 8 of 8
   OPEN fifo depth: every run passes but fifo_lead, held open in the pending list
   PASS shift power: worst drop on VDD and VSS 0.091% and 0.054% in a lane (at most 1%), 0.256% and 0.504% at the top (at most 2%)

The other own checks (scan shift, four-state reset, outline and
utilization, channels, insertion delay and skew, requirement 6) printed
the same figures as in run r16.

Not run
-------

Release runs
------------

The sign-off command's release runs ran on run r19's build, each with its
own output folder, one after the other.

.. code-block:: text

   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS iqc_lane: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

The lane's took 11.5 minutes. The top's took 78 minutes, most of it in
its clock and routing checks:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4710 s
   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS iqc_top: 31 passed; not applicable: antenna, rebuilt,
   faults

The checkout of run r19 listed one row in ``signoff/pending``,
``fifo_depth:fifo_lead``, a key of the project's own, which the command
does not judge. That item, and the two rows added after the run, stay
open.

Not run
-------

``make handoff`` was not run for this commit, because the layouts equal
run r16's.
