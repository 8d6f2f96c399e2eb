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

=======================================  ============  ============================
target                                   limit         variable
=======================================  ============  ============================
SLVT share, each level                   35% of cells  ``SLVT_MAX_PCT``
lane utilization and outline             56% at 2:1    ``LANE_UTILIZATION_PCT``,
                                                       ``LANE_ASPECT``
top utilization and outline              56.7%, 1:1.3  ``TOP_UTILIZATION_PCT``,
                                                       ``TOP_ASPECT``
channels                                 10 um         ``CHANNEL_MAX_UM``
insertion delay, port to register        590 ps        ``INSERTION_MAX_PS``
shift insertion, from ``clk_scan``       1.0 ns        ``SHIFT_INSERTION_MAX_PS``
skew per clock within a level            80 ps         ``SKEW_MAX_PS``
skew of ``clk_core`` across the levels   100 ps        ``CORE_SKEW_MAX_PS``
=======================================  ============  ============================

Outlines are written width to height. Two tolerances are our own. The
floorplan sets the core exactly at RTL freeze, but the final layout also
holds the clock trees and the buffers of timing repair, so utilization may
lie within 4 points of its target (``UTILIZATION_TOLERANCE``). The core is
snapped to whole sites and rows, so the ratio of width to height may lie
within 2% of its target (``ASPECT_TOLERANCE_PCT``). These are the tolerances
and utilization targets that the placement check in CI uses, and it leaves
the spare cells (``SPARE_INSTANCES``) out of its scan checks.

The top's outline is held from RTL freeze, where its scan-swapped netlist
filled 52.0% of the core. The bank queues came after the freeze and bring
the same netlist stage to 56.7% of that core, so the top's target follows
them while the outline and the die area limit stay.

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
at freeze. ``make area-by-kind`` (``scripts/area_by_kind.py``) is a report
beside the check: it splits the same count of the taps stage and of the
final layout by the kind of cell that each layout step adds.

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
- Setup and hold slack of paths from register to register must not be
  negative in any run. The worst paths are printed with their start and end
  points. Paths from or to ports are left to the sign-off command, which
  judges each level's port budgets against the mean clock arrival at that
  level's own registers. Flat, the mode files would take that mean over the
  lanes' registers too.
- In shift only paths that end at a scan input (``SI``) are judged, because
  only the chains move. The functional inputs of the flops are never
  captured in shift, and the trees of a lane's three clock pins are not
  balanced against each other.
- The clock arrival is taken at every register clock pin, for the rising
  edge at the clock's port, midway between early and late so that the
  derates cancel. Clock gates, memories and the top's spare flops
  (``spare_*``, clocks tied low) are not registers here. A register
  that no clock reaches fails the check, as its arrival can't be measured.
- The insertion delay is the latest arrival of any clock in a functional
  run, at a register of either level. The shift insertion delay is the
  latest arrival of ``clk_scan`` in the shift runs, judged against its own
  budget. The check fails where no shift run was read.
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


Requirements 6 and 7
--------------------

Rate switching (requirement 6) and idle power (requirement 7) are judged in
simulation with the testbench's own runs, on the RTL and on the final
netlists of both levels. ``make req6`` and ``make req7`` run them
(``mk/requirements.mk``), and ``make signoff`` runs both after the sign-off
command. Each target fails on a failed run, on a missing input, and on a
figure or report line that it cannot read. Logs, file lists, the dump and
the power reports go to ``build/requirements/``.

A netlist run reads the top's final netlist with the lane's final netlist
for every lane instance, the kit's cell models (with the renamed copies for
the L and SL cells that the X check uses), ``tb/models/fakeregfile_128x64.sv``
and ``tests/netlist/fakeram_256x64.sv``. The kit's own model of
``fakeram_256x64`` ORs a write into the old word, so our model replaces it in
the RTL runs as well. Netlists run at zero delay and start every cell from a
random state, as a chip powers up, because from an all-unknown start the
top's netlist keeps its Ethernet outputs unknown.

Rate switching
~~~~~~~~~~~~~~

``req6`` makes the ``switch`` run (see Testbench, Runs): lane 2 is switched
from rate A to B and back over the ring while lanes 0, 1 and 3 carry
traffic. The testbench fails the run when a switched AxC has no correct
message within 2 us of the ``CTRL`` write, or when another lane loses a
sample. It prints the two switch times.

The third point of the requirement is checked by the phase monitor
``tb/iqc_tb_clk_monitor.sv``. It watches each lane's ``clk_smp`` pin and each
glitch-free mux output, and fails the run (``$error``) on any high or low
phase shorter than 500 ps. That is half the period of ``clk_sa`` (508.5 ps)
less 8.5 ps for the rounding of the testbench's half periods to its 1 ps
resolution. The runs are at zero delay, so the duty-cycle distortion of the
real clock path does not show here. The pulse-width checks of timing
sign-off cover it. Each monitor prints the shortest phase it saw as
``FIGURE min_phase_ps_laneN`` (lane pin) or ``FIGURE min_phase_ps_muxN``
(mux output).

- The monitors are attached by ``bind``, so the testbench is unchanged. In
  the RTL the mux monitors are bound into ``iqc_clk_unit``. The top's netlist
  is flat around the lanes, so ``tests/netlist/iqc_tb_clk_mux_bind.sv`` binds
  them to pin ``Y`` of ``u_clk_unitN.u_mux.u_mux`` instead.
- Phases are judged from the first release of ``rst_smp_n``. The enables of
  the clock unit have no reset, and after a random start they take up to two
  cycles of each source to settle, while the sample side is still held in
  reset. The synthesized top showed a 291 ps phase at 1.1 ns in that time.
- The monitor is kept out of the testbench's file list in the design
  description, because the sign-off command refuses a bench that reaches
  inside the design. The target adds it to the list for its own runs.

Idle power
~~~~~~~~~~

``req7`` makes the ``workload`` run on the final netlists with
``tests/netlist/iqc_tb_activity.sv``, which dumps the nets of the top and
of each lane, but not the internals of the cell models, into one value
change dump. The run prints the bounds of its two windows:

- full load, ``load_start_ns`` to ``load_end_ns``: sustained mode A with all
  32 AxCs,
- idle, ``idle_start_ns`` to ``idle_end_ns``: every AxC disabled and the
  pipelines drained, with all clocks running.

``flow/power.tcl`` links both final netlists with the kit's TT libraries,
reads the lane's parasitics under each lane instance and the top's for the
top, and takes the activity of every pin from the net it sits on, once for
each window of the dump. ``scripts/power_ratio.py`` compares the two
reports. The run fails when idle power exceeds 15% of full-load power
(``IDLE_POWER_MAX_PCT``).

Every standard cell of the top and of the four lanes counts: registers,
logic, clock gates, clock muxes and tree buffers, each with its internal,
switching and leakage power. The 16 memory macros are not standard cells
and are left out. Their power is summed over the memory instances, and it
must equal the report's macro group, which shows that no other cell sits in
that group. Tap cells have no timing view and count nothing.

Inputs
~~~~~~

=====================  =========================================  ==========================
variable               default                                    content
=====================  =========================================  ==========================
``LANE_NETLIST``,      ``build/iqc_lane/final.v``,                final netlists
``TOP_NETLIST``        ``build/iqc_top/final.v``
``LANE_SPEF``,         ``LANE_SIGNOFF_OUT/parasitics/TT.spef``,   parasitics, none where the
``TOP_SPEF``           ``TOP_SIGNOFF_OUT/parasitics/TT.spef``     value is empty
``REQUIREMENTS_SEED``  1                                          testbench and start seed
``REQUIREMENTS_DIR``   ``build/requirements``                     logs, dump and reports
=====================  =========================================  ==========================

``LANE_SIGNOFF_OUT`` and ``TOP_SIGNOFF_OUT`` are each level's sign-off run,
``build/signoff/iqc_lane`` and ``build/signoff/iqc_top`` by default, as in
Layout and timing. The summary of ``req7`` names the parasitics it read and
the number of drivers left without them.

Results
~~~~~~~

With seed 1 on the RTL and on the final netlists (the lane signed off at its
own level, the top after routing), with the parasitics of both levels'
sign-off runs:

==================================  =========  ==============
figure                              RTL        final netlists
==================================  =========  ==============
switch A to B, last first message   1122.2 ns  1122.2 ns
switch B to A, last first message   793.4 ns   793.4 ns
shortest phase, every pin and mux   509 ps     509 ps
==================================  =========  ==============

=========  =================  ================  ===========
window     standard cells     memory macros     ratio
=========  =================  ================  ===========
full load  85.13 mW           48.55 mW
idle       1.94 mW            2.06 mW           2.28%
=========  =================  ================  ===========

Both checks were seen to fail on a bad input, a copy of the top's
synthesized netlist in each case. Where lane 2's mux took its select
straight from the lane's ``clk_sel_b``, with both leg gates open, the
testbench still passed, but the monitor failed on a 110 ps high phase at the
mux output and at the lane pin. The same mux in a scratch copy of the RTL
failed alike. Where the test enable of every clock gate was tied high, idle
power rose to 81% of full load and ``req7`` failed.

Limits
~~~~~~

- The runs are at zero delay. The monitor sees which pulses the mux and the
  gate pass, not their width on silicon.
- Only the ``switch`` run is watched. It switches one lane from A to B and
  back, and never during a reset.
- Each target makes one run of the RTL and one of the netlists, with one
  seed (``REQUIREMENTS_SEED``).
- Activity from a zero-delay run has no glitches. They add more power at
  full load than at idle, so the ratio errs high.
- Each window's power is its average. The idle window is 1 us long.
- Drivers without parasitics are counted in the summary but not judged.


Power and IR drop in shift
--------------------------

The sign-off command measures power and static IR drop in ``mode_a`` on the
testbench's functional workload. ``make shift-power``
(``mk/shift_power.mk``) measures both in scan shift at TT, on the final
netlists and layouts of both levels, and holds the drops to the limits that
sign-off applies. ``make signoff`` runs it after requirements 6 and 7. It
takes about a minute and a half. Logs, the dump, the power reports and the
voltage files go to ``build/shift_power/``.

Workload
~~~~~~~~

The top's final netlist runs with the lane's final netlist in every lane,
the kit's cell models and our two memory models, as in requirement 7.
``scripts/scan_shift.py`` traces the chains and writes the shift wrapper, as
for ``scan-shift``, with ``scan_mode`` and ``scan_en`` held high and
``clk_scan`` at 100 MHz. The shift testbench then runs with two options:

- ``+alternate`` toggles each chain's input on every cycle from a random
  phase, so once the chains are full every flop toggles on every cycle.
  This is the most a shift pattern can toggle the flops.
- ``+activity=FILE`` dumps the nets of the top and of each lane, but not the
  internals of the cell models, over 200 cycles (2 us) that start 10 cycles
  after the longest chain has filled.

The run prints the window's bounds (``shift_start_ns``, ``shift_end_ns``)
and the share of chain outputs that changed on every cycle of the window
(``shift_toggle_pct``), which must be 100%. The run must also pass the
shift check itself. The memories stay enabled in shift, so they read and
write whenever the shifted bits set their enables.

Power and grid
~~~~~~~~~~~~~~

``flow/shift_power.tcl`` runs in the router twice. The lane session reads
the lane's final database with the kit's TT libraries and the lane's TT
parasitics, takes each lane's part of the dump in turn, and reports that
lane's power and solves its grid. The top session reads the top's final
database with the memories' and the lane's TT views, the top's parasitics
and the top's part of the dump.

=======================  ==================================================
setting                  value
=======================  ==================================================
sources                  every supply pin of the level (M6 straps in a
                         lane, M7 straps at the top), at an ideal 0.7 V,
                         the shapes that sign-off feeds
layer resistance         the kit's RC script: wire resistance per um times
                         the layer's width, via resistance per cut
cell power               the router's power at TT with the dump's activity
lane macros at the top   the power measured for that lane
memories                 Liberty power with the dump's activity, plus the
                         fixed estimate of the top's limits file
                         (``[power.macro_mw]``, 3 mW a bank and 2 mW a
                         queue memory), as sign-off counts them
drop                     worst voltage at a cell's supply pin, as a share
                         of 0.7 V
=======================  ==================================================

``scripts/shift_power.py`` reads the reports and prints a table with each
lane, the top and its parts, and these figures:

====================================  ==========================================
figure                                content
====================================  ==========================================
``shift_power_mw_lane``               the highest of the four lanes
``shift_power_mw_lanes``              the four lanes together
``shift_power_mw_top_cells``          the top's own standard cells
``shift_power_mw_memories``           the 16 memories, from Liberty
``shift_power_mw_memory_estimate``    the memories' fixed estimate
``shift_power_mw_top``                the whole block: the top's cells, the
                                      memories with their estimate and the
                                      four lanes
``shift_ir_vdd_pct_lane``,            worst drop of any lane
``shift_ir_vss_pct_lane``
``shift_ir_vdd_pct_top``,             worst drop at the top, with the lanes
``shift_ir_vss_pct_top``              and memories drawing their power as
                                      macros
====================================  ==========================================

The check fails when a drop exceeds the level's ``ir_drop_pct`` in
``signoff/iqc_lane.limits.toml`` or ``signoff/iqc_top.limits.toml`` (1% in a
lane, 2% at the top). It also fails on a missing input, a failed or
incomplete shift run, a toggle share below 100%, a missing or unreadable
report or voltage file, a log that does not show one dump read for each
part, memories whose power is not the report's whole macro group, and a
grid that did not take the power it should have (each lane's own, or at the
top the report's total with the estimate and the four lanes, within 1%).

Inputs
~~~~~~

======================  ========================================  ======================
variable                default                                   content
======================  ========================================  ======================
``LANE_NETLIST``,       ``build/iqc_lane/final.v``,               final netlists
``TOP_NETLIST``         ``build/iqc_top/final.v``
``LANE_ODB``,           ``build/iqc_lane/final.odb``,             final layouts
``TOP_ODB``             ``build/iqc_top/final.odb``
``LANE_SPEF``,          as for requirement 7                      TT parasitics
``TOP_SPEF``
``LANE_SHIFT_REPORT``,  ``reports/scan_chains.rpt`` of each       stitching reports
``TOP_SHIFT_REPORT``    level
``LANE_TIMING_LIB``     ``build/iqc_lane/iqc_lane_typical.lib``   the lane macro at TT
``SHIFT_LANE_LIMITS``,  ``signoff/iqc_lane.limits.toml``,         IR drop limits and
``SHIFT_TOP_LIMITS``    ``signoff/iqc_top.limits.toml``           memory estimates
``SHIFT_POWER_DIR``     ``build/shift_power``                     logs and reports
======================  ========================================  ======================

The target has no prerequisites among the build's files and only checks
that they exist, so it never starts a build. Another build's results are
named by these variables.

Results
~~~~~~~

On release 1.0's layouts (run r13), with the parasitics of both levels'
sign-off runs:

===========================  ========  ================  ================  =====
part                         power     VDD drop          VSS drop          limit
===========================  ========  ================  ================  =====
lane, worst of four          4.00 mW   0.091% (0.64 mV)  0.054% (0.38 mV)  1%
top with lanes and memories  77.46 mW  0.256% (1.79 mV)  0.504% (3.53 mV)  2%
===========================  ========  ================  ================  =====

The block's 77.46 mW are the top's own cells (9.97 mW), the memories
(7.53 mW from Liberty and 44.0 mW of fixed estimate) and the four lanes
(15.96 mW). The lanes differ by under 1% and share their worst places. The
top's worst VDD and VSS drops are at the egress queue memories
(``u_egress_q.u_queue3`` and ``u_queue2``). Without the memories' fixed
estimate the top's drops were 0.110% and 0.127%.

The check was seen to fail on a bad input. With a copy of the lane's limits
file whose ``ir_drop_pct`` was 0.05, it reported
``FAIL shift power: lane VDD drop 0.091% (at most 0.05%); lane VSS drop
0.054% (at most 0.05%)``. With a top SPEF that did not exist it stopped at
once with ``FAIL shift power: no`` and the file's name.

Limits
~~~~~~

- The drop is static. The current peak at each edge of the scan clock, which
  a dynamic analysis would show, is not measured, nor is capture.
- Activity comes from a zero-delay run, so glitches are left out.
- Every flop toggles on every cycle. A real pattern toggles about half as
  often, so these figures are an upper bound for shift.
- The grid is solved by the router, not by the sign-off command. On the
  sign-off run's own mode A instance powers, the router gave 0.999 and
  1.02 mV in the lane where sign-off gave 0.89 and 0.962 mV (VDD and VSS),
  and 2.65 and 5.22 mV at the top against 2.82 and 3.09 mV. Its top VSS
  drop reads high at the queue memories, so the top's VSS figure errs high.
- The memories' power is an estimate, as in sign-off.
- The chip's grid above M7 is not part of the figures, as in sign-off.
- There is one run with one seed (``SHIFT_POWER_SEED``).


Lane FIFO depth
---------------

The specification's section Lane FIFO depth derives that a lane FIFO can
lose an entry inside the bandwidth envelope, when the framer reads one bank
set in back-to-back messages. The fill of a FIFO is not seen at the ports,
so ``make fifo-depth`` (``mk/fifo_depth.mk``) binds the fill monitor
``tb/iqc_tb_fifo_monitor.sv`` into every ``iqc_fifo`` and runs the
testbench on the RTL. Logs and file lists go to ``build/fifo_depth/``.

The monitor takes the write side's view, which is also what the full flag
sees: the write pointer less the read pointer after its synchronizer, in
``clk_smp`` cycles of the run state. The flag compares against the read
pointer of the cycle before, so a set flag counts as 8. The monitor prints
``FIGURE fifo_peak_laneN`` each time the peak of lane N rises, and at the end
of the run the number of writes and of writes refused while full.

``scripts/fifo_depth_report.py`` tabulates the peak of each lane in each run
and prints the highest over the runs inside the envelope as
``FIGURE fifo_peak_laneN``. The target fails when:

- a run inside the envelope reaches the limit, 8 entries
  (``FIFO_DEPTH_LIMIT``),
- the ``overflow`` run, whose ``fifo_fill`` part is above the envelope,
  leaves lane 0's FIFO below the limit,
- a run fails, has no log or exit status, or a lane has no peak figure.

The target also binds the copy monitor ``tb/iqc_tb_copy_monitor.sv`` into
every lane's ring side. It prints an error, which fails the run, for each
ring-side copy of a counter snapshot taken less than 5.93 ns after the
snapshot changed, and fails the ``counter_copy`` run if no snapshot came
that late. The testbench's own note derives the time and says what the
monitor cannot see.

A run that ``signoff/pending`` holds open with a row ``fifo_depth:RUN`` is
reported as ``OPEN`` with its problems and figures instead, and the target
ends with an ``OPEN`` line and succeeds if nothing else failed. Such a row
fails the target once its run passes, or if it names no run, and a missing
pending list fails it too. Each of these was seen: without the row the
target fails on ``fifo_lead``, and with an added row for ``tables`` it fails
because ``tables`` passes.

The runs are ``fifo_worst``, ``fifo_lead``, ``fifo_same``,
``fifo_same_mixed``, ``fifo_same_a``, ``counter_copy`` and every run of the
design description but ``overflow`` inside the envelope, and ``overflow``
above it (``FIFO_DEPTH_INSIDE``, ``FIFO_DEPTH_ABOVE``). ``same_signal`` ends with the
``fifo_worst`` part, so its peak is the higher of the two parts, and
``fifo_worst`` is also run alone to show its own. ``FIFO_DEPTH_PLUSARGS`` is
passed to every run, for example ``+bank_set=1`` to run ``fifo_worst`` on
another bank set. The monitors reach inside the design, so they stay out of
the design description, as the clock monitor does.

Results
~~~~~~~

Peak occupancy with seed 1, on the release 1.0 RTL, on the same RTL with a
framer pace of 20 cycles between message starts, on the release 1.1 RTL,
which adds the lane's bank rotation to the pace, and on the current RTL,
whose crossbar queues each lane's words per bank parity and offers the
oldest word of each set on its own. The first two
columns were taken before ``same_signal`` carried the ``fifo_worst`` part.

===============  ==============  ==============  ==============  ==============
run              release 1.0     20-cycle pace   release 1.1     current RTL
                 (lanes 0 to 3)  (lanes 0 to 3)  (lanes 0 to 3)  (lanes 0 to 3)
===============  ==============  ==============  ==============  ==============
``fifo_worst``   8 3 8 8         8 2 6 8         3 2 4 3         3 2 3 3
``fifo_lead``    not run         not run         7 8 2 8         3 3 2 3
``workload``     6 6 6 6         6 6 6 6         6 6 6 6         6 6 6 6
``workload_b``   5 5 8 5         6 5 5 5         6 5 5 5         5 5 5 5
``tables``       4 4 4 4         4 4 4 4         4 4 4 4         4 4 4 4
``lowlevel``     6 5 6 6         6 5 6 6         6 5 6 6         6 5 6 6
``switch``       6 6 6 6         6 6 6 6         6 6 6 6         6 6 6 6
``resets``       6 6 6 6         6 6 6 6         6 6 6 6         6 6 6 6
``config``       6 6 5 8         6 6 6 6         6 6 6 6         6 6 5 5
``framer``       6 6 5 6         6 6 5 6         6 6 5 6         6 6 5 6
``same_signal``  7 6 8 6         6 6 6 6         6 6 6 6         6 6 6 6
``overflow``     8 8 6 6         8 8 6 6         8 8 6 6         8 6 6 6
===============  ==============  ==============  ==============  ==============

The target fails on the first two. On release 1.0 ``fifo_worst`` loses
entries on lanes 0, 2 and 3 (``CHUNK_BAD`` 18, 7 and 8). With the 20-cycle
pace it still loses one entry of lane 0, and lane 3 reaches 8 without a
loss. Three runs of the design description also reach 8 on release 1.0,
without a loss: ``workload_b`` (lane 2), ``config`` (lane 3) and
``same_signal`` (lane 2). With the 20-cycle pace none of them passes 6. The
target passed on that RTL with ``workload`` and ``workload_b`` alone, and
failed there with ``FIFO_DEPTH_LIMIT=6``.

In ``fifo_worst`` the chunks of all enabled AxCs start together and fill at
the same rate, so their word indices move in step. A lane's backlog after a
framer read then holds runs of entries for one bank, one from each of its
AxCs, and the four lanes' heads want that bank together. The round robin
serves one entry a cycle among them, so the backlog drains at about a
quarter of the rate that the derivation assumes. With the framer's reads
held off in a scratch run, the peak was 3 on every lane. With the AxCs of
each lane started one sample period (8 ns) apart, so that their word indices
differ by about one, the peak with the 20-cycle pace was 3, and release 1.0
still lost entries in some of the variants.

On release 1.1 only ``fifo_lead`` failed (see Lanes out of step below).
On the current RTL every run inside the envelope passes, every run of the
design description inside it stays at 6 or below, and ``fifo_worst`` and
``fifo_lead`` peak at 3, with no write refused. ``overflow`` reaches 8 on
lane 0 only in its ``fifo_fill`` part, which slows ``clk_core`` for it (Fill
case with bank queues below).
The ``same_signal`` peak of 6 comes from its first part, at 1.18 us. Its
monitor also counts one refused write of lane 1, a closing entry refused in
the cycle in which the second core reset starts the FIFO restart, which the
run provokes on purpose.

On release 1.1 the ``overflow`` run reaches 8 on lanes 0 and 1 already in its first part,
so its row does not show that the ``fifo_fill`` part fills lane 0. Run alone
(``FIFO_DEPTH_ABOVE=fifo_fill``, with ``fifo_lead`` and ``tables`` inside),
that part reaches 8 on lane 0 and 6 on
lanes 1 to 3, with 145 of lane 0's 1,932 writes refused, 6 of them closing
entries. Lanes 1 to 3 send AxCs 0 to 7 in it, so that the framer reads every
bank set. With lanes 1 to 3 on bank set 0 alone the part also filled lane 0
on this RTL, but not always on a crossbar that queues words per bank
position (Fill case with bank queues below).

``fifo_worst`` in each bank set (``FIFO_DEPTH_PLUSARGS=+bank_set=N``), peak
occupancy of lanes 0 to 3 and ``CHUNK_BAD`` per lane:

.. list-table::
   :header-rows: 1

   * - set
     - release 1.0
     - current RTL
   * - 0
     - 8 3 8 8, ``CHUNK_BAD`` 18 0 7 8
     - 3 2 4 3, none
   * - 1
     - 8 8 2 8, ``CHUNK_BAD`` 9 14 0 4
     - 3 3 2 3, none
   * - 2
     - 2 6 8 2, ``CHUNK_BAD`` 0 0 7 0
     - 2 3 3 2, none

A lane that has only two AxCs in the set (lane 1 in set 0, lane 2 in set 1,
lanes 0 and 3 in set 2) writes two thirds of the envelope's rate and peaks
at 2.

Lanes out of step
~~~~~~~~~~~~~~~~~

In ``fifo_worst`` the four lanes run in step. Lanes 0 and 2 then want one
bank and lanes 1 and 3 another, because the odd lanes write word w to bank
(w + 2) mod 4. If the odd lanes' word indices lead the even lanes' by 2
words (or any lead of 2 modulo 4), all four lanes want one bank again, as
on release 1.0. The derivation does not exclude this, so ``fifo_worst``
takes ``+odd_lead=N`` (lanes 1 and 3) and ``+upper_lead=N`` (lanes 2 and 3),
which start those lanes N lane cycles early. Every sample of a leading lane
then comes exactly N cycles before the same sample of the others.

The bench's signal codes at 55.8 bits per sample and an AxC sends one sample
in 8 lane cycles at rate A, so a chunk's word index advances by one in
8 x 64 / 55.8 = 9.17 lane cycles (9.3 ns). A quarter word is about 2.3
cycles. We ran, with seed 1 and in each of the three bank sets:

- lanes 1 and 3 ahead by 0 to 300 lane cycles in steps of one (0 to 32.7
  words, about one chunk, so the leads near 300 are also small trails),
- lanes 2 and 3 ahead by 0 to 40 cycles in steps of one,
- both at once, the odd lanes 0 to 38 and the upper lanes 2 to 38 cycles
  ahead in steps of two. This includes lanes 1, 2 and 3 ahead by 2, 4 and
  6 words, which puts all four lanes on one bank at different words of
  their chunks.

Of the 2,166 runs, 307 lost entries and 221 more reached 8 without a loss.
Every run that lost entries had a lead of the odd lanes. With the upper
lanes alone ahead no run passed 6. The first 4 words of the odd lanes'
lead, peak occupancy of lanes 0 to 3 and ``CHUNK_BAD`` where it is not
zero:

.. list-table::
   :header-rows: 1

   * - lead (words)
     - lead (cycles)
     - set 0
     - set 1
     - set 2
   * - 0
     - 0
     - 3 2 4 3
     - 3 3 2 3
     - 2 3 3 2
   * - 0.25
     - 2
     - 4 2 3 3
     - 3 3 2 4
     - 2 3 3 2
   * - 0.5
     - 5
     - 3 2 5 3
     - 3 3 2 4
     - 2 3 3 2
   * - 0.75
     - 7
     - 4 2 7 4
     - 4 3 2 4
     - 2 4 3 2
   * - 1
     - 9
     - 4 2 7 6
     - 5 6 2 5
     - 2 4 3 2
   * - 1.25
     - 11
     - 5 3 7 6
     - 6 6 2 5
     - 2 4 7 3
   * - 1.5
     - 14
     - 4 2 7 8
     - 8 7 2 7
     - 2 6 8 2
   * - 1.75
     - 16
     - 8 2 7 7, ``CHUNK_BAD`` 4 0 0 0
     - 7 7 2 6
     - 2 5 6 2
   * - 2
     - 18
     - 8 2 8 8, ``CHUNK_BAD`` 1 0 0 0
     - 8 8 3 6
     - 2 6 6 2
   * - 2.25
     - 21
     - 7 3 8 8, ``CHUNK_BAD`` 0 0 1 0
     - 7 8 2 7
     - 2 7 6 3
   * - 2.5
     - 23
     - 7 2 5 7
     - 5 8 3 8, ``CHUNK_BAD`` 0 1 0 0
     - 2 6 5 2
   * - 2.75
     - 25
     - 7 2 5 8, ``CHUNK_BAD`` 0 0 0 1
     - 5 7 2 7
     - 2 7 5 2
   * - 3
     - 28
     - 4 2 4 5
     - 5 8 2 6
     - 2 6 4 3
   * - 3.25
     - 30
     - 4 3 4 3
     - 4 3 2 7
     - 2 6 3 2
   * - 3.5
     - 32
     - 4 2 4 3
     - 3 5 2 7
     - 2 5 3 2
   * - 3.75
     - 34
     - 3 2 3 3
     - 3 5 2 4
     - 2 5 3 2
   * - 4
     - 37
     - 7 2 4 4
     - 3 3 2 4
     - 2 3 4 2

In the first 4 words the runs lose entries at leads from 0.9 to 3.4 words,
most of them between 1.75 and 2.75. Over the whole sweep, taking the lead
modulo 4 words, none of the 171 runs between 3.4 and 4.14 words lost an
entry, that is with the odd lanes from 0.6 words behind to 0.14 words ahead
of being in step with the even lanes. Between 0.14 and 3 words 26 to 36% of
the runs lost entries, and between 3 and 3.4 words 10%. Leads beyond the first 4 words lose more entries in a run than the
first 4 words do. The most entries lost in one run were 10 in set 0 (44
cycles, 4.8 words), 13 in set 1 (207 cycles, 22.6 words) and 4 in set 2 (84
cycles), and 12 with both leads (set 0, odd lanes 38 and upper lanes 2
cycles ahead). Set 2, where lanes 0 and 3 have only two AxCs, loses least.

``fifo_lead`` is the case with 13 entries lost. It gives the same counts
with seeds 2 and 3. Its lines:

.. code-block:: text

   fifo_worst: bank set 1
   fifo_worst: lanes lead by 0 207 0 207 lane cycles
   fifo monitor lane3: first write refused at 1632.654 ns
   fifo monitor lane1: first write refused at 1634.690 ns
   ERROR 5191.500 ns: lane 1 AxC 6 epoch 0: 108 of 394 samples never delivered, first at 68
   ERROR 5191.500 ns: lane 3 AxC 4 epoch 0: 108 of 394 samples never delivered, first at 68
   lane 1: DROP_INPUT 0 CHUNK_BAD 6 DROP_NOBUF 0 DROP_BAD 6
   lane 3: DROP_INPUT 0 CHUNK_BAD 7 DROP_NOBUF 0 DROP_BAD 7
   top: MSG_COUNT 114 DROP_QUEUE 0, messages received 114
   BENCH FAIL
   fifo monitor lane0: peak 7 at 1849.5 ns, 955 writes, 0 refused, 0 of them closing
   fifo monitor lane1: peak 8 at 1632.7 ns, 1014 writes, 6 refused, 1 of them closing
   fifo monitor lane2: peak 2 at 1250.9 ns, 637 writes, 0 refused, 0 of them closing
   fifo monitor lane3: peak 8 at 1617.4 ns, 1013 writes, 8 refused, 0 of them closing

All AxCs of lanes 1 and 3 lose samples, 468 in all. The 8 entries and the
bank offset therefore held the envelope only while the lanes' word indices
stayed close to in step, and a workload whose lanes were a few words apart
lost entries inside it. On release 1.2, whose crossbar queues each lane's
words per bank position, ``fifo_lead`` passed with peaks of 3 3 2 3, and the
same sweep of leads (2,103 runs on seed 1, run record Study: bank queues
between the lane FIFOs and the banks) lost no entry in any run. The current
RTL passes ``fifo_lead`` with the same peaks.
``fifo_lead`` stays in ``make fifo-depth`` as a case inside the envelope.

Fill case with bank queues
~~~~~~~~~~~~~~~~~~~~~~~~~~

A crossbar that queues each lane's words per bank position drains a lane's
words for free banks while its words for a read set wait. With lanes 1 to 3
on bank set 0 alone, such a crossbar left lane 0's FIFO below full in the
``fifo_fill`` part on two of seeds 1 to 8, and the part then failed. With
lanes 1 to 3 on AxCs 0 to 7 the framer reads every set, and the part fills
lane 0 on both crossbars. Entries refused on lane 0 over the ``overflow``
run, seeds 1 to 8:

.. list-table::
   :header-rows: 1

   * - simulator
     - current RTL
     - bank queues
   * - the project's
     - 152 to 182
     - 14 to 36
   * - the sign-off command's
     - 148 to 180
     - 14 to 36

On both crossbars the part fails, with the FIFO's assertions removed, on a
FIFO that accepts a write while full and on a packer that leaves a chunk
good when one of its entries is lost (seeds 1 to 3). The runs are recorded
in the record Study: a lane FIFO fill case that also fills with bank queues.

On the current crossbar each queue offers the oldest word of each set on
its own, so a read holds none of lane 0's words for the other sets. Lane 0's
FIFO then peaks at 6 in the part and refuses no entry on seeds 1 to 3, and
the part fails with ``lane 0 FIFO refused no entry``.

At 1 GHz the reader takes up to one entry a cycle, and no lane writes more
than one per lane cycle, so the FIFO fills only while the crossbar's head
waits. We found no stimulus at the ports that makes it wait (the
testbench's Limits list the cases tried). The part therefore runs
``clk_core`` at 1.6 ns while lane 0 sends, so that the reader takes 0.625
entries per ns against lane 0's 0.67, and lanes 1 to 3 send only AxCs 0 to
3 at about 10 bits per sample, which the slowed framer can carry. With
seed 1 in the project's simulator lane 0 reaches 8 and 293 of its 3,333
writes over the run are refused, 11 of them closing entries, with
``CHUNK_BAD`` and ``DROP_BAD`` 71. The full path is thus tested outside the
specified clocking, and it stays unreached at 1 GHz.

Limits
~~~~~~

- The runs are on the RTL only. The monitor reads the FIFO's pointers by
  name, and the lane's netlist has none.
- Each run is made with one seed.
- The peak is an upper bound of the entries stored, because the read
  pointer reaches the write side two ``clk_smp`` cycles late.
- The lead sweeps run one signal on every AxC, so that a lead holds for
  the whole run. With different signals the lanes' word indices drift
  apart and pass through every lead. Each case ran for 3 us with one seed.

