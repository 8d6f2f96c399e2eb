Study: bank queues between the lane FIFOs and the banks
=======================================================

The crossbar of release 1.1 keeps three slots per lane in lane order, and
only the head competes for the banks. Design review row R3-2 shows where
this breaks inside the envelope: with one signal on the AxCs of a set and
lanes 1 and 3 about two words ahead, twelve chunks want one bank for a
whole word period, the lanes that wait for it also hold back their words
for the other banks, and ``fifo_lead`` loses 13 entries of lanes 1 and 3.

We tried a crossbar in which a lane's words for a free bank are written
while its words for a busy bank wait. Only ``rtl/iqc_xbar.sv`` changes, and
its ports, the bank map and the framer stay as they are. The study is an
RTL candidate for a later release of the top, not a change to release 1.1.
Its RTL is on the branch ``study/bank-queues`` (commit d79a6b2, on top of
commit c5e5047), and ``rtl/`` of the main line is unchanged.

Design
------

The three slots per lane are kept and still set the lane FIFO pops. Their
head no longer waits for bank grants. It moves on in one cycle to the
lane's bank queues once the queues of its words have room:

- Each lane has four queues of four words, one per bank position of a set
  (bank mod 4), shared by the three sets. A queued word holds its set, its
  row within the lane's part of the bank, and its data, 72 bits.
- Each bank serves the heads of the four lanes' queues of its position
  that want it, round robin from the lane it served last. A framer read
  still blocks the whole set.
- An entry's two words go to an even and an odd queue and are written
  independently, so a two-word entry no longer waits for both banks in one
  cycle.

Two writes of one lane to one bank word always pass through one queue, so
they stay in order. A word of a dropped chunk therefore never lands on top
of a later chunk's word in the same half-buffer.

A kept chunk's closing entry sets a fence when it moves on. The fence
holds, for each of the lane's four queues, the number of words queued up
to and including the close. Every word of the chunk was queued before its
close and the queues drain in order, so the chunk has landed once all four
counts reach zero, and ``landed`` is raised then. Fences reach zero in the
order they are set, so each lane keeps them in a ring of four and lands
one a cycle. A closing entry waits in the head slot while the ring is full.

An assertion in the crossbar checks that no framer read finds a word of
its row still queued. It fired on a scratch copy in which the fence was
ignored and the queues drained only from two words up (``fifo_lead`` and
``workload``, exit status 1). With the fence restored and the same slow
drain, chunks wait and never arrive, and the assertion stays quiet.

Sizing
------

From the specification's section Lane FIFO depth: a word period at the
envelope is 9.2 cycles, message starts are at least 20 cycles apart and a
read closes a set for 8 cycles.

- In the worst case all twelve chunks of a set write one bank position in
  one word period, three words from each lane (four at rate B, where a lane
  has four AxCs in a set). A read can take 8 of those 9.2 cycles, so nearly
  all of a lane's burst is still queued when the burst moves on to the next
  position. A queue holds one lane's whole burst, so 4 words.
- The same position is wanted again four word periods (36.7 cycles) later.
  In that time at most two reads start, so the bank is free for at least
  20 cycles and drains the 12 words before the next burst.
- A lane closes the chunks of AxCs in step within a few samples. Four
  fences cover the three AxCs of a set at rate A. At rate B a closing
  entry can wait for a fence while earlier chunks land.

A probe bound into the crossbar in scratch runs (not committed) showed a
queue peak of 3 in ``fifo_worst``, ``fifo_lead`` and the worst leads of
each set's sweep, with no wait for room, and 4 in the workload runs. The
head waited for a full queue in at most 201 cycles of a run (``overflow``)
and for a fence in at most 34 (``switch``, ``same_signal``), and no lane
FIFO peak rose because of it.

Results
-------

Runs of the simulator with the FIFO fill monitor, seed 1, on the RTL of
commit c5e5047 (current) and of the branch (queues). Peak occupancy of
lanes 0 to 3 and entries refused while full:

.. list-table::
   :header-rows: 1

   * - run
     - current
     - queues
   * - ``workload``
     - 6 6 6 6
     - 6 6 6 6
   * - ``workload_b``
     - 6 5 5 5
     - 5 5 5 5
   * - ``tables``
     - 4 4 4 4
     - 4 4 4 4
   * - ``lowlevel``
     - 6 5 6 6
     - 6 5 6 6
   * - ``switch``
     - 6 6 6 6
     - 6 6 6 6
   * - ``resets`` (seeds 1, 2, 3)
     - 6 6 6 6
     - 6 6 6 6
   * - ``config``
     - 6 6 6 6
     - 6 6 5 5
   * - ``config_sparse``
     - 1 1 1 1
     - 1 1 1 1
   * - ``framer``
     - 6 6 5 6
     - 6 6 5 6
   * - ``same_signal``
     - 6 6 6 6, 1 refused by the reset
     - 6 6 6 6, 1 refused by the reset
   * - ``fifo_worst``, set 0
     - 3 2 4 3
     - 3 2 3 3
   * - ``fifo_worst``, set 1
     - 3 3 2 3
     - 3 3 2 3
   * - ``fifo_worst``, set 2
     - 2 3 3 2
     - 2 3 3 2
   * - ``fifo_lead``
     - 7 8 2 8, 14 refused, fails
     - 3 3 2 3, 127 messages
   * - ``overflow``
     - 8 8 6 6, 79 refused
     - 6 6 6 6, fails

Every run passes on the queues but ``overflow``. Its ``fifo_fill`` part
drives lane 0 at twice the envelope to fill its FIFO, and expects lost
entries. With the queues the top pops lane 0 in every cycle in which its
head slot can move on, the FIFO peaks at 6, and the bench reports::

    ERROR 18661.500 ns: lane 0 FIFO refused no entry: CHUNK_BAD 0
    ERROR 18661.500 ns: lane 0: 0 runs of samples never delivered for 0 chunks dropped

``make fifo-depth`` on the branch (``signoff/pending`` as at commit c5e5047)
therefore fails twice, once as intended::

    FAIL fifo depth on fifo_lead: the run passes, so its pending row must go
    FAIL fifo depth on overflow: no BENCH PASS; 2 errors, first: ERROR 18661.500 ns: lane 0 FIFO refused no entry: CHUNK_BAD 0; lane 0 reached only 6 of 8

``make xcheck`` passes on the branch.

Lead sweep of ``fifo_worst`` in each bank set: lanes 1 and 3 ahead by 0 to
300 lane cycles in steps of one, and the odd and upper lanes ahead by 0 to
38 cycles each in steps of two (2,103 runs). The current RTL's figures come
from the same sweep in the document Own checks, section Lanes out of step,
on the same grid (the upper lanes alone ahead there are left out):

.. list-table::
   :header-rows: 1

   * - sweep
     - set
     - current, runs with loss
     - current, runs at 8
     - queues, highest peak per lane
   * - odd lead 0 to 300
     - 0
     - 98 of 301
     - 151
     - 3 2 3 3
   * - odd lead 0 to 300
     - 1
     - 85 of 301
     - 152
     - 3 3 2 3
   * - odd lead 0 to 300
     - 2
     - 18 of 301
     - 53
     - 2 3 3 2
   * - odd and upper lead
     - 0
     - 54 of 400
     - 87
     - 3 2 3 3
   * - odd and upper lead
     - 1
     - 57 of 400
     - 88
     - 3 3 2 3
   * - odd and upper lead
     - 2
     - 6 of 400
     - 21
     - 2 3 3 2

With the queues every run of the sweep passes, none loses or refuses an
entry, and the peaks are those of the lanes in step at every lead. The
sweep ran on commit 4dfec81, whose fences shift on each landing. Sixty of
its runs (every twelfth of the first 720) were repeated on the ring of
fences and gave the same logs. The table above and the probe runs are of
the ring.

Synthesis
---------

The top was synthesized with the project's script and the lane's current
slow view, and the crossbar alone with the same libraries and goal (its
own timing is not meaningful there, only its size):

.. list-table::
   :header-rows: 1

   * - design
     - RTL
     - cells
     - registers
     - area (um2)
   * - ``iqc_top``
     - current
     - 45,134
     - 12,873
     - 36,543.7
   * - ``iqc_top``
     - queues
     - 66,471
     - 17,793
     - 39,303.5
   * - ``iqc_xbar``
     - current
     - 10,007
     - 2,452
     - 1,551.9
   * - ``iqc_xbar``
     - queues
     - 29,670
     - 7,372
     - 4,248.5

The change adds 2,760 um2 (7.6% of the top's standard cells), mostly the
4,608 flops of the queues. The estimate misses the clock by 21 ps in both,
on the same path from a lane's ``clk_sel_b`` into its clock unit. The
worst path of the crossbar runs from a queue count through the bank grant
and the queue count of the next cycle into a new fence, at -35 ps
(-69 ps while the fences were shifted on each landing). The current
crossbar's worst was -49 ps, from slot to slot. Paths into the banks'
input registers have 205 ps of slack.

Not checked
-----------

- Nothing beyond synthesis: no placement, clock tree, routing or sign-off,
  no netlist simulation, no equivalence and no run in the sign-off
  command's simulator. The top would have to be implemented again, with
  about 4,900 more flops in the channel between the lanes and the banks.
- ``fifo_fill`` can no longer fill a lane FIFO from the ports, so the
  lane's FIFO write accept and the bad flag of a lost entry lose the runs
  that caught their mutants. A new fill case or another way to reach a
  full FIFO is needed before the bench can pass.
- A queue is shared by the three sets, so a head held by a read of its set
  also holds the lane's words for that position in the other sets, for up
  to 8 cycles. No run showed a higher peak for it, but the case is not
  derived.
- A chunk can now land some cycles after its last word, while unrelated
  words ahead of its fence drain. No run lost a chunk for want of a
  half-buffer, but the per-AxC limit of the framer order was not derived
  again.
- The specification (Lane FIFO depth, bank access) and the interface
  (Bank access) still describe the in-order crossbar, and the sweep used
  seed 1 only.
