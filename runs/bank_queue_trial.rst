Trial: the bank queue crossbar through the flow
===============================================

We took the crossbar of the bank queue study (branch
``study/bank-queues``, commit d9208e4) through the
sign-off command's bench and coverage, and through the unchanged flow from
its RTL to global route, without the ECO start. The lane was built from the
same commit. The flow ran at 4 threads. Nothing was routed in detail and no
sign-off timing was run.

Bench
-----

Eleven of the twelve runs pass in the sign-off command's simulator.
``overflow`` passes there, since its ``fifo_fill`` part loses 3 entries of
lane 0 (``CHUNK_BAD`` 3, ``DROP_BAD`` 3), against 51 on the current RTL in
the same simulator. ``same_signal`` fails in its core reset part::

    ERROR 7511.817 ns: lane 0 AxC 4 first sample 0: chunk open across the core reset at 7131 ns delivered

The same error comes at some seeds on the current RTL as well, so it is not
new with the queues, but it comes more often with them. Runs of
``same_signal`` with the error, by seed:

.. list-table::
   :header-rows: 1

   * - simulator, seeds
     - current RTL
     - queues
   * - sign-off command's, 1 to 48
     - 4 (15, 22, 25, 28)
     - 11 (1, 3, 7, 15, 22, 23, 24, 29, 40, 41, 47)
   * - ours, 1 to 24
     - 1 (8)
     - 4 (2, 4, 16, 19)

In our simulator seed 12 also loses a chunk of lane 1 AxC 3 for want of a
half-buffer (``DROP_NOBUF`` 1) inside the envelope, with the same log on
both RTLs. The first error was traced later to the lane's packer, which can
clear a chunk's bad mark in the cycle after a FIFO restart (design review
R3-3); the queues change when samples meet that cycle. The second has not
been traced.

Coverage
--------

The coverage check needs every run to pass, so it stopped at
``same_signal``. We left that run out in a scratch copy of the design file.
The other eleven runs reach 99.84% of lines (1,273 of 1,275) and 97.13% of
branches (473 of 487). No line or branch of the crossbar is left uncovered.
The uncovered lines and branches are the same as on the current RTL (the
default item of the FIFO's write state machine and 13 guard arms).

Layout to global route
----------------------

The reference is release 1.0's RTL through the same flow, which is the
start database of release 1.1's ECO. Cells exclude taps and macros. Slack is
the worst over modes, setup at SS and hold at FF, from the stage reports.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 RTL
     - queues
   * - synthesized cells, registers
     - 44,259, 12,868
     - 65,546, 17,793
   * - placed cells, utilization
     - 59,301, not reported
     - 85,911, 57.3%
   * - setup after placement (ideal clocks)
     - not reported
     - +44.5 ps
   * - cells, utilization after the clock tree
     - 71,152, 54.9%
     - 97,402, 59.0%
   * - setup, hold after the clock tree
     - +74.2, +20.0 ps
     - +53.5, +20.0 ps
   * - cells, utilization at global route
     - 76,084, 55.3%
     - 110,233, 59.7%
   * - setup, hold at global route
     - +88.3, +20.0 ps
     - +45.4, +20.0 ps
   * - global route overflow
     - 0
     - 0
   * - ``clk_core`` sinks, insertion at SS (mean, max)
     - 11,732, 513 and 534 ps
     - 16,657, 611 and 645 ps
   * - hold, slew and wire length buffers at global route
     - 7,825, 3,244, 614
     - 11,831, 7,048, 3,001

Timing converges, with 20.7 ps less setup slack than the reference after
the clock tree and 42.9 ps less at global route. Two limits of our own are
missed at global route:

- The core tree reaches 645 ps, over the insertion budget of 590 ps in the
  specification (Insertion delay and skew), with 4,925 more sinks than the
  reference.
- The outline check of the layout checks reads 59.3% against 52% within 4
  points, on the outline that was fixed at RTL freeze.

The worst crossbar paths at global route (``mode_a``, SS, on a fresh global
route of the stage's database, without repair) start at the queue counts:

.. list-table::
   :header-rows: 1

   * - slack
     - from
     - to
   * - +47.1 ps
     - ``u_xbar.queue_count[15]``
     - ``u_bank5.access_q``
   * - +48.2 ps
     - ``u_xbar.queue_count[9]``
     - ``u_xbar.fence[61]``
   * - +56.8 ps
     - ``u_xbar.queue_count[3]``
     - ``u_xbar.queue[3747]``
   * - +56.9 ps
     - ``u_xbar.fence_first[0]``
     - ``u_chunk_ctl.half_state[28]``
   * - +58.6 ps
     - ``u_xbar.queue_count[45]``
     - ``u_xbar.second[479]``

The worst path of the top stays in the chunk controller (+45.4 ps).

The queue flops were placed around the memories rather than in the channel
beside the lanes. Of the 4,608 queue flops, 20% are west of the first
memory column, 57% between the two columns and 23% east of them, round the
egress queue. Each queue serves one bank position in all three sets, so its
flops spread over the height of both columns. The slew and wire length
buffers at global route are more than twice the reference's.

Filling a lane FIFO from the ports
----------------------------------

With the queues a lane FIFO fills when one queue takes the lane's whole
stream while reads keep its head's set closed. A lane whose AxCs code at one
rate closes their chunks together and writes each word index to one bank
position at a time, so its words pass through one queue at a time. That
queue drains at most one word a cycle, and not while a read holds its head.
With the framer held off there are no reads and the queues drain, so a held
framer makes a fill less likely (all lanes at rate B and 58 bits per sample
refused 5 entries in all with the framer held for 2 us, against 35 without).

In the sign-off command's simulator the ``fifo_fill`` part as it stands
fills lane 0 on seeds 1 to 8, but it refuses only 3 to 10 entries. In ours
it refuses 0 to 10, and none on seeds 1 and 6. Two changes of the part give
a fill with margin on seeds 1 to 8 of both simulators, and both also pass on
the current RTL (seeds 1 to 4, ours).

.. list-table::
   :header-rows: 1

   * - ``fifo_fill`` in ``overflow``, entries refused on lane 0
     - ours
     - sign-off command's
     - current RTL, ours
   * - as it stands
     - 0 to 10 (fails on 2 seeds)
     - 3 to 10
     - 69 to 75
   * - lane 0 at rate A, AxCs 0 to 7 in category 15
     - 87 to 110
     - 87 to 115
     - 290 to 297
   * - lanes 1 to 3 send AxCs 0 to 7 instead of set 0
     - 14 to 36
     - 14 to 36
     - 152 to 182

The second change keeps lane 0 at rate B and so keeps AxCs 8 to 11 in the
run. In scratch copies of the RTL, a FIFO write accepted while full and a
lost entry that does not mark its chunk bad each failed the run in our
simulator with both changes on seeds 1 to 3. The first was caught by the
bench's own checks also with the FIFO's assertions removed, as the mutant
check runs it. The part as it stands let that copy pass on seed 2.
The bench is unchanged.

Not checked
-----------

- Detailed routing, sign-off timing, gate-level runs, mutants and
  equivalence of the queue crossbar.
- The cause of the ``same_signal`` errors, on either RTL.
- The paths above were timed on a new global route, not on the flow's own,
  whose report lists only the worst path of each group.
