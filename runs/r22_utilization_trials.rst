Run r22: routed utilization trials
==================================

Run r21 (release 1.3, commit b94c846) failed one class of the project's
own checks: the layout checks hold each level's routed utilization within
4 points of its target, and the lane came to 60.2% against 56% and the top
to 60.8% against 56.7%. Run r22 looked for the cause and tried layouts
that each took on one part of it, from commit a77367f, whose RTL,
constraints and flow are release 1.3's. No trial was kept, no target or
tolerance was changed, and release 1.3's layout stands.

Where the area goes
-------------------

``make area-by-kind`` (``scripts/area_by_kind.py``, added with this record)
splits the standard-cell area of a stage's DEF by the kind of cell, from
the names that the layout steps give the cells they add. On run r21's
build, from the scan-swapped netlist (taps stage) to the final layout:

.. list-table::
   :header-rows: 1

   * - kind
     - lane, um2 (points)
     - top, um2 (points)
   * - scan-swapped netlist
     - 4,788.2 (56.29)
     - 12,516.5 (12.27), with lanes and memories 56.7%
   * - repair: rebuffering
     - 153.1 (1.80)
     - 2,648.2 (2.60)
   * - repair: slew and load, wire length
     - 0.4 (0.00)
     - 446.1 (0.44)
   * - hold
     - 68.1 (0.80)
     - 729.6 (0.72)
   * - clock tree
     - 73.9 (0.87)
     - 203.3 (0.20)
   * - port buffers
     - 27.2 (0.32)
     - 53.0 (0.05)
   * - repair: logic rebuilt, less the netlist's own cells
     - 9.1 (0.11)
     - 61.4 (0.06)
   * - spare cells
     - none
     - 54.2 (0.05)
   * - routed layout
     - 5,120.1 (60.19)
     - 16,712.4, with lanes and memories 60.8%

A point is 85.1 um2 of the lane's core and 1,020.2 um2 of the top's.
The netlist's own cells are resized, not grown: the lane's logic cells
fall by 18.8 um2 from the netlist to the routed layout.

Most of the repair area comes in placement. The timing-driven global
placement repairs slew, load and fan-out twice as the cells spread: 150
um2 on the lane and 2,417 um2 at the top. The rest comes with the tree (setup
and hold repair on the placement) and at global route.

* The lane's rebuffering is fan-out: 1,057 of its 1,868 cells sit on trees
  with over 64 loads (the packer's write bus into the FIFO storage, the
  configuration bus behind the ring input ports, selects), and 414 on
  trees of 17 to 64.
* At the top, 12,726 of 29,335 rebuffering cells sit on trees with 1 to 4
  loads: long wires between the lanes' east edge, the bank columns and the
  framer, and the scan outputs, whose chains leave the lanes on the west
  and end at the south edge. Most of the rest sit on fan-out trees of the
  crossbar's queue registers and selects.
* 2,197 of the top's 8,460 hold buffers stand before the output port
  buffers. In ``shift`` every output is timed against the mean arrival of
  ``clk_scan``, which the core tree's 17,917 registers set, while the
  Ethernet outputs leave registers of the shorter Ethernet tree; before
  repair the worst of them missed hold by 155.7 ps.

Trials
------

Each trial changed one cause's settings in a copy of commit a77367f,
started from run r21's scan-swapped netlists, and ran the lane to its
final stage and the top to global route. A top trial that changed a flow
script or the router's settings laid out its lane with them too; one that
changed only the top's settings used a lane laid out with release 1.3's. The lane's figure is the final report's utilization, the
same count as the layout checks'; run r21's lane reads 60.2%. The top's
is the global-route report's, which counts the lanes, memories and taps;
run r21's top reads 61.1% there and 60.8% in the layout checks at the end.
Runs at other thread counts than the flow's 6 draw other placements: the
same settings at the same count gave the same layout twice.

.. list-table::
   :header-rows: 1

   * - cause taken on
     - change
     - lane
     - top (global route)
   * - repair on a placement that is still spreading
     - keep the netlist through placement
       (``global_placement -keep_resize_below_overflow 0``); keep only the
       second repair (0.2)
     - 60.3%; 60.2%
     - 61.7%, and ``clk_core`` at 690 ps mean latency at SS; 61.7%
   * - setup slack beyond need (lane +49.7 ps, top +80.7 ps in run r21)
     - the router's setting that gives slack beyond the target for area;
       its price of period in area at 0.5 in place of 1.2; the first with
       ``HOLD_MARGIN`` 10 ps; a pass that gives spare slack for power and area
       (``repair_timing -recover_power 100``)
     - 60.5%; 60.5%; 59.9% (hold +10.9 ps); 60.6%, setup +29.6 ps
     - 61.2% (first two together)
   * - hold padding
     - ``HOLD_MARGIN`` 10 ps; the kit's hold delay cells (``HB*xp67``)
       freed for the repair stages; both
     - 60.1% (hold +10.8 ps); 60.3%; 60.0% (hold +9.1 ps)
     - 61.0%; not run; 61.1%
   * - wire estimates: every signal wire counts at the kit's flat 32.3 ohm
       a micron, while long nets route on M4 to M7 at 12 to 20
     - the router's estimates from the kit's extraction rules
     - 60.6%
     - 61.7% (placement repair 306 um2 smaller, global-route repair
       larger), setup +29.2 ps
   * - clock tree
     - leaves without ``BUFx12f``, alone and with ``HOLD_MARGIN`` 10 ps;
       clusters up to 100 um across, alone and with ``HOLD_MARGIN`` 10 ps
     - 60.6%, 60.0%; 60.5%, 60.0%
     - not run
   * - buffer choice
     - repair chooses among all buffers (``set_opt_config
       -disable_buffer_pruning 1``)
     - 61.2%
     - 61.4%
   * - netlist
     - synthesis at high effort; for area; both
     - the same netlist each time (4,227.7 um2), since each also builds
       the default netlist and keeps it
     - not run

The router's own settings of these trials are named in ``tools/README.rst``
(Utilization trials). Without the synthesis settings that keep every
register, the lane's netlist would be 21 um2 smaller (0.25 points, 44
registers merged); the sign-off command's register checks need them, so
this was not tried further.

Diagnosis
---------

No setting moved either level by more than about 0.3 points from run
r21's figures, and several moved them up. The area that the layout adds
follows from the netlists and the held floorplans: fan-out trees and the
clock tree on the lane, long wires between macros at the top, and hold.
The lane's scan-swapped netlist of release 1.3 fills 56.3% of a core that
was sized for 55.7% at freeze, and the steps add 3.6 to 4.9 points, so the
lane lands between 59.9% and 61.2%, around its limit of 60%. The best lane
figures, 59.9% and 60.0%, keep about 10 ps of hold in hand and lie within
the spread of the draws. The top's figure fell by 0.1 point at most.

What would pass the check and was not done: relaxing the target or the
tolerance (the lane's target moved to its netlist's 56.3%, as the top's
follows its own, would let the lane pass by 0.1 point and still leave the
top over), a larger core inside the held die (the die area is at its
locked maximum), and less logic, which needs RTL work beyond release
1.3's fixes. The layout checks' utilization rows stay in
``signoff/pending`` with run r21's figures.
