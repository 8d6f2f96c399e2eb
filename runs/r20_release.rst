Run r20: release 1.2
====================

``make signoff`` ran once at commit b4e1537, from a fresh clone with an
empty ``build/``, at ``SIGNOFF_JOBS=8``: both levels from RTL to GDS
through the whole flow, the sign-off command whole on each level with
``--record``, and the project's own checks. The builds took 13 minutes,
the lane's sign-off run 12 and the top's 117, most of it in the top's
timing audits (``clocks`` ended at 6,482 s), and the own checks 8.

Against release 1.1 (commit 5e7910c, run r16) the commit brings the
crossbar's bank queues (design review R3-2), the packer's restart mark
(R3-3), 48 scan chains of the top's own, spare cells added in the stitch
stage, the ``fifo_fill`` change of the ``overflow`` run, and the top's
utilization target on the held outline. The top is implemented again from
its RTL on the released floorplan, and the lane again with the packer fix,
so neither layout is release 1.1's. Both final DEFs equal those of an
earlier build in the working tree from the same RTL, constraints and flow,
byte for byte.

Lane
----

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 716 s
   PASS  rtl          6 of 6 items passed, 744 s
   SIGNOFF PASS iqc_lane: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   PASS  bench        20 of 20 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 1475 s
         note: survivor 4 (all): rtl/iqc_fifo.sv:266: 'rd_state == RD_RUN' inverted ...
         note: survivor 5 (all): rtl/iqc_pred.sv:254: u_lane1.u_pred.close[7] stuck at 1 ...
         note: survivor 21 (all): rtl/iqc_top_reset.sv:30: u_reset.u_core_lane.d stuck at 1
   PASS  slack        54 of 54 items passed, 2130 s
   PASS  ir           2 of 2 items passed, 4727 s
   PASS  clocks       27 of 27 items passed, 6482 s
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

``frozen`` has nothing to judge, since the top is no longer an ECO of a
start layout.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup slack, worst (``mode_a`` SS)
     - +56.1 ps
     - +31.4 ps
   * - hold slack, worst
     - +12.6 ps (``shift`` FF), +17.4 ps in function (FF)
     - +5.1 ps (``shift`` FF, ``scan_in[48]`` into lane 2), +13.2 ps in
       function (FF)
   * - clock pin slew, worst at TT
     - 23.6 ps
     - 36.9 ps
   * - static IR drop
     - 0.13%
     - 0.44%
   * - lines and branches covered
     - 99.66%, 95.72%
     - 99.84%, 97.13%
   * - mutants caught, all and control
     - 96.7%, 90%
     - 90.0%, 100%
   * - synthesized and placed cells
     - 26,365 and 30,106
     - 66,492 and 109,936
   * - utilization, routed (layout checks)
     - 59.8%
     - 58.9%
   * - power, mode A workload of the testbench, TT
     - 6.81 mW
     - 115.7 mW, memories 96.7 mW

Against release 1.1 the top's setup slack fell from +85.5 to +31.4 ps. Its
worst path runs through the framer's 32-bit message count. Its shift hold
slack fell from +14.0 to +5.1 ps, at lane 2's scan input, and functional
hold from +15.6 to +13.2 ps. The top's own cells rose from 45,076 to 66,492
after synthesis, of which the queues' 4,608 flops and their logic are most.
The lane's setup rose from +50.9 to +56.1 ps. In run r20 the top's draw
left mutant 5 undecided, whose proof ended at its 20 s CPU limit; two
partial runs of the same draw on a less loaded machine and the top's
release run proved it equivalent.

Own checks
----------

.. code-block:: text

   PASS: 24 scan chains shifted 748 cycles, longest 324 flops
   PASS: 144 scan chains shifted 894 cycles, longest 397 flops
   PASS SLVT share of iqc_top: 3.0% of 109936 cells (at most 35%)
   PASS utilization of iqc_top: 58.9% against 55.1% (within 4 points)
   PASS flat setup slack: worst 30.7 ps (mode_a SS)
   PASS flat hold slack: worst 13.9 ps (mode_a FF)
   PASS insertion delay: 556.5 ps at u_lane0/u_reset.u_core_sync.stage[0]$_DFF_P_/CLK (clk_core, mode_b SS), at most 590
   PASS shift insertion delay: 715.1 ps at u_lane1/u_ring.cfg_table[333]$_DFFE_PP_/CLK (clk_scan, shift SS), at most 1000
   PASS clk_core skew across levels: 38.7 ps over 5 levels (clk_core, mode_b SS), ...
   PASS requirement 6 on the rtl
   PASS requirement 6 on the netlist
   PASS requirement 7: idle standard-cell power is 2.14% of mode A full load (at most 15%)
   PASS fifo depth: no lane FIFO reached 8 inside the envelope
   PASS shift power: worst drop on VDD and VSS 0.084% and 0.050% in a lane (at most 1%), 0.256% and 0.504% at the top (at most 2%)

The run ended at 00:52 after 150 minutes, with exit status 0. Lane FIFO
peaks from ``make fifo-depth`` were 3 2 3 3 in ``fifo_worst``, 3 3 2 3 in
``fifo_lead`` and at most 6 in the runs of the sign-off list.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran on run r20's build, each
level with its own ``--out`` (``build/signoff/release_iqc_lane`` and
``release_iqc_top``), the lane at ``-j 8`` in 14 minutes and the top at
``-j 10`` in 112 minutes, one after the other:

.. code-block:: text

   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS iqc_lane: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1117 s
         note: survivor 4 (all): rtl/iqc_fifo.sv:266: 'rd_state == RD_RUN' inverted ...
         note: survivor 21 (all): rtl/iqc_top_reset.sv:30: u_reset.u_core_lane.d stuck at 1
   PASS  routing      6 of 6 items passed, 6720 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The top's release run proved mutant 5 equivalent, so its draw caught 28 of
30. ``make handoff HANDOFF_RUN=r20`` from a second clean checkout of commit
b4e1537 built 29 files, whose DEFs, netlists, LEFs, Liberty, SPEF and GDS
equal run r20's byte for byte.

CI from a fresh clone with an empty HOME failed on the release commit's
successor 3a25424 in the placement check (the top's placed utilization of
57.3% against the freeze's 52%, and the spare flops counted as unswapped
and unchained scan flops), and passed on commit e77bdc9, which fixes the
check, in 18 minutes.

Not checked
-----------

- The top's clock tree was not tuned for insertion: the first build of the
  queues in the trial reached 645 ps at global route, and this one 542 ps
  at the flow's final report and 556.5 ps flat, within the budget of
  590 ps with 33.5 ps to spare. The tree builder's result moved by about
  60 ps between builds that differed only in the number of scan ports.
