Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(0.63 V, 100 C) with 5% derate and the specified uncertainty; before the
clock tree the clocks are ideal, so hold is not judged. Overflow counts
congested gcells after one global route of the placed design. The DRC count
is the router's own after detailed routing, and for whole sign-off runs also
the kit's deck, whose markers in the classes that stock blocks break too are
not counted. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `r01 <r01_lane_order.rst>`_
     - b96b49b
     - lane, ORDER 1 to 3
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 26,271 / 31,604 / 35,487
     - 4,186 / 4,913 / 5,532
   * - `r02 <r02_lane_placed.rst>`_
     - b067303
     - lane
     - global placement, scan stitched
     - +9.5 (clk_smp, mode A)
     - 0
     - not run
     - 0
     - not run
     - 28,108 + 1,094 taps
     - 4,922
   * - `r03 <r03_top_placed.rst>`_
     - 411a938
     - top
     - global placement, scan stitched
     - -142.9 (clk_core)
     - -41,323
     - not run
     - 0
     - not run
     - 58,387 + 12,923 taps
     - 8,602
   * - `r03 <r03_top_placed.rst>`_
     - b067303
     - top
     - global placement, scan stitched
     - +113.8 (clk_core)
     - 0
     - not run
     - 0
     - not run
     - 59,228 + 13,006 taps
     - 9,458
   * - `r04 <r04_lane_routed.rst>`_
     - d85c9af
     - lane
     - detailed route, fill, GDS
     - +38.8 (clk_smp, mode A)
     - 0
     - +16.9 at FF
     - 0
     - 0 (router)
     - 31,275 with taps
     - 5,120

   * - `r05 <r05_lane_signoff.rst>`_
     - a4128b6
     - lane
     - whole sign-off
     - +45.9 (mode A, SS)
     - 0
     - +16.2 at FF
     - 0
     - 0 (kit deck)
     - 30,181 placed
     - 5,088

   * - `r06 <r06_top_cts_trial.rst>`_
     - not landed
     - top
     - global route (trial)
     - -496.3 (clk_sa, mode A)
     - not summed
     - -113.5 at FF (clk_sa)
     - 0
     - not run
     - 95,499 with taps
     - not summed

   * - `r07 <r07_top_routed.rst>`_
     - 98a1622
     - top
     - detailed route, fill, GDS, sign-off stopped in its timing audit
     - +40.9 (clk_core, mode A)
     - 0
     - +13.9 at FF
     - 0
     - 0 (router and kit deck)
     - 93,694 with taps
     - 11,511

   * - `r08 <r08_signoff.rst>`_
     - cb7b326
     - lane
     - whole sign-off, SIGNOFF PASS
     - +45.9 (clk_smp, mode A)
     - 0
     - +16.2 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 30,181 placed
     - 5,088

   * - `r08 <r08_signoff.rst>`_
     - d88a766
     - top
     - whole sign-off, stopped in the shift timing audit
     - +45.6 (clk_core, mode A)
     - 0
     - +8.2 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 91,004 with taps
     - 11,181

   * - `r09 <r09_signoff.rst>`_
     - 96b4636
     - lane
     - whole sign-off, SIGNOFF PASS
     - +45.9 (clk_smp, mode A)
     - 0
     - +16.2 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 30,181 placed
     - 5,088

   * - `r09 <r09_signoff.rst>`_
     - 96b4636
     - top
     - whole sign-off, SIGNOFF FAIL (slack, clocks)
     - +11.6 (a crossing's bound, mode A)
     - 0
     - -32.2 at SS (shift)
     - 0
     - 0 (router and kit deck)
     - 80,118 placed
     - 11,026

   * - `r10 <r10_signoff.rst>`_
     - 350a06c
     - lane
     - whole sign-off, SIGNOFF PASS
     - +45.9 (clk_smp, mode A)
     - 0
     - +16.2 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 30,181 placed
     - 5,088

   * - `r10 <r10_signoff.rst>`_
     - 350a06c
     - top
     - whole sign-off, SIGNOFF FAIL (clocks)
     - +58.7 (mode A)
     - 0
     - +9.5 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 82,583 placed
     - 11,314

   * - `r11 <r11_signoff.rst>`_
     - 1b2484d
     - lane
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +50.9 (clk_smp, mode A)
     - 0
     - +17.6 at FF
     - 0
     - 0 (router and kit deck)
     - 29,660 placed
     - 5,060

   * - `r11 <r11_signoff.rst>`_
     - 1b2484d
     - top
     - whole sign-off from a clean checkout, SIGNOFF FAIL (clocks: one
       port skew item)
     - +105.1 (mode A)
     - 0
     - +13.3 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 76,077 placed
     - 10,746

   * - `r12 <r12_signoff.rst>`_
     - 5ae54ac
     - lane
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +50.9 (clk_smp, mode A)
     - 0
     - +17.6 at FF
     - 0
     - 0 (router and kit deck)
     - 29,660 placed
     - 5,060

   * - `r12 <r12_signoff.rst>`_
     - 5ae54ac
     - top
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - +115.4 (mode A)
     - 0
     - +12.9 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 76,084 placed
     - 10,722

   * - `r13 <r13_release.rst>`_
     - 52ac120
     - lane
     - release 1.0: whole sign-off from a clean checkout, SIGNOFF PASS;
       release run SIGNOFF PASS
     - +50.9 (clk_smp, mode A)
     - 0
     - +17.6 at FF
     - 0
     - 0 (router and kit deck)
     - 29,660 placed
     - 5,060

   * - `r13 <r13_release.rst>`_
     - 52ac120
     - top
     - release 1.0: whole sign-off from a clean checkout, SIGNOFF PASS;
       release run SIGNOFF PASS (second attempt; the first ended at a full disk)
     - +115.4 (mode A)
     - 0
     - +12.9 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 76,084 placed
     - 10,722
   * - `r14 <r14_eco.rst>`_
     - 4c491ea to e211736
     - top, ECO of release 1.0
     - five ECO attempts on release 1.0's routed top; the last passed frozen
       and equiv
     - +61.0 (stage report, mode A)
     - 0
     - +16.4
     - not run
     - 0 (router)
     - 352 cone cells, 461 swept, 360 spare
     - not run
   * - `r15 <r14_eco.rst>`_
     - e211736
     - both levels
     - ``make signoff`` from a clean checkout: lane SIGNOFF PASS; the top
       failed parasitics on the 15 nets of the new flops and the run was
       stopped
     - +88.1 (mode A; sign-off's slack check of the same layout in r14)
     - 0
     - +13.7 at FF
     - 0
     - 0 (router and kit deck)
     - not counted
     - not counted
   * - `r16 <r16_release.rst>`_
     - 5e7910c
     - lane
     - release 1.1: whole sign-off from a clean checkout, SIGNOFF PASS;
       release run SIGNOFF PASS; layout equal to release 1.0's
     - +50.9 (clk_smp, mode A)
     - 0
     - +17.6 at FF
     - 0
     - 0 (router and kit deck)
     - 29,660 placed
     - 5,060
   * - `r16 <r16_release.rst>`_
     - 5e7910c
     - top
     - release 1.1: whole sign-off from a clean checkout of the ECO of
       release 1.0, frozen included, SIGNOFF PASS; release run SIGNOFF PASS
     - +85.5 (mode A)
     - 0
     - +14.0 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 77,290 placed
     - 10,836
   * - `r19 <r19_signoff.rst>`_
     - 1cc86a8
     - lane
     - whole sign-off from a clean checkout after bench changes, SIGNOFF
       PASS; release run SIGNOFF PASS; layout equal to run r16's
     - +50.9 (clk_smp, mode A)
     - 0
     - +17.6 at FF
     - 0
     - 0 (router and kit deck)
     - 29,660 placed
     - 5,060
   * - `r19 <r19_signoff.rst>`_
     - 1cc86a8
     - top
     - whole sign-off from a clean checkout, frozen included, SIGNOFF
       PASS; release run SIGNOFF PASS; layout equal to run r16's; the lane
       FIFO's lead case open
     - +85.5 (mode A)
     - 0
     - +14.0 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 77,290 placed
     - 10,836
   * - `r20 <r20_release.rst>`_
     - b4e1537
     - lane
     - release 1.2: implemented again with the packer's restart mark,
       whole sign-off from a clean checkout, SIGNOFF PASS; release run
       SIGNOFF PASS (record 43 of 43)
     - +56.1 (mode A)
     - 0
     - +12.6 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 30,106 placed
     - 5,084
   * - `r20 <r20_release.rst>`_
     - b4e1537
     - top
     - release 1.2: the bank queues, implemented again from the RTL on the
       released floorplan, whole sign-off from a clean checkout, SIGNOFF
       PASS; release run SIGNOFF PASS (record 43 of 43)
     - +31.4 (mode A)
     - 0
     - +5.1 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 109,936 placed
     - 14,801
   * - `r21 <r21_release.rst>`_
     - b94c846
     - lane
     - release 1.3: restart abort, ENABLE marks and the counter copy's
       acknowledge, implemented again, whole sign-off from a clean
       checkout, SIGNOFF PASS; release run SIGNOFF PASS (record 43 of
       43); routed utilization 0.2 points over the layout checks' tolerance
     - +49.7 (mode A)
     - 0
     - +15.3 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 30,061 placed
     - 5,120
   * - `r21 <r21_release.rst>`_
     - b94c846
     - top
     - release 1.3: per-set bank queue outputs, implemented again from the
       RTL on the held floorplan, whole sign-off from a clean checkout,
       SIGNOFF PASS; release run SIGNOFF PASS (record 43 of 43); routed
       utilization 0.1 points over the layout checks' tolerance
     - +80.7 (mode A)
     - 0
     - +5.0 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 120,939 placed
     - 16,712
   * - `r22 <r22_utilization_trials.rst>`_
     - a77367f
     - lane, 15 trial layouts
     - final, not signed off (utilization trials)
     - +29.6 to +66.6 (mode A)
     - 0
     - +6.2 to +14.1 at FF
     - 0
     - not counted
     - about 30,000 placed
     - 5,095 to 5,204 with taps (final reports; run r21 5,122)
   * - `r22 <r22_utilization_trials.rst>`_
     - a77367f
     - top, 7 trial layouts
     - global route (utilization trials)
     - +29.2 to +61.8 (mode A)
     - 0
     - repaired to +10 or +20 at FF
     - 0
     - not routed
     - up to 138,793 with taps (run r21 133,966)
     - 62,281 to 62,973 with lanes, memories and taps (run r21 62,378)
   * - `r23 <r23_release.rst>`_
     - 7f7e992
     - lane
     - release 1.4: refusal of a third ENABLE change in one transfer,
       implemented again, whole sign-off from a clean checkout, SIGNOFF
       PASS; release run SIGNOFF PASS (record 43 of 43); routed
       utilization 0.5 points over the layout checks' tolerance
     - +51.0 (mode A)
     - 0
     - +14.1 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 30,513 placed
     - 5,144
   * - `r23 <r23_release.rst>`_
     - 7f7e992
     - top
     - release 1.4: implemented again against the new lane views, whole
       sign-off from a clean checkout, SIGNOFF PASS; release run SIGNOFF
       PASS (record 43 of 43); routed utilization just over the layout
       checks' tolerance
     - +73.5 (mode A)
     - 0
     - +15.7 at FF
     - 0
     - 0 (router and kit deck)
     - 119,839 placed
     - 16,672
   * - `r24 <r24_release.rst>`_
     - ede5a37
     - lane
     - release 1.5: no configuration copy within the round of a middle
       value, implemented again, whole sign-off from a clean checkout,
       SIGNOFF PASS, release run SIGNOFF PASS (record 43 of 43); routed
       utilization 0.2 points over the layout checks' tolerance
     - +53.9 (mode A)
     - 0
     - +10.1 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 30,236 placed
     - 5,125
   * - `r24 <r24_release.rst>`_
     - ede5a37
     - top
     - release 1.5: implemented again against the new lane views, whole
       sign-off from a clean checkout, SIGNOFF PASS; release run not run to
       its end; routed utilization just over the layout checks' tolerance
     - +80.0 (mode A)
     - 0
     - +4.3 at FF (shift)
     - 0
     - 0 (router and kit deck)
     - 123,386 placed
     - 16,904

The layout pictures are made by the flow's picture step from each level's
DEF and reduced in size for this folder. ``iqc_lane_placed.png`` and
``iqc_top_placed.png`` show the placed levels (runs r02 and r03, commit
b067303). ``iqc_lane_routed.png`` and ``iqc_top_routed.png`` show the
routed levels of run r24 (release 1.5, commit ede5a37). The sign-off
command's recorded figures of run r24 are in ``signoff.csv``, which it
writes itself.
