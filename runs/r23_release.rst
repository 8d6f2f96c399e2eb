Run r23: release 1.4
====================

Release 1.3 merged three or more changes of one ``ENABLE`` bit that
reached the sample side in one configuration transfer. The ring side marks
an AxC whose bit fell and rose, or rose and fell, since the last flip of
the update toggle, and the sample side holds the middle value for one round
of the interleave. A mark holds one middle value, so a bit that changed
three times looked like one that changed twice. Writes share a transfer
during the 3 or 4 ring cycles of the wake handshake, and during a switch or
a reload. A fall, rise and fall of an enabled AxC in consecutive ring
cycles then left its open chunk open across the first fall, and no chunk
started from sample number 0.

We now refuse an ``ENABLE`` write that would change a marked bit again
before the transfer (done clear, nothing changed), as ``CTRL`` and
``COMMIT`` writes are refused while their first change is under way
(commit a11dfdc, seven lines in the ring node). Software retries it, and
the retry reaches the sample side in a transfer of its own. The
``enable_pairs`` part of ``config`` gained fall, rise and fall of lane 0
AxC 4 and rise, fall and rise of lane 1 AxC 6 in consecutive ring cycles,
with each AxC sending throughout (commit a25bb46).

``make signoff`` ran once at commit 7f7e992, from a fresh clone with an
empty ``build/``, at ``SIGNOFF_JOBS=8``. It took 3 hours 20 minutes: the
builds 19 minutes (beside a build in the working tree and the hand-off's),
the lane's sign-off run 17, the top's 153 (``routing`` ended at 9,145 s)
and the own checks 12. Both levels are implemented again
from their RTL on the held floorplans. A build in the working tree from the
same RTL, constraints and flow (commit a11dfdc) gave the same final DEF,
netlist, GDS, LEF and Liberty of both levels, byte for byte.

Lane
----

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1022 s
         note: survivor 11 (all): rtl/iqc_pack.sv:234: bit 2 of a constant inverted in 'seq[a]' ...
         note: survivor 90 (control): rtl/iqc_lane_ring.sv:377: u_ring.send stuck at 1 ...
   SIGNOFF PASS iqc_lane: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2878 s
   PASS  clocks       27 of 27 items passed, 8459 s
   PASS  routing      6 of 6 items passed, 9145 s
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane, r21
     - lane, r23
     - top, r21
     - top, r23
   * - setup slack, worst (``mode_a`` SS)
     - +49.7 ps
     - +51.0 ps
     - +80.7 ps
     - +73.5 ps
   * - hold slack, worst
     - +15.3 ps (``shift`` FF)
     - +14.1 ps (``shift`` FF)
     - +5.0 ps (``shift`` FF)
     - +15.7 ps (FF, function and shift)
   * - hold slack in function (FF)
     - +18.2 ps
     - +17.5 ps
     - +15.6 ps
     - +15.7 ps
   * - clock pin slew, worst at TT
     - 25.9 ps
     - 23.3 ps
     - 27.6 ps
     - 27.6 ps
   * - static IR drop
     - 0.13%
     - 0.14%
     - 0.44%
     - 0.44%
   * - lines and branches covered
     - 99.68%, 95.91%
     - 99.68%, 95.91%
     - 99.72%, 96.56%
     - 99.72%, 96.56%
   * - mutants caught, all and control
     - 90.0%, 85%
     - 93.3%, 85%
     - 90.0%, 90%
     - 90.0%, 90%
   * - synthesized and placed cells
     - 26,619 and 30,061
     - 26,629 and 30,513
     - 75,191 and 120,939
     - 74,841 and 119,839
   * - utilization, routed (layout checks)
     - 60.2%
     - 60.5%
     - 60.8%
     - 60.7%
   * - power, mode A workload of the testbench, TT
     - 6.79 mW
     - 6.86 mW
     - 116.1 mW
     - 116.5 mW

The lane's mutant 20 (AxC 9's rise mark held) no longer survives:
``config`` catches it, because the held mark makes a later ``ENABLE``
write to AxC 9 a refused third change. The top's survivors are run r21's.
The top's shift hold, +5.0 ps at lane 2's scan input in run r21, is +15.7
ps here. We changed nothing in the flow for it, so the gain comes from the
new placement.

Own checks
----------

.. code-block:: text

   PASS: 24 scan chains shifted 762 cycles, longest 331 flops
   PASS: 144 scan chains shifted 954 cycles, longest 427 flops
   PASS SLVT share of iqc_lane: 1.8% of 30513 cells (at most 35%)
   PASS SLVT share of iqc_top: 4.2% of 119839 cells (at most 35%)
   FAIL utilization of iqc_lane: 60.5% against 56% (within 4 points)
   FAIL utilization of iqc_top: 60.7% against 56.7% (within 4 points)
   PASS flat setup slack: worst 45.7 ps (mode_a SS)
   PASS flat hold slack: worst 15.2 ps (mode_a FF)
   PASS insertion delay: 542.9 ps at u_lane1/u_fifo.storage[7][10]$_DFFE_PP_/CLK (clk_sa, mode_a SS), at most 590
   PASS shift insertion delay: 758.4 ps at u_lane1/u_fifo.storage[7][10]$_DFFE_PP_/CLK (clk_scan, shift SS), at most 1000
   PASS requirement 7: idle standard-cell power is 2.33% of mode A full load (at most 15%)
   PASS fifo depth: no lane FIFO reached 8 inside the envelope
   PASS shift power: worst drop on VDD and VSS 0.068% and 0.049% in a lane (at most 1%), 0.256% and 0.504% at the top (at most 2%)

The run ended with exit status 2, from the layout checks alone. The
lane's scan-swapped netlist fills 56.3% of its held core, as in release
1.3, and ``make area-by-kind`` on this build gives what the layout steps
add: on the lane fan-out rebuffering 1.81 points, the clock tree 1.02,
hold 0.85, logic rebuilt by repair 0.51 and port buffers 0.32; at the top
rebuffering 2.50, hold 0.81, slew, load and wire-length repair 0.37 and
the clock tree 0.21. Both rows stay in ``signoff/pending``. Lane FIFO peaks
from ``make fifo-depth`` equal run r21's, at most 6 inside the envelope,
and the copy monitor flagged no late copy.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran on run r23's build, each
level with its own ``--out`` (``build/signoff/release_iqc_lane`` and
``release_iqc_top``), one after the other. The lane's, at ``-j 8``, took
20 minutes, beside the tail of the own checks:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1195 s
   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS iqc_lane: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

A first release run of the top, at ``-j 12``, was stopped before its
clock, exception, constraint, SDC and routing checks ended; every check
that had ended had passed. It was run again alone on the same build at
``-j 12`` and took 161 minutes, with the same five mutant survivors as run
r23's draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1082 s
   PASS  sdc          34 of 34 items passed, 8888 s
   PASS  routing      6 of 6 items passed, 9656 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Hand-off and CI
---------------

``make handoff HANDOFF_RUN=r23`` from a second clean checkout of commit
7f7e992 built 29 files in 19 minutes (beside run r23's builds), and the
same target on run r23's build gave a manifest with equal checksums for
all 29. CI from a fresh clone of commit 7f7e992 with an empty HOME passed
in 23 minutes, beside run r23's top sign-off.

Checks on release 1.3
---------------------

The new part was run on release 1.3's ring node with the new testbench.
In the project's simulator ``enable_pairs`` fails at seeds 1 to 4 and
``config`` at seed 1, and in the sign-off command's simulator
(``--only bench``) ``config`` fails and the other 19 runs pass:

.. code-block:: text

   ERROR 42041.500 ns: enable triple 0: lane 0 AxC 4 sent no chunk after the rise
   ERROR 42041.500 ns: enable triple 1: lane 1 AxC 6 sent no chunk after rise 0

All three writes of each triple return with done set there. With the
refusal, the third write of each returns once with done clear and is
accepted about 80 ns after its first try. The simulator seed does not move
the part. ``+pair_spacing`` of 1, 2, 3 and 5 moved the triples by whole
ring cycles in scratch runs, which passed on release 1.4 and failed on
release 1.3.

A probe outside the bench then wrote a rise and a fall of one AxC in
consecutive ring cycles while six ``ENABLE`` writes that change nothing
kept the sample side awake, on each lane twice. The two writes then reach
the sample side in two copies one ring cycle apart, which at rate B is 7.4
lane cycles against a round of 12. One of the four rate B trials opened
no chunk, at simulator seeds 1 and 2. The limit is listed in the bench
notes and was not changed.

Not checked
-----------

- No layout was tried to bring the routed utilization under the
  tolerance (run r22 holds the trials).
- The ECO route for the mend was not tried, because the new layout met
  every limit of the sign-off command.
