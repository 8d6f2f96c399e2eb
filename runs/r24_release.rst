Run r24: release 1.5
====================

Release 1.4 held the middle value of a marked ``ENABLE`` bit for one round
of the interleave after the configuration copy, but nothing kept the next
copy out of that round. While the sample side is awake the ring side sent at
every configuration write, and at rate B a round (12 lane cycles, 16.3 ns)
is longer than a ring cycle. A copy that arrived during the round set the
bit from the ring side's value and dropped the change to the last value.
After a rise and a fall that reached the sleeping sample side in one copy,
a rise in the next ring cycles then left the fall unseen (the first chunk
ran on to 32 samples and no second chunk from sample number 0 followed),
and writes of the same value in the next ring cycles often ended the
middle value before the AxC's slot, so it got no chunk. At rate A the round
(8.1 ns) ends before the next ring edge, so only rate B was hit.

The sample side now acknowledges a copy with marks only when the round has
ended, and after a send that carried marks the ring side sends again only
once that acknowledge has returned (commit 8ab1a91, the ring node alone).
The reload of the switch sequence waits on the same condition. No copy can
then land in the round at either rate, whatever the clock ratio, and the
writes of the next 4 ring cycles reach the sample side together in the
next copy. The ``enable_pairs`` part of ``config`` gained rise, fall and
rise of lane 2 AxC 4 and a rise and fall of lane 3 AxC 6 at rate B after a
quiet ring (commit 1f0e955).

``make signoff`` ran once at commit ede5a37, from a fresh clone with an
empty ``build/``, at ``SIGNOFF_JOBS=8``. It took 3 hours 19 minutes: the
builds 20 minutes, the lane's sign-off run 20, the top's 151 (``routing``
ended at 8,970 s) and the own checks 28. Both levels are implemented again
from their RTL on the held floorplans. A build of the lane in the working
tree from the same RTL, constraints and flow (commit 8ab1a91) met timing
in the sign-off command's timing group.

Lane
----

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1143 s
         note: survivor 90 (control): rtl/iqc_lane_ring.sv:382: u_ring.send stuck at 1 ...
   SIGNOFF PASS iqc_lane: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2099 s
   PASS  sdc          34 of 34 items passed, 8313 s
   PASS  routing      6 of 6 items passed, 8970 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane, r23
     - lane, r24
     - top, r23
     - top, r24
   * - setup slack, worst (``mode_a`` SS)
     - +51.0 ps
     - +53.9 ps
     - +73.5 ps
     - +80.0 ps
   * - hold slack, worst
     - +14.1 ps (``shift`` FF)
     - +10.1 ps (``shift`` FF)
     - +15.7 ps (FF, function and shift)
     - +4.3 ps (``shift`` FF)
   * - hold slack in function (FF)
     - +17.5 ps
     - +15.7 ps
     - +15.7 ps
     - +15.8 ps
   * - clock pin slew, worst at TT
     - 23.3 ps
     - 23.2 ps
     - 27.6 ps
     - 32.1 ps
   * - static IR drop
     - 0.14%
     - 0.15%
     - 0.44%
     - 0.44%
   * - lines and branches covered
     - 99.68%, 95.91%
     - 99.68%, 95.97%
     - 99.72%, 96.56%
     - 99.72%, 96.59%
   * - mutants caught, all and control
     - 93.3%, 85%
     - 93.3%, 85%
     - 90.0%, 90%
     - 90.0%, 90%
   * - synthesized and placed cells
     - 26,629 and 30,513
     - 26,706 and 30,236
     - 74,841 and 119,839
     - 75,080 and 123,386
   * - utilization, routed (layout checks)
     - 60.5%
     - 60.2%
     - 60.7%
     - 61.0%
   * - power, mode A workload of the testbench, TT
     - 6.86 mW
     - 6.79 mW
     - 116.5 mW
     - 116.6 mW

Both draws keep run r23's survivors (lane 11, 17, 90, 96 and 97, top 7,
21, 26, 92 and 100). The lane's 90 now also shortens the ring side's wait
for the acknowledge to one ring cycle, which at the specified clocks still
ends after the round of the middle value (testbench notes). The top's
shift hold fell from +15.7 to +4.3 ps, at a scan input of the crossbar's
queue (``scan_in[124]`` to ``u_xbar.queue[4107]``), with no change to the
flow, so it comes from the new placement.

Own checks
----------

.. code-block:: text

   PASS: 24 scan chains shifted 762 cycles, longest 331 flops
   PASS: 144 scan chains shifted 954 cycles, longest 427 flops
   PASS SLVT share of iqc_lane: 1.3% of 30236 cells (at most 35%)
   PASS SLVT share of iqc_top: 4.0% of 123386 cells (at most 35%)
   FAIL utilization of iqc_lane: 60.2% against 56% (within 4 points)
   FAIL utilization of iqc_top: 61.0% against 56.7% (within 4 points)
   PASS flat setup slack: worst 53.2 ps (mode_a SS)
   PASS flat hold slack: worst 15.9 ps (mode_a FF)
   PASS insertion delay: 554.4 ps at u_lane2/u_ring.cfg_table[187]$_DFFE_PP_/CLK (clk_sb, mode_b SS), at most 590
   PASS shift insertion delay: 674.6 ps at u_lane1/u_ring.cfg_table[187]$_DFFE_PP_/CLK (clk_scan, shift SS), at most 1000
   PASS requirement 7: idle standard-cell power is 2.29% of mode A full load (at most 15%)
   PASS fifo depth: no lane FIFO reached 8 inside the envelope
   PASS shift power: worst drop on VDD and VSS 0.078% and 0.060% in a lane (at most 1%), 0.256% and 0.504% at the top (at most 2%)

The run ended with exit status 2, from the layout checks alone. ``make
area-by-kind`` on this build gives the scan-swapped lane netlist 56.4% of
its held core, and what the layout steps add: on the lane fan-out
rebuffering 1.77 points, the clock tree 0.93, hold 0.80, port buffers 0.32
and logic rebuilt by repair 0.10; at the top rebuffering 2.84, hold 0.74,
slew, load and wire-length repair 0.32, the clock tree 0.24, spare cells
and port buffers 0.10. Both rows stay in ``signoff/pending``. Lane FIFO
peaks from ``make fifo-depth`` are at most 6 inside the envelope, as in
run r23.

Release runs
------------

``signoff run signoff/iqc_lane.toml --release`` ran on run r24's build
with its own ``--out`` (``build/signoff/release_iqc_lane``) at ``-j 8``:
SIGNOFF PASS in 14 minutes, with the same five survivors as the lane's
draw in ``make signoff``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 813 s
   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS iqc_lane: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

The top's release run on this build has not been run to its end. At about
2 hours 40 minutes it did not fit in the time left after ``make signoff``,
so it is open.

Hand-off and CI
---------------

``make handoff HANDOFF_RUN=r24`` from a second clean checkout of commit
ede5a37 built 29 files in 28 minutes (beside run r24's builds), and the
same target on run r24's build gave a manifest with equal checksums for
all 29. Run r24's manifest names the commit with ``-dirty``, because
``--record`` had rewritten ``runs/signoff.csv`` in that checkout. CI from a
fresh clone of commit c584ce0 with an empty HOME passed in 19 minutes.

Checks on release 1.4
---------------------

The new cases were run on release 1.4's ring node with the new testbench.
In the project's simulator ``enable_pairs`` fails at seeds 1 to 4 and
``config`` at seed 1, and in the sign-off command's simulator (``--only
bench``) ``config`` fails and the other 16 runs pass:

.. code-block:: text

   ERROR 54761.500 ns: enable quiet 0, repeated: lane 2 AxC 4 sent no chunk after rise 0
   ERROR 54761.500 ns: enable quiet 1: lane 3 AxC 6 sent no chunk after the rise with its slot 0 lane cycles back
   ERROR 54761.500 ns: enable quiet 1: lane 3 AxC 6 sent no chunk after the rise with its slot 9 lane cycles back

The rise, fall and rise whose refused third write is posted again when it
returns passes on release 1.4, because the bench's retry is accepted about
80 ns later, after the round. Only the run that repeats the third write in
each of the next five ring cycles puts a copy inside the round. With the
mended ring node ``enable_pairs`` seeds 1 to 4 and ``config`` seed 1 pass
in the project's simulator, and every run passes in the sign-off command's.

Not checked
-----------

- The top's release run on release 1.5 (above).
- No layout was tried to bring the routed utilization under the
  tolerance (run r22 holds the trials).
- The ECO route for the mend was not tried, because the new layout met
  every limit of the sign-off command.
- Two ``ENABLE`` writes that reach an awake sample side in two copies one
  ring cycle apart carry no marks, so the new wait does not apply to them,
  and at rate B an AxC enabled only between them can still miss its slot
  (testbench notes, limits).
