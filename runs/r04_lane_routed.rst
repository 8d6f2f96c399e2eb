Lane through clock tree, routing and GDS
========================================

The placed lane was taken through the clock tree, global route, detailed
route, fill and the GDS merge (commit d85c9af, about 2.5 minutes on 8
threads). Every mode is timed at SS and FF after each stage.

First passes
------------

- The first pass met timing in the flow, but the sign-off command's slack
  check found hold at -0.55 ps at FF in shift (scan_in to the first flop of
  a chain) and 52 ports without a buffer. Routing had taken about 10 ps of
  hold slack since the global route.
- Port buffers and a 20 ps hold margin fixed both, at the cost of 3,866 hold
  buffers. In shift the three clock pins carry one clock, so paths between
  the lane's domains are timed for hold there, and the three trees stood
  120 ps apart (clk_core 91 ps, clk_ring 146 ps, clk_smp 209 ps).
- Delay buffers at the roots of the clk_core and clk_ring trees, up to the
  latest tree's mean latency, brought the hold buffers down to 1,240.
- The functional modes' crossing bounds also covered the scan ports, whose
  own budget is 3 ns, so 19 of 24 chain ends missed setup by about 2.3 ns.
  The constraints now bound the scan ports by most of a ring period.

.. list-table::
   :header-rows: 1

   * - pass
     - cells with taps
     - utilization
     - hold buffers
     - worst hold
   * - first pass, hold margin 10 ps
     - 32,347
     - 61.4%
     - not counted
     - -0.55 ps (sign-off, shift, FF)
   * - port buffers, hold margin 20 ps
     - 33,889
     - 62.9%
     - 3,866
     - +13.8 ps (flow)
   * - trees balanced at their roots
     - 31,275
     - 60.2%
     - 1,240
     - +16.9 ps (flow, FF)

Result
------

.. code-block:: text

   11_final, extracted parasitics, propagated clocks
   mode        group          check      wns_ps     tns_ps  failing
   mode_a      clk_smp        setup/slow       38.8        0.0        0
   mode_a      clk_core       setup/slow      191.4        0.0        0
   mode_a      all            hold/fast       16.9        0.0        -
   drc            0 violations after detailed routing

.. list-table::
   :header-rows: 1

   * - clock
     - mean latency at SS
     - at FF
     - spread at SS
   * - clk_smp
     - 185.4 ps
     - 100.2 ps
     - 8.2 ps
   * - clk_core
     - 210.7 ps
     - 110.6 ps
     - 3.4 ps
   * - clk_ring
     - 195.9 ps
     - 103.5 ps
     - 4.5 ps

Global routing left no overflow and the router no violation. The insertion
delay inside the lane is below the 260 ps that the budget allows it. The
top's trees will have to be balanced to these latencies, and the lane's
abstract is still written from the placed database, so the top does not
see them yet.

Not run: repair after detailed routing, KLayout's DRC deck, LVS, IR drop,
the top's back end.
