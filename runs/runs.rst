Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(0.63 V, 100 C) with 5% derate and the specified uncertainty; before the
clock tree the clocks are ideal, so hold is not judged. Overflow counts
congested gcells after one global route of the placed design. The DRC count
is the router's own after detailed routing; the kit's deck has not been run.
Area is standard-cell area without macros.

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

The layout pictures of the placed levels are made by the flow's picture
step from each level's placed DEF and reduced in size for this folder:
``iqc_lane_placed.png`` and ``iqc_top_placed.png`` (both from run r02/r03 at
commit b067303).
