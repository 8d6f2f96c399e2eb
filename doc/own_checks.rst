Own checks
==========

Layout and timing
-----------------

The sign-off command judges each level on its own, and reads a lane at the
top through its timing views. Some targets of the specification's Targets
list are measured by neither: the SLVT share, utilization and outline,
channel widths, insertion delay and skew. We check these with three short
scripts on the final layouts, and time the whole design flat as well.
``make layout-checks`` runs all of them and fails if any fails. Each can also
be run alone.

=================  ==================================  ==============================
make target        script                              measures
=================  ==================================  ==============================
``slvt``           ``scripts/slvt_share.py``           SLVT share of each level
``outline``        ``scripts/outline_check.py``        utilization, outline, channels
``flat-timing``    ``flow/flat_timing.tcl``,           setup, hold, insertion delay,
                   ``scripts/flat_timing_report.py``   skew
=================  ==================================  ==============================

Every check prints a short table and one PASS or FAIL line per target, and
exits non-zero on a failure. A missing input, a report line that can't be
read or a report without its last line is a failure too.

Limits
~~~~~~

The limits are make variables in ``mk/layout_checks.mk``, and nowhere else.

=======================================  ============  =========================
target                                   limit         variable
=======================================  ============  =========================
SLVT share, each level                   35% of cells  ``SLVT_MAX_PCT``
lane utilization and outline             56% at 2:1    ``LANE_UTILIZATION_PCT``,
                                                       ``LANE_ASPECT``
top utilization and outline              52% at 1:1.3  ``TOP_UTILIZATION_PCT``,
                                                       ``TOP_ASPECT``
channels                                 10 um         ``CHANNEL_MAX_UM``
insertion delay, port to register        590 ps        ``INSERTION_MAX_PS``
skew per clock within a level            80 ps         ``SKEW_MAX_PS``
skew of ``clk_core`` across the levels   100 ps        ``CORE_SKEW_MAX_PS``
=======================================  ============  =========================

Outlines are written width to height. Two tolerances are our own. The
floorplan sets the core exactly at RTL freeze, but the final layout also
holds the clock trees and the buffers of timing repair, so utilization may
lie within 4 points of its target (``UTILIZATION_TOLERANCE``). The core is
snapped to whole sites and rows, so the ratio of width to height may lie
within 2% of its target (``ASPECT_TOLERANCE_PCT``). These are the tolerances
that the placement check in CI uses.

Inputs
~~~~~~

By default the checks read each level's final views and the sign-off runs
under their usual names. ``make signoff`` names its own runs on the command
line.

======================  ================================  =========================
variable                default                           content
======================  ================================  =========================
``LANE_NETLIST``,       ``build/iqc_lane/final.v``,       final netlists
``TOP_NETLIST``         ``build/iqc_top/final.v``
``LANE_DEF``,           ``build/iqc_lane/final.def``,     final layouts
``TOP_DEF``             ``build/iqc_top/final.def``
``LANE_LEF``            ``build/iqc_lane/iqc_lane.lef``   the lane macro at the top
``LANE_SIGNOFF_OUT``    ``build/signoff/iqc_lane``        sign-off run of the lane
``TOP_SIGNOFF_OUT``     ``build/signoff/iqc_top``         sign-off run of the top
``LAYOUT_CHECKS_DIR``   ``build/layout_checks``           reports and logs
======================  ================================  =========================

The parasitics are the sign-off runs' own, ``parasitics/SS.spef`` and
``parasitics/FF.spef`` in each run's folder. ASAP7 has one set of extraction
rules, so both corners carry the same parasitics.

SLVT share
~~~~~~~~~~

The share is counted over the standard cells of each level's final netlist,
by the flavour at the end of the cell name (``_ASAP7_75t_R``, ``_L``,
``_SL``). Cells without a signal pin in their LEF are physical only and are
not counted. These are fill, tap and decap cells, and the final netlists
hold taps alone. Macros are not counted. At the top, the lanes count in their
own level only.

Utilization, outline and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is defined as in the floorplan: the area of the standard cells
and of the macros (lanes and memories at the top) over the core area. The
core is the die less ``CORE_MARGIN`` of the level's settings. Cells without a
signal pin are left out, as they are no part of the logic that set the core
at freeze.

At the top the script also checks that the lanes stand in one column west of
every memory, lane 0 at the north, and measures the channel between every
pair of neighbouring macros that overlap across the gap with nothing between
them. The plan places the lanes in a column with channels of at most 10
um, so two kinds of channel are held to the limit:

- between two lanes,
- between a lane and the west edge of the core (the strip).

The gap between the two bank columns, whose pin edges face each other, holds
the crossbar and the framer. It is a placement area of the plan's own width
(30 um), not a channel, and is printed with the other gaps (a lane to a
memory, memories side by side or back to back) but not judged.

Flat timing, insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat session links the top's final netlist with every lane instance
(``u_lane0`` to ``u_lane3``) read as the lane's own final netlist, not its
timing views. The top's parasitics are read for the top, and the lane's for
each lane instance under its path. The mode files of the top's constraints
give the clocks, the specification's uncertainty and the 5% derates. Memories
are timed by their Liberty, with the 10% derate of the mode files. One
session runs for each mode (``mode_a``, ``mode_b``, ``shift``) and corner
(SS, FF), in the place-and-route tool named in ``tools/``. Each writes
``MODE_CORNER.rpt``, and the report script judges them all.

- Every driver with a load must carry parasitics. A driver without them
  means that a netlist and its parasitics come from different layouts.
- Setup and hold slack must not be negative in any run. The worst paths are
  printed with their start and end points.
- In shift only paths that end at a scan input (``SI``) or at an output
  port are judged, because only the chains move. The functional inputs of
  the flops are never captured in shift, and the trees of a lane's three
  clock pins are not balanced against each other.
- The clock arrival is taken at every register clock pin, for the rising
  edge at the clock's port, midway between early and late so that the
  derates cancel. Clock gates and memories are not registers here. A
  register that no clock reaches fails the check, as its arrival can't be
  measured.
- The insertion delay is the latest arrival of any clock in any run, at a
  register of either level.
- The skew of a clock within a level is its latest less its earliest arrival
  in the top or in one lane. The registers of the lane clock units
  (``u_clk_unit*``) are left out, because the glitch-free mux must move its
  select inside a low phase and cannot take a delayed clock, as the
  specification's section Insertion delay and skew says. They still count in
  the insertion delay.
- The skew of ``clk_core`` across the levels is taken over the top's
  registers and those of all four lanes together.
- Skew is judged in ``mode_a`` and ``mode_b`` only. In shift one clock
  drives every tree of a level, but the trees are balanced only within each
  functional domain and no chain crosses domains, so shift skew is printed
  and not judged. Shift hold is judged by its slack instead.

Note that the mode files set the port budgets from the mean arrival of all
registers that the session sees. Flat, that mean includes the lanes'
registers, while the sign-off command takes the top's registers alone. The
port paths of the flat runs may therefore differ from sign-off by the
difference of the two means.
