Closure run r11: lane signed off, top one port skew short
=========================================================

``make signoff`` ran once at commit 1b2484d, from a fresh clone with an
empty ``build/``, and took both levels from RTL to GDS, through the sign-off
command whole on each level and through the project's own checks, in 97
minutes at ``SIGNOFF_JOBS=8``.

Changes since run r10:

- The lane's predictor, packer and Huffman stage read defined values where
  a power-up state would read past an array's end (RTL change after the
  freeze), and the lane's equivalence proof holds unknowns strictly.
- The top's clock tree stage drops the placement regions before the tree,
  hangs each clock unit's registers on their own unit's gate, gives a gate
  that shares its clock net with other units' gates a buffer of its own,
  splits each sample branch over two buffers, gives each memory clock pin a
  buffer beside it, and takes out delay buffers that overshoot a balance
  target. Clock slew is repaired again on global-route parasitics and on
  the extracted routed layout.
- The test clock reaches the scan muxes over a tree of its own.
- The crossing lists take any register into ``scan_out`` as a chain end.
- The top is synthesized balanced (the same netlist as area mapping gives).
- The flat check judges the shift insertion delay against 1.0 ns.

A first run at commit 64e2b0a built the same layouts (each level's final
DEF equal byte for byte) and failed crossings on both levels, because the
lists named the flops that had ended the scan chains in the earlier
stitching. Commit 1b2484d fixed the lists, and that first run was stopped
during the top's audits.

Lane
----

.. code-block:: text

   SIGNOFF PASS iqc_lane: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

Setup +50.9 ps (mode A, SS), hold +17.6 ps (FF), clock pin slew 27.5 ps at
TT, IR drop 0.14%, coverage 99.66% of lines and 95.72% of branches (the
new reads of AxC numbers 12 to 15 are never taken), mutants 93.3% and 85%
in control, 26,209 cells after synthesis and 29,660 placed.

Top
---

.. code-block:: text

   PASS  slack        54 of 54 items passed
   FAIL  clocks       26 of 27 items passed
         fail port_skew/mode_a/SS/clk_sa: 0.052825 ns (at most 0.05085),
              u_smp_reg3.smp_tdata[4]$_DFF_P_/CLK at 0.3402, mean 0.2874;
              18 of 148 port registers over
         pass slew/mode_a/TT 22.789 ps (at most 60),
              u_bank4.wdata_q[4]$_DFF_P_/CLK; 0 of 12868 pins over
         pass port_skew/shift/SS/clk_scan 0.1899 ns (at most 0.5)
   PASS  crossings    14 of 14 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL iqc_top (not signed off): 28 passed; failed: clocks; not
   applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +105.1 ps (SS), hold +13.3 ps (FF, shift),
DRC, LVS, IR drop 0.44%, routing, the constraint and exception audits,
bench, coverage (99.84% and 97.03%), mutants (93.3% and 100%), gate-level
simulation, equivalence and crossings. Synthesis gave 44,239 cells, the
layout 76,077 placed cells at 55.3%.

The port skew miss is the clock units' new buffers. The tree builder hung
unit 3's leg gates on the root net of each sample clock and the other
units' gates on leaf buffers. The new buffer for a gate that shares its net
put unit 3 one stage later than the other units, and lane 3's port
registers arrived 53 ps after the mean of ``clk_sa`` at SS (the limit is
50.85 ps; at TT and FF the skew passed).

Clock pin slew
--------------

The flow's figures are read back from each stage's saved database with the
flow's own parasitics (placement and global route at SS, extraction at TT
after routing); the sign-off figure is its TT item.

.. list-table::
   :header-rows: 1

   * - register clock pin
     - run
     - placement, SS
     - global route, SS
     - routed, TT
     - sign-off, TT
   * - worst of all
     - r10
     - 242.6 ps
     - 138.6 ps
     - 83.2 ps, 56 over 60
     - 94.5 ps, 54 over 60
   * - worst of all
     - r11
     - 39.2 ps
     - 40.9 ps
     - 25.3 ps, none over 60
     - 22.8 ps, none over 60
   * - ``u_clk_unit3.u_sync_b.stage[0]``
     - r10
     - 239.9 ps
     - 138.6 ps
     - 83.2 ps
     - 94.5 ps
   * - ``u_clk_unit3.u_sync_b.stage[0]``
     - r11
     - 28.1 ps
     - 28.3 ps
     - 18.4 ps
     - below 22.8 ps
   * - ``u_smp_reg0.smp_tdata[0]`` (lane 0 sample branch)
     - r10
     - 89.9 ps
     - 87.0 ps
     - 63.1 ps
     - over 60 (one of the 54)
   * - ``u_smp_reg0.smp_tdata[0]``
     - r11
     - 19.2 ps
     - 19.7 ps
     - 14.3 ps
     - below 22.8 ps
   * - ``u_egress_q.read_row[6]`` (Ethernet leaf)
     - r10
     - 86.2 ps
     - 90.1 ps
     - 62.1 ps
     - over 60
   * - ``u_egress_q.read_row[6]``
     - r11
     - 24.6 ps
     - 24.5 ps
     - 16.3 ps
     - below 22.8 ps

In run r10 the placement estimate did not lie low: the slow pins were on
nets that the flow built wrongly. All four units' handshake registers had
been put on unit 0's gate net, one net 150 um along the strip; the branch
and ring buffers stood at the regions' edges; three register files hung on
one Ethernet leaf. With those nets rebuilt, the three stages' figures agree
with sign-off to a few picoseconds. A trial from run r10's placed top
(same flow, the old lane) passed the sign-off command's clocks check
alone with 31.3 ps of slew at TT and 0.281 ns of shift port skew.

Ring skew
---------

The ring tree's leaf buffers had been kept out of the north-west region
that holds the ring node, so they stood at its edges, up to 70 um from
their registers. Without the regions in the tree stage, the top's ring
registers spread 7.9 ps at SS in flat timing, against 86.1 ps in run r10.

.. list-table::
   :header-rows: 1

   * - own check
     - run r10
     - run r11
   * - skew within a level, worst
     - 86.1 ps (clk_ring, top, fail)
     - 50.5 ps (clk_sb, top, pass)
   * - insertion delay, functional
     - 560.4 ps
     - 518.3 ps (clk_sa, lane 3)
   * - insertion delay, shift (budget 1.0 ns)
     - 1,571.2 ps (not judged then)
     - 738.4 ps
   * - ``clk_core`` across the levels
     - 39.9 ps
     - 31.1 ps
   * - flat setup and hold
     - +45.5 ps and +16.8 ps
     - +50.8 ps and +13.1 ps

Own checks
----------

All passed on the final netlists and layouts of this run, in the same
invocation:

.. code-block:: text

   PASS: 24 scan chains shifted 748 cycles, longest 324 flops
   PASS: 136 scan chains shifted 812 cycles, longest 356 flops
   PASS: no control output of the lane was unknown in 4000 ns after reset
   PASS: no control output of the top was unknown in 4000 ns after reset
   PASS SLVT share of iqc_lane: 1.8% of 29660 cells (at most 35%)
   PASS SLVT share of iqc_top: 3.5% of 76077 cells (at most 35%)
   PASS utilization of iqc_top: 54.9% against 52% (within 4 points)
   PASS channels of iqc_top, lane to west core edge: widest 9.94 um
   PASS flat setup slack: worst 50.8 ps (mode_a SS)
   PASS flat hold slack: worst 13.1 ps (mode_a FF)
   PASS insertion delay: 518.3 ps (clk_sa, mode_a SS), at most 590
   PASS shift insertion delay: 738.4 ps (clk_scan, shift SS), at most 1000
   PASS skew within a level: 50.5 ps in top (clk_sb, mode_b SS), at most 80
   PASS clk_core skew across levels: 31.1 ps over 5 levels, at most 100
   PASS requirement 6 on the rtl
   PASS requirement 6 on the netlist
   PASS requirement 7: idle standard-cell power is 2.51% of mode A full load
