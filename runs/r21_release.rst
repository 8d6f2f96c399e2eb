Run r21: release 1.3
====================

``make signoff`` ran once at commit b94c846, from a fresh clone with an
empty ``build/``, at ``SIGNOFF_JOBS=8``: both levels from RTL to GDS
through the whole flow, the sign-off command whole on each level with
``--record``, and the project's own checks. It took 3 hours 15 minutes,
longer than run r20's 150 minutes because CI and a second clean build ran
beside it for part of the time. The builds took 21 minutes, the lane's
sign-off run 20 and the top's 144, most of it in the top's timing audits
(``clocks`` ended at 8,083 s), and the own checks 10.

Against release 1.2 (commit b4e1537, run r20) the commit brings the
restart abort in the lane's packer and predictor, the ``ENABLE`` marks and
the counter copy's acknowledge in the lane's ring node, the crossbar's
per-set queue outputs with a fence per AxC, the narrowed ``eth_tkeep``
allowance, the top's scan chain length and utilization target, and the new
bench parts. Both levels are implemented again from their RTL on the held
floorplans. Both final DEFs equal those of an earlier build in the working
tree from the same RTL, constraints and flow, byte for byte.

Lane
----

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1198 s
         note: survivor 11 (all): rtl/iqc_pack.sv:234: bit 2 of a constant inverted in 'seq[a]' ...
         note: survivor 97 (control): rtl/iqc_lane_ring.sv:400: u_ring.count_copy stuck at 1 ...
   SIGNOFF PASS iqc_lane: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   PASS  bench        20 of 20 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 2335 s
   PASS  slack        54 of 54 items passed, 3569 s
   PASS  ir           2 of 2 items passed, 6198 s
   PASS  clocks       27 of 27 items passed, 8083 s
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup slack, worst (``mode_a`` SS)
     - +49.7 ps
     - +80.7 ps
   * - hold slack, worst
     - +15.3 ps (``shift`` FF), +18.2 ps in function (FF)
     - +5.0 ps (``shift`` FF), +15.6 ps in function (FF)
   * - clock pin slew, worst at TT
     - 25.9 ps
     - 27.6 ps
   * - static IR drop
     - 0.13%
     - 0.44%
   * - lines and branches covered
     - 99.68%, 95.91%
     - 99.72%, 96.56%
   * - mutants caught, all and control
     - 90.0%, 85%
     - 90.0%, 90%
   * - synthesized and placed cells
     - 26,619 and 30,061
     - 75,191 and 120,939
   * - utilization, routed (layout checks)
     - 60.2%
     - 60.8%
   * - power, mode A workload of the testbench, TT
     - 6.79 mW
     - 116.1 mW, memories 96.6 mW

Against release 1.2 the top's setup slack rose from +31.4 to +80.7 ps and
its shift hold stayed at +5.0 ps. The top's own cells rose from 66,492 to
75,191 after synthesis, most of them the selects of the queues' per-set
outputs, and its flops from 17,793 to 19,053. The lane's setup fell from
+56.1 to +49.7 ps.

Own checks
----------

.. code-block:: text

   PASS: 24 scan chains shifted 762 cycles, longest 331 flops
   PASS: 144 scan chains shifted 954 cycles, longest 427 flops
   PASS SLVT share of iqc_top: 5.0% of 120939 cells (at most 35%)
   FAIL utilization of iqc_lane: 60.2% against 56% (within 4 points)
   FAIL utilization of iqc_top: 60.8% against 56.7% (within 4 points)
   PASS flat setup slack: worst 44.1 ps (mode_a SS)
   PASS flat hold slack: worst 16.5 ps (mode_a FF)
   PASS insertion delay: 522.4 ps at u_sync_core_active3.stage[0]$_DFF_P_/CLK (clk_core, mode_b SS), at most 590
   PASS shift insertion delay: 743.4 ps at u_lane1/u_ring.cfg_table[130]$_DFFE_PP_/CLK (clk_scan, shift SS), at most 1000
   PASS requirement 6 on the rtl
   PASS requirement 6 on the netlist
   PASS requirement 7: idle standard-cell power is 2.30% of mode A full load (at most 15%)
   PASS fifo depth: no lane FIFO reached 8 inside the envelope
   PASS shift power: worst drop on VDD and VSS 0.087% and 0.057% in a lane (at most 1%), 0.256% and 0.504% at the top (at most 2%)

The run ended with exit status 2, from the layout checks alone. Both
levels' routed utilization lies just over the 4 points that the layout
checks allow above the target: the lane's scan-swapped netlist of release
1.3 fills 56.3% of its held core (55.7% at freeze) and the routed lane
60.2%, and the top's 56.7% and 60.8%. Both rows stand in
``signoff/pending``. Lane FIFO peaks from ``make fifo-depth`` were 3 2 3 3
in ``fifo_worst``, 3 3 2 3 in ``fifo_lead``, 5 5 5 5 in ``fifo_same``,
6 5 6 5 in ``fifo_same_mixed``, 6 6 6 6 in ``fifo_same_a`` and at most 6 in
the runs of the sign-off list. The copy monitor flagged no late copy.

Hand-off
--------

``make handoff HANDOFF_RUN=r21`` from a second clean checkout of commit
b94c846 built 29 files in 16 minutes, and the same target on run r21's
build gave a manifest with equal checksums for all 29, so the DEFs,
netlists, LEFs, Liberty, SPEF and GDS of the hand-off equal run r21's byte
for byte.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran on run r21's build, each
level with its own ``--out`` (``build/signoff/release_iqc_lane`` and
``release_iqc_top``), one after the other. The lane's, at ``-j 8``, took
14 minutes:

.. code-block:: text

   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS iqc_lane: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

The top's, at ``-j 10``, took 110 minutes, with the same five mutant
survivors as run r21's draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1504 s
   PASS  routing      6 of 6 items passed, 6592 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

CI
--

CI from a fresh clone with an empty HOME, with the sign-off command's
coverage and mutant checks now in it, passed on commit 5c82453 in 31.5
minutes while run r21's top sign-off ran beside it, and on commit bc59689
in 19.8 minutes beside the tail of that run.

Checks on release 1.2
---------------------

The checks added for release 1.3 were run on release 1.2 in the project's simulator, and the
runs of the design description also in the sign-off command's simulator
(``--only bench``). Both fail ``resets`` (seeds 1 to 3), ``config`` and
``same_signal`` and pass the other seven runs. For example:

.. code-block:: text

   ERROR 3941.500 ns: core reset: DROP_BAD of lane 0 6, chunks open at the FIFO restart reached the top
   ERROR 4011.500 ns: core reset: CHUNK_BAD of lane 0 went from 0 to 6
   ERROR 4431.500 ns: core reset: lane 0 AxC 0 SEQ_IDs 1 to 2 after it, 1 of them missing
   ERROR 4431.500 ns: core reset: lane 0 AxC 1 sample sent 100 ns after the release never delivered
   ERROR 8361.500 ns: AxC 4 core reset: DROP_BAD of lane 0 1, chunks open at the FIFO restart reached the top
   ERROR 23481.500 ns: closing core reset: DROP_BAD of lane 1 7, chunks open at the FIFO restart reached the top
   ERROR 9171.500 ns: enable pair 0: lane 0 AxC 2 sent no chunk after the rise
   ERROR 9171.500 ns: enable pair 4: lane 0 AxC 6 sent no chunk after the rise

In ``resets`` each of lanes 0 to 2 drops 6 chunks, one for each AxC, and
counts 6 or 7 as bad. In the sign-off command's simulator, with a reset
time of its own per seed, they drop 5 or 6 and count 6 to 10 as bad. All six
enable pairs fail, each also with messages whose samples match none sent,
because the old chunk goes on under the old numbering. ``enable_pairs``
with ``+pair_spacing=3``, 4 or 8 passes there.

``make fifo-depth`` with simulator seed 1 fails on the new runs alone, with
these peaks for lanes 0 to 3 and results:

===================  ===========  ====================================
run                  peak         result
===================  ===========  ====================================
``fifo_same``        8 6 8 8      entries lost, samples never delivered
``fifo_same_mixed``  8 8 7 6      entries lost, samples never delivered
``fifo_same_a``      8 8 6 7      no entry lost, FIFOs full
``counter_copy``     4 4 4 4      10 late copies a lane
===================  ===========  ====================================

Over simulator seeds 1 to 8 ``fifo_same`` lost entries in 7 and passed at
seed 8 (peaks 6 6 5 6). Over seeds 1 to 4 ``fifo_same_mixed`` lost entries
in 3 and filled lane 0 (at rate A) to 8 in the fourth, and ``fifo_same_a``
filled at least one FIFO to 8 at every seed without losing an entry. Each
takes about 10 s in the project's simulator and 130 us of simulated time.
In ``counter_copy`` the monitor flags 10 copies a lane, taken 3.7 to 5.7 ns
after the snapshot changed, of 27 or 28 late snapshots and 41 pauses:

.. code-block:: text

   ERROR 9736.500 ns: copy monitor lane0: DROP_INPUT snapshot 0 copied 5.656 ns after it changed, under the safe 5.932 ns
   copy monitor lane0: safe time 5.932 ns, 139 copies of a new value, 41 sample clock pauses, 28 late snapshots, 10 copied late

The monitor also flags two late copies each of lanes 1 and 3 in ``resets``,
after the ring reset and after all resets together, at rate A. Lane 1
counted no pause under 20 ns there, so its sample clock had stopped for
longer, which only its gate does, and a snapshot after a gated stop comes
at any phase of the ring clock. It flags one copy each of lanes 0 and 1 in ``same_signal``,
at the sample reset that starts its ``fifo_worst`` part with every lane at
rate B. The other runs show no late copy.


Not checked
-----------

- The own checks' utilization tolerance was not changed, and no layout
  was tried to bring the routed utilization under it.
- The top's shift hold slack of +5.0 ps at lane 2's scan input was not
  widened.
