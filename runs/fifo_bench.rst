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

Not checked
-----------

- ``fifo_worst`` is not in the sign-off list, which holds its 12 runs.
- The worst case was built for bank set 0 and one signal. Sets 1 and 2 also
  lost entries on release 1.0, and set 1 lost one with the 20-cycle pace.
- Only seed 1 was run.
