Closure run r12: both levels signed off from a clean checkout
=============================================================

``make signoff`` ran once at commit 5ae54ac, from a fresh clone with an
empty ``build/``, in 101 minutes at ``SIGNOFF_JOBS=8``: both levels from
RTL to GDS, the sign-off command whole on each level, and the project's own
checks, all in the one invocation. Both levels end in SIGNOFF PASS and every
own check passes.

The only change since run r11 balances each sample clock's four clock units
at their lanes' port registers (delay buffers ahead of the early units' leg
gates). The lane's layout is the one of run r11, byte for byte. The top's
port registers now lie within 28.0 ps of their mean on ``clk_sa`` at SS,
against 52.8 ps in run r11 (limit 50.85 ps).

Lane
----

.. code-block:: text

   SIGNOFF PASS iqc_lane: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       27 of 27 items passed
         pass port_skew/mode_a/SS/clk_sa 0.027997 ns (at most 0.05085)
         pass port_skew/mode_b/SS/clk_sb 0.025445 ns (at most 0.0678)
         pass slew/mode_a/TT 22.752 ps (at most 60),
              u_bank4.wdata_q[4]$_DFF_P_/CLK; 0 of 12868 pins over
         pass port_skew/shift/SS/clk_scan 0.19047 ns (at most 0.5)
   PASS  crossings    14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run r10
     - run r11
     - run r12
   * - top verdict
     - FAIL (clocks: slew)
     - FAIL (clocks: port skew)
     - PASS
   * - clock pin slew, worst at TT
     - 94.5 ps, 54 pins over 60
     - 22.8 ps
     - 22.8 ps
   * - sample port skew at SS, ``clk_sa``
     - 35.3 ps
     - 52.8 ps
     - 28.0 ps
   * - shift port skew at SS
     - 0.456 ns
     - 0.190 ns
     - 0.190 ns
   * - setup and hold slack, worst
     - +58.7 ps, +9.5 ps
     - +105.1 ps, +13.3 ps
     - +115.4 ps, +12.9 ps
   * - static IR drop
     - 0.44%
     - 0.44%
     - 0.44%
   * - mutants caught, all and control
     - 93.3%, 100%
     - 93.3%, 100%
     - 90.0%, 100%
   * - synthesized and placed cells, utilization
     - 43,863 and 82,583, 55.9%
     - 44,239 and 76,077, 55.3%
     - 44,239 and 76,084, 55.3%

The mutant figure is of a new random draw of 30 mutants in each run; the
survivors are listed in ``tb/bench.rst``.

Own checks
----------

.. code-block:: text

   PASS: 24 scan chains shifted 748 cycles, longest 324 flops
   PASS: 136 scan chains shifted 812 cycles, longest 356 flops
   PASS: no control output of the lane was unknown in 4000 ns after reset
   PASS: no control output of the top was unknown in 4000 ns after reset
   PASS SLVT share of iqc_lane: 1.8% of 29660 cells (at most 35%)
   PASS SLVT share of iqc_top: 4.0% of 76084 cells (at most 35%)
   PASS utilization of iqc_lane: 59.5% against 56% (within 4 points)
   PASS utilization of iqc_top: 54.9% against 52% (within 4 points)
   PASS channels of iqc_top, lane to west core edge: widest 9.94 um
   PASS channels of iqc_top, lane to lane: widest 8.00 um
   PASS flat setup slack: worst 50.8 ps (mode_a SS)
   PASS flat hold slack: worst 15.2 ps (mode_a FF)
   PASS insertion delay: 517.5 ps (clk_sa, mode_a SS), at most 590
   PASS shift insertion delay: 737.4 ps (clk_scan, shift SS), at most 1000
   PASS skew within a level: 29.6 ps in top (clk_core, mode_b SS), at most 80
   PASS clk_core skew across levels: 29.6 ps over 5 levels, at most 100
   PASS requirement 6 on the rtl
   PASS requirement 6 on the netlist
   PASS requirement 7: idle standard-cell power is 2.53% of mode A full load

Requirement 6 on the final netlists gives the rate switch in 1,122.2 ns
from A to B and 793.4 ns from B to A with the other lanes clean, and the
shortest mux output phase 509 ps at every lane pin and mux output (the
faster source's half period is 508.5 ps). Requirement 7 takes 84.40 mW of
standard cells at mode A full load and 2.13 mW idle at TT, over 796,798
pins with activity from the dump (13 drivers without parasitics).

``make handoff HANDOFF_RUN=r12`` then collected the 26 views (673 MB) from
this run's build in 32 s. Its manifest names commit 5ae54ac as dirty,
because the sign-off command's ``--record`` had rewritten
``runs/signoff.csv``, which is committed with this record.

Release run
-----------

The sign-off command's release run was then made on the lane, in the same
clone and build (commit 5ae54ac with this run's recorded figures, which
commit 6116f54 holds):

.. code-block:: text

   PASS  record       42 of 42 items passed
   SIGNOFF PASS iqc_lane: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

The top's release run was not run.
