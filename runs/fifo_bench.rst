Lane FIFO worst case in the testbench
=====================================

The ``fifo_worst`` run drives the worst case of the specification's section
Lane FIFO depth through the ports: only the AxCs of bank set 0 run, with one
signal of about 56 bits per sample on every AxC, so a lane with three of them
writes 0.32 entries per ns, the envelope's rate. The chunks close together
and the framer reads set 0 in back-to-back messages. On release 1.0 the run
fails by the loss itself, in the simulator of the project and in the
sign-off command's simulator alike. The lines of the project's simulator:

::

    ERROR 4851.500 ns: lane 0 AxC 0 epoch 0: 216 of 368 samples never delivered, first at 32
    ERROR 4851.500 ns: lane 2 AxC 1 epoch 0: 144 of 368 samples never delivered, first at 140
    ERROR 4851.500 ns: lane 3 AxC 0 epoch 0: 108 of 368 samples never delivered, first at 32
    lane 0: DROP_INPUT 0 CHUNK_BAD 18 DROP_NOBUF 0 DROP_BAD 18
    lane 1: DROP_INPUT 0 CHUNK_BAD 0 DROP_NOBUF 0 DROP_BAD 0
    lane 2: DROP_INPUT 0 CHUNK_BAD 7 DROP_NOBUF 0 DROP_BAD 7
    lane 3: DROP_INPUT 0 CHUNK_BAD 8 DROP_NOBUF 0 DROP_BAD 8
    ERROR 6211.500 ns: lane 0 dropped: DROP_INPUT 0 CHUNK_BAD 18 DROP_NOBUF 0 DROP_BAD 18
    coded bits per sample 55.81 over 2911 samples in 88 messages
    BENCH FAIL

The sign-off command's simulator gave ``CHUNK_BAD`` 10, 0, 17 and 8 for
lanes 0 to 3.

With the framer's message starts at least 20 cycles apart, the run still
loses one entry of lane 0:

::

    ERROR 4951.500 ns: lane 0 AxC 3 epoch 0: 36 of 369 samples never delivered, first at 320
    lane 0: DROP_INPUT 0 CHUNK_BAD 1 DROP_NOBUF 0 DROP_BAD 1
    BENCH FAIL

Cause
-----

The derivation has the three other lanes come first on the victim's bank
once after each read, after which the backlog drains at one entry a cycle.
Here the chunks of all enabled AxCs start together and fill at the same
rate, so their word indices move in step, and a lane's backlog holds runs
of entries for one bank, one from each of its AxCs. After a read the four
lanes' heads want that bank together, and the round robin serves one entry
a cycle among them. The fill monitor of ``make fifo-depth`` showed:

- with the framer's bank reads held off in a scratch run, a peak of 3 on
  every lane,
- with the AxCs of each lane started one sample period (8 ns) apart, a peak
  of 3 with the 20-cycle pace, while release 1.0 still lost entries in some
  of these variants.

The 20-cycle pace therefore covers the derivation's case but not the
aligned one.

Results
-------

Peak occupancy per lane (0 to 3) and the writes refused while full, seed 1:

===============  ==================  ==================
run              release 1.0         20-cycle pace
===============  ==================  ==================
``fifo_worst``   8 3 8 8, 39 lost    8 2 6 8, 1 lost
``workload``     6 6 6 6             6 6 6 6
``workload_b``   5 5 8 5             6 5 5 5
``config``       6 6 5 8             6 6 6 6
``same_signal``  7 6 8 6             6 6 6 6
``overflow``     8 8 6 6             8 8 6 6
===============  ==================  ==================

The ``fifo_fill`` part of the ``overflow`` run fills lane 0's FIFO on both
RTLs and its checks pass. It catches the lane draw's mutants of the FIFO's
write accept and of the lost entry's bad flag, so the lane's score rose from
28 to 29 of 30, and from 17 to 18 of 20 in control logic.

Current RTL
-----------

The current RTL keeps message starts at least 20 cycles apart and has lane L
write word w of a chunk to bank (w + L) mod 4 of its set, so four lanes in
step want four different banks (see the specification's section Lane FIFO
depth). ``fifo_worst`` passes there in each bank set, with no write refused.
Peak occupancy of lanes 0 to 3 from ``make fifo-depth`` with
``FIFO_DEPTH_PLUSARGS=+bank_set=N``, seed 1:

=====  ==============================  ===================
set    release 1.0                     current RTL
=====  ==============================  ===================
0      8 3 8 8, CHUNK_BAD 18 0 7 8     3 2 3 3, no drop
1      8 8 2 8, CHUNK_BAD 9 14 0 4     3 3 2 3, no drop
2      2 6 8 2, CHUNK_BAD 0 0 7 0      2 3 3 2, no drop
=====  ==============================  ===================

With the 20-cycle pace alone, set 1 still lost one entry. ``make fifo-depth``
passes on the current RTL, with no run inside the envelope above 6 and
``overflow`` at 8 on lanes 0 and 1.

The sign-off list still holds 12 runs, so ``fifo_worst`` now runs as the last
part of ``same_signal``, after a fresh reset of the engine. On release 1.0
that run fails by the loss itself, and the 11 other runs pass. The sign-off
command's simulator gave:

::

    fifo_worst: bank set 0
    ERROR 27681.500 ns: lane 0 AxC 0 epoch 0: 180 of 368 samples never delivered, first at 32
    ERROR 27681.500 ns: lane 0 AxC 3 epoch 0: 180 of 368 samples never delivered, first at 32
    ERROR 27681.500 ns: lane 2 AxC 1 epoch 0: 121 of 369 samples never delivered, first at 32
    ERROR 27681.500 ns: lane 3 AxC 0 epoch 0: 108 of 369 samples never delivered, first at 32
    lane 0: DROP_INPUT 0 CHUNK_BAD 14 DROP_NOBUF 0 DROP_BAD 14
    lane 1: DROP_INPUT 0 CHUNK_BAD 0 DROP_NOBUF 0 DROP_BAD 0
    lane 2: DROP_INPUT 0 CHUNK_BAD 11 DROP_NOBUF 0 DROP_BAD 11
    lane 3: DROP_INPUT 0 CHUNK_BAD 8 DROP_NOBUF 0 DROP_BAD 8
    ERROR 29041.500 ns: lane 0 dropped: DROP_INPUT 0 CHUNK_BAD 14 DROP_NOBUF 0 DROP_BAD 14
    BENCH FAIL

Nine AxCs of lanes 0, 2 and 3 lost samples. The project's simulator gave
``CHUNK_BAD`` 11, 0, 5 and 15 for the same run.

With ``fifo_worst`` folded in, ``fifo_fill`` on the current RTL lost no closing
entry, and in the sign-off command's simulator no chunk lost more than one
entry. The lane draw's mutant that sets the bad flag for a refused close
instead of a refused data entry then survived (29 of 30, 17 of 20 in control
logic). ``same_signal`` now also disables every AxC at the start of a core
reset, so that their closes are refused while the FIFOs restart, and requires
every chunk after the reset. That catches the mutant again.

Sign-off figures of the current RTL with the bench of this record:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - current RTL
   * - lane lines, branches
     - 99.66%, 95.72%
     - 99.66%, 95.72%
   * - top lines, branches
     - 99.84%, 97.03%
     - 99.84%, 97.05%
   * - lane mutants, control
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - top mutants, control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The bench check passed on both levels, all 12 runs, in about 9 s of
simulation. The survivors are the ones that the document Testbench lists,
two at the top (the crossbar's write request of lane 2 held on, the lane core
gate request held on) and three in the lane (bit 15 of the next sample
number, the table release count, the counter copy in the mux phase).

Not checked
-----------

- The worst case was built for one signal, with the AxCs of one set started
  together.
- Only seed 1 was run, for ``fifo_worst`` and for the sign-off bench.
- The ``fifo_worst`` part of ``same_signal`` shows no peak of its own in
  ``make fifo-depth``, because the first part of the run reaches 6. Its peak
  comes from ``fifo_worst`` run alone.
