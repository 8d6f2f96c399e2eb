Study: a lane FIFO fill case that also fills with bank queues
=============================================================

The ``fifo_fill`` part of the ``overflow`` run must fill lane 0's FIFO, so
that the lane's write accept and the bad mark of a lost entry are tested.
With the bank queue crossbar of the study branch (``study/bank-queues``,
only ``rtl/iqc_xbar.sv``) the part filled lane 0 only on some seeds, because
the queues drain lane 0's words while the framer reads another set. We
changed the part and ran it on both RTLs.

Change
------

Lane 0 still runs at rate B with all 12 AxCs in category 15, so AxCs 8 to
11 stay in the run. Lanes 1 to 3 now send AxCs 0 to 7 at about 21 bits per
sample instead of the AxCs of bank set 0. Their messages keep the framer
reading every set, so lane 0's words wait for their banks whatever set they
belong to. The length (3 us), the disable under load, the short chunks and
every check of the part are unchanged.

We tried these variants of lanes 1 to 3 first, in scratch copies of the
bench, on seeds 1 to 8 of our simulator. Entries refused on lane 0:

.. list-table::
   :header-rows: 1

   * - lanes 1 to 3
     - current RTL
     - queues
   * - AxCs 0 to 7, noise level 6
     - 91 to 109
     - 0 to 14, fails on seed 5
   * - AxCs 0 to 7, level 20
     - 121 to 133
     - 5 to 16
   * - AxCs 0 to 7, level 60
     - 148 to 191
     - 14 to 28
   * - AxCs 0 to 7, level 90 (chosen)
     - 152 to 182
     - 14 to 36
   * - AxCs 0 to 7, level 120
     - 162 to 197
     - 11 to 39
   * - AxCs 0 to 7, level 150
     - 176 to 212, fails on 1 seed
     - 15 to 36, fails on 3 seeds
   * - AxCs 0 to 7, level 300
     - 224 to 248, fails on 1 seed
     - 17 to 28, fails on every seed
   * - rate B, all 12 AxCs, level 90
     - 137 to 173
     - 17 to 24
   * - AxCs 0 to 7, level 90, 4 us
     - 190 to 237
     - 15 to 49

Above level 90 lanes 1 to 3 lose chunks themselves, for want of a
half-buffer or by a lost entry in their own FIFOs, which the part does not
allow. Level 90 keeps them at the envelope's rate of mode A, as before.
Rate B on lanes 1 to 3 left a few more entries on the worst seed but needs
three more rate switches, and a longer fill did not help the worst seed.

Results
-------

Entries refused on lane 0 over the whole ``overflow`` run, from the fill
monitor, seeds 1 to 8 (``+seed=N``). Each simulator's own seed was set to
the bench seed as well, because in ours the bench seed alone moves only the
main thread's random stream. The sign-off command's simulator was built with
its bench options and the monitor added. Every run passed.

.. list-table::
   :header-rows: 1

   * - RTL, simulator
     - bank set 0 (before)
     - AxCs 0 to 7 (now)
   * - current, ours
     - 67 to 75
     - 152 to 182
   * - current, sign-off command's
     - not run
     - 148 to 180
   * - queues, ours
     - 0 to 10, fails on seeds 1 and 6
     - 14 to 36
   * - queues, sign-off command's
     - 3 to 10 (record Trial: the bank queue crossbar through the flow)
     - 14 to 36

Per seed, now:

.. list-table::
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - current, ours
     - 152
     - 182
     - 154
     - 158
     - 179
     - 163
     - 165
     - 173
   * - current, sign-off command's
     - 156
     - 153
     - 180
     - 148
     - 179
     - 177
     - 178
     - 164
   * - queues, ours
     - 30
     - 34
     - 36
     - 23
     - 30
     - 30
     - 18
     - 14
   * - queues, sign-off command's
     - 32
     - 14
     - 30
     - 32
     - 14
     - 23
     - 32
     - 36

Seeds 9 to 32 of our simulator refused 152 to 199 on the current RTL and
14 to 36 on the queues, and passed. Between 0 and 9 of the refused entries
were closing entries. On the current RTL the first part of ``overflow``
refuses a few of lane 0's entries itself (152 over the run against 145 for
``+test=fifo_fill`` alone, seed 1). On the queues seeds 1 and 6 refused
nothing in the whole run before the change, so there the first part refuses
none on those seeds.

The run is 0.3 to 0.9 us longer than before, 18.6 to 18.9 us on the current
RTL and 19.2 to 19.6 us on the queues. The sign-off command's bench check
passed all 12 runs with the changed bench (``--only bench``).

``make fifo-depth`` on the current RTL gave the same peaks as before in
every run, 8 8 6 6 for ``overflow``, and ended ``OPEN`` on ``fifo_lead``
alone. Its ``overflow`` row does not show the fill of the part, since the
first part already reaches 8 on lanes 0 and 1. With
``FIFO_DEPTH_ABOVE=fifo_fill`` (and ``fifo_lead`` and ``tables`` inside) the
target ended ``OPEN`` again, with the part alone at 8 on lane 0 and 6 on
lanes 1 to 3. The part alone on the queues gave the same peaks in our
simulator. On the current RTL::

    fifo monitor lane0: peak 8 at 1525.2 ns, 1932 writes, 145 refused, 6 of them closing
    fifo monitor lane1: peak 6 at 1302.8 ns, 1001 writes, 0 refused, 0 of them closing

Mutants
-------

Scratch copies of the RTL, with the FIFO's assertions removed as in the
mutant check and without the fill monitor, seeds 1 to 3. The columns marked
now were run in both simulators with the same outcome, the others in ours
only:

.. list-table::
   :header-rows: 1

   * - copy
     - current, before
     - current, now
     - queues, before
     - queues, now
   * - FIFO write accepted while full
     - caught
     - caught
     - passes on seed 2
     - caught
   * - lost entry leaves its chunk good
     - caught
     - caught
     - passes on seed 2
     - caught

The write accepted while full is caught by chunks that decode to no sample
sent and by ``DROP_BAD`` against ``CHUNK_BAD``, the lost entry that leaves
its chunk good by ``DROP_BAD`` against ``CHUNK_BAD`` alone. On the queues
before the change, seed 1 failed both copies only because lane 0 refused no
entry at all. Seed 1 on the queues, the first line from the write accepted
while full and the second from the lost entry left good::

    ERROR 14810.377 ns: lane 0 AxC 5 SEQ_ID 4 first sample 137 count 35 step 0 table 0 coef 0: decoded samples match none sent
    ERROR 19181.500 ns: lane 0 DROP_BAD 27, CHUNK_BAD 30

Not checked
-----------

- The sign-off command's mutant draw was not run on the changed bench, so
  its lane score with this part is not known.
- On the current RTL the first part of ``overflow`` can catch the write
  accepted while full by itself (lane 1 on seed 2 in the sign-off
  command's simulator). The copies were not run on the part alone.
- The gate-level runs, coverage and the rest of sign-off were not run.
- The queue RTL is a scratch copy of the study branch's crossbar on the
  current RTL, not a committed design.
- Seeds above 8 were run only in our simulator, with the scratch bench of
  the variants, which runs the same part.
