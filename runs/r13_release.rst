Run r13: release 1.0
====================

``make signoff`` ran once at commit 52ac120, from a fresh clone with an
empty ``build/``, in 99 minutes at ``SIGNOFF_JOBS=8``: both levels from RTL
to GDS, the sign-off command whole on each level with ``--record``, and the
project's own checks, all in the one invocation. Both levels end in SIGNOFF
PASS and every own check passes. The sign-off command's release run
(``--release``) then ran on the lane and on the top, one after the other,
in the same clone and build.

The only change to a build input since run r12 is the GDS merge, which no
longer stores the kit's cells twice in the top's GDS and now finds the
lane's abstract LEF. Both levels' DEFs, netlists, LEFs, Liberty views and
parasitics are those of run r12, byte for byte, and the recorded figures
(``runs/signoff.csv``) came out unchanged.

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
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS iqc_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup and hold slack, worst over modes and corners
     - +50.9 ps (``mode_a`` SS), +17.6 ps (FF)
     - +115.4 ps (SS), +12.9 ps (``shift`` FF)
   * - clock pin slew, worst at TT
     - 27.5 ps
     - 22.8 ps
   * - static IR drop
     - 0.14%
     - 0.44%
   * - lines and branches covered
     - 99.66%, 95.72%
     - 99.84%, 97.03%
   * - mutants caught, all and control
     - 93.3%, 85%
     - 93.3%, 100%
   * - synthesized and placed cells
     - 26,209 and 29,660
     - 44,239 and 76,084
   * - utilization, routed
     - 59.9%
     - 55.3%
   * - power, mode A workload of the testbench, TT
     - 6.68 mW
     - 110.1 mW, memories 96.2 mW

The mutant figures are of the draw that each run makes; the top caught
93.3% here and 90.0% in run r12. The survivors are listed in
``tb/bench.rst``.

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
pins with activity from the dump.

Release run
-----------

The sign-off command's release run then ran on the lane (10 minutes):

.. code-block:: text

   PASS  record       42 of 42 items passed
   SIGNOFF PASS iqc_lane: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

A first release run of the top stopped when the build disk filled: its
``drc`` and ``mutants`` checks could not write their files and ended in
errors. The run was stopped, space was freed, and the top's release run
was made again from the same build (83 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       27 of 27 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       42 of 42 items passed
   SIGNOFF PASS iqc_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Its figures equal those of the run above (setup +115.4 ps, hold +12.9 ps,
clock slew 22.8 ps, IR drop 0.44%, mutants 93.3%). Release 1.0 is made:
both levels pass the sign-off command's release bars with nothing open
that fails. The one row of ``signoff/pending`` is the project's own
finding on the lane FIFO's depth, under which no check of the command
fails.

Hand-off views
--------------

``make handoff HANDOFF_RUN=r13`` ran in another fresh clone with an empty
``build/``, at commit c87f155, which differs from commit 52ac120 in the
hand-off's own files (the top's Liberty views of ``mode_b``), the GDS
writer (no time of writing in the stream) and documents. It built both
levels and collected 29 files (677 MB) in 10.6 minutes; its manifest names
run r13 and commit c87f155, clean. Its DEFs, netlists, LEFs, Liberty views
and parasitics equal run r13's, byte for byte, and ``scripts/gds_same.py``
found its two GDS files the same layouts as the ones that the sign-off
command judged in run r13 (189 and 265 cells, every cell with the same
shapes and instances; 431 and 514 repeated shapes in each).
