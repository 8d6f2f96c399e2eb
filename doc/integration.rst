Integration notes
=================

Cottonwood-IQC is delivered as one hardened block, ``iqc_top``, which
contains its four ``iqc_lane`` partitions and its 16 memories. The chip holds
two engines, one per 100GbE port, as two instances of the same block. These
notes are for the chip team. The ports, registers and message format are
defined in Interface, and the design behind them in the specification.

Instantiation
-------------

``iqc_top`` has no parameters. The lanes' predictor order is fixed inside
the block. Every port in Interface, Top ports must be connected. A lane that
the chip does not use still needs its clocks and resets, and its
``smpL_tvalid`` is tied low. With every AxC of that lane disabled its sample
clock stays gated off.

.. code-block:: systemverilog

   iqc_top u_iqc0 (
     .clk_core    (clk_core),
     .clk_sa      (clk_sample_a),
     .clk_sb      (clk_sample_b),
     .clk_eth     (clk_mac0),
     .clk_ring    (clk_cfg),
     .clk_scan    (clk_test),
     .rst_core_n  (rst_core_n),
     .rst_smp_n   (rst_sample_n),
     .rst_eth_n   (rst_mac0_n),
     .rst_ring_n  (rst_cfg_n),
     .scan_mode   (test_mode),
     .scan_en     (test_shift),
     .scan_in     (iqc0_scan_in),
     .scan_out    (iqc0_scan_out),
     .smp0_tdata  (dfe0_tdata),
     .smp0_tuser  (dfe0_tuser),
     .smp0_tvalid (dfe0_tvalid),
     // lanes 1 to 3 alike
     .eth_tdata   (mac0_tdata),
     .eth_tkeep   (mac0_tkeep),
     .eth_tlast   (mac0_tlast),
     .eth_tvalid  (mac0_tvalid),
     .eth_tready  (mac0_tready),
     .ring_in_valid  (cfg0_valid),
     // remaining ring fields alike
     .ring_out_valid (cfg0_ret_valid)
   );

Placement and pins
------------------

The block's die is 284.418 um wide and 368.550 um tall, fixed at RTL freeze
from the synthesized areas. It must be placed unmirrored, with the front end
to the west and the MAC path to the east.

=========  ===============================================================
edge       ports
=========  ===============================================================
west       ``smp0_*`` at the north to ``smp3_*`` at the south, ``clk_sa``,
           ``clk_sb``
east       ``eth_*``, ``clk_eth``
north      ``ring_in_*``, ``ring_out_*``, ``clk_ring``, ``clk_core``
south      ``rst_*_n``, ``scan_mode``, ``scan_en``, ``scan_in``,
           ``scan_out``, ``clk_scan``
=========  ===============================================================

The exact positions are in Pin order below. The block routes on M1 to M7
and closes every one of those layers over its whole area, so the chip routes
over it on M8 and above only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
     - uncertainty budgeted in the block (setup / hold)
     - needed
   * - ``clk_core``
     - 1000 MHz
     - system PLL
     - 30 / 8 ps
     - always in function
   * - ``clk_sa``
     - 983.04 MHz
     - sample synthesizer
     - 30 / 8 ps
     - always in function, with ``clk_sb``
   * - ``clk_sb``
     - 737.28 MHz
     - sample synthesizer
     - 40 / 8 ps
     - always in function, with ``clk_sa``
   * - ``clk_eth``
     - 390.625 MHz
     - MAC client clock
     - 80 / 8 ps
     - always in function, the clock that the MAC samples ``eth_*`` on
   * - ``clk_ring``
     - 100 MHz
     - configuration master
     - 300 / 8 ps
     - always in function
   * - ``clk_scan``
     - up to 100 MHz
     - test pin
     - 300 / 8 ps
     - in test only, and may be held low in function

The clocks are mutually asynchronous, and the block makes no assumption about
their phase. Jitter and any other uncertainty of the chip's clocks must stay
within the figures budgeted above. The block gates its own clocks when idle,
so the chip need not stop any of them.

Clock structure
~~~~~~~~~~~~~~~

Every clock port first enters a scan mux, which selects ``clk_scan`` while
``scan_mode`` is high. Behind the muxes the clocks are gated as follows.

- ``clk_sa`` and ``clk_sb`` reach one lane clock unit per lane, in the west
  strip next to the lane's ``clk_smp`` pin. A unit holds a gate on each
  leg, a glitch-free select between them and the lane's sample gate. Its
  output clocks the lane and the lane's 37 sample input registers in the
  strip.
- ``clk_core`` drives one gate per lane at the lane's ``clk_core`` pin, one
  gate for the datapath (crossbar, chunk control, banks, framer and the
  queue's write side), one for the ring's copies of the counters and
  settings, and the free-running reset and gate synchronizers.
- ``clk_eth`` drives one gate for the queue's read side and the AXI4-Stream
  master, and its free-running synchronizers.
- ``clk_ring`` is never gated.

Every gate but the two legs of a clock unit opens while its own reset is
asserted and while ``scan_en`` is high. With ``scan_mode`` high, leg A is
held open and leg B closed, so every register takes ``clk_scan``.

Each lane selects ``clk_sa`` or ``clk_sb`` itself. The glitch-free select
needs both legs running to change over, and a sample reset moves
every lane to ``clk_sa``, and back to ``clk_sb`` where the lane runs at B, so
both sample clocks must run whenever a lane switches rate or ``rst_smp_n``
is asserted. The select never makes a phase shorter than the faster
source's, so the chip's duty-cycle limits on the sources carry through.

The scan muxes are plain AND-OR cells with no glitch protection.
``scan_mode`` should change only while the clocks on both legs are stopped,
and a return to function must be followed by the power-up reset.

Insertion delay
~~~~~~~~~~~~~~~

A clock takes at most 590 ps at SS from its port to any register, muxes and
gates included, and ``clk_scan`` at most 1.0 ns in shift. The Liberty view
carries the functional latency at the clock pins, and the chip times the
ports against it. The figures below are the latest register of each clock,
measured flat across both levels in run r23 (release 1.4).

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``clk_core``
     - 532.9 ps (top)
     - 297.5 ps (top)
   * - ``clk_sa``
     - 542.9 ps (``u_lane1``)
     - 301.0 ps (``u_lane1``)
   * - ``clk_sb``
     - 495.5 ps (``u_lane1``)
     - 275.7 ps (``u_lane1``)
   * - ``clk_eth``
     - 260.0 ps (top)
     - 139.5 ps (top)
   * - ``clk_ring``
     - 498.7 ps (top)
     - 275.2 ps (``u_lane3``)
   * - ``clk_scan``, shift
     - 758.4 ps (``u_lane1``)
     - 422.9 ps (``u_lane1``)

The core tree reaches 18,717 registers across both levels, most of them
the top's, spread over both memory columns.

Port timing
-----------

Each budget below is the time left outside the block. It is counted from the
mean clock arrival at the block's own registers of the port's domain, and
the Liberty view turns it into arcs at the pins. Every input is assumed to
be driven by a ``BUFx4_ASAP7_75t_R`` and every output to load 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block (max, min)
     - inside the block
   * - ``smpL_tdata``, ``smpL_tuser``, ``smpL_tvalid``
     - ``clk_sa`` at rate A, ``clk_sb`` at rate B
     - input 407 ps at A, 542 ps at B, 0
     - registered at once in the west strip, within 10 um of the port, on
       the lane's gated sample clock
   * - ``eth_tdata``, ``eth_tkeep``, ``eth_tlast``, ``eth_tvalid``
     - ``clk_eth``
     - output 1,280 ps, 0
     - output registers at the east edge
   * - ``eth_tready``
     - ``clk_eth``
     - input 1,280 ps, 0
     - one level of logic into the queue read side's registers
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 4.5 ns in and out, 0
     - the top's ring node at the north-west corner registers the input,
       and the output leaves a register after lane 3
   * - ``scan_in``, ``scan_out``, ``scan_en``, and every functional port in
       shift
     - ``clk_scan``
     - 3 ns in and out, 0
     - timed in the shift mode only
   * - ``rst_*_n``
     - none
     - asynchronous
     - each enters a two-flop synchronizer per domain
   * - ``scan_mode``
     - none
     - static
     - held by case analysis in every mode

In run r16 every budget was met in ``mode_a``, ``mode_b`` and ``shift`` at SS
and FF, with the top's worst setup slack at +85.5 ps and its worst hold
slack at +14.0 ps. The Liberty view has no arcs from ``clk_sb`` at the sample ports
(see Hand-off views), so at rate B the chip times its side of those ports
against the budget in the table.

Resets
------

``rst_core_n``, ``rst_smp_n``, ``rst_eth_n`` and ``rst_ring_n`` are
asynchronous and active low. The chip must guarantee the following.

- Each reset is asserted for at least 100 ns while the clocks run.
- At power-up, and after test, all four are asserted together. They may be
  released in any order, and each two-clock structure restarts empty once
  both of its sides are out of reset.
- Any one of them may be asserted alone at any time. The specification,
  Resets, states what each does.
- The MAC client is reset together with ``rst_eth_n``, because a reset of the
  egress cuts off the message being sent.

A ring word that reaches a node before the fourth ``clk_ring`` edge after
``rst_ring_n`` rises is lost and returns no answer. A sample in the first
lane cycle after ``rst_smp_n`` rises is refused and counted. After a reset
every lane runs at rate A with every AxC disabled. Software then writes the
MAC addresses, ``PCID_BASE``, steps, coefficients, tables, rates and enables
over the ring. A lane refuses ``TABLE``, ``COMMIT`` and ``CTRL`` writes
after a ring reset until its ``STATUS`` shows ``TABLE_BUSY`` and
``SWITCH_BUSY`` clear (Interface, Lane registers), so software reads
``STATUS`` before it writes tables or rates.

Sample inputs
-------------

The front end sits next to the west edge. Lane L's samples are launched on
the clock that lane L runs on, ``clk_sa`` at rate A and ``clk_sb`` at rate B.
Each AxC may appear at most once in 8 cycles (A) or 12 cycles (B), with AxC
numbers in range for the rate.

Samples that break these rules are dropped and counted, never stored. A rate
change is made by one ring write to the lane's ``CTRL`` register. The front
end changes the lane's stream when ``STATUS.RATE_B_RUNNING`` shows the new
rate. Samples in between are dropped and counted. A lane delivers correct
data within 2 us of the ring write, for one lane switched while the others
run.

MAC interface
-------------

``eth_*`` is a 256-bit AXI4-Stream master on ``clk_eth``. The MAC is across
the die, and any pipeline on that path belongs to the chip. Each message is
9 beats, and ``eth_tvalid`` stays high from its first beat to its last.
With the MAC stalled, up to 15 messages are framed and not yet taken: 14 in
the queue and one whose last beat waits in the output registers.

The block's traffic fits the line only while the coded stream averages at
most 21.3 bits per sample in mode A and 28.4 in mode B. At these rates the
per-AxC limit (specification, Framer order and the per-AxC limit) needs the
MAC to take 32 messages in every 783 ns in mode A and 48 in every 1,175 ns
in mode B, one per 24.48 ns of line time. With ``eth_tready`` high it takes
them in 737 ns or 1,106 ns (23.04 ns a message), so within each such window
``eth_tready`` may be low for at most 46 ns (18 ``clk_eth`` cycles) in mode
A and 69 ns (27 cycles) in mode B, in one stall or spread out. After a
stall of that length the MAC must take every beat for the rest of the
window. This is no
more than the idle time that line rate itself leaves (1.44 ns a message),
so the MAC must keep line rate over every window, not only on average.
Below the envelope the allowance grows to T - 737 ns (A) or T - 1,106 ns
(B), where T is the chunk fill time of the fastest AxC. A MAC that stalls
longer backs the chunks up into the half-buffers, and chunks are then
dropped and counted in ``DROP_NOBUF``.

Configuration ring
------------------

The chip's configuration master drives ``ring_in_*`` and reads
``ring_out_*`` on ``clk_ring``. A word returns six ring cycles after it
enters. The hop count addresses the top (0) and lanes 0 to 3 (1 to 4). A
write that returns with done clear was refused and must be retried. A word
with hop 5 to 7 reaches no node and also returns with done clear.

The hop count has three bits, so the two engines' rings cannot be chained.
Lanes 2 and 3 of the second engine would need hops 8 and 9. Each engine needs
its own ring port on the master.

Test
----

In function ``scan_mode`` and ``scan_en`` are held low. In test the chip
holds ``scan_mode`` high, drives ``clk_scan`` from a test pin at up to
100 MHz, raises ``scan_en`` for shift, and drives 144 scan inputs and reads
144 scan outputs. Chains 0 to 95 are the lanes' (24 each, lane L from
24 x L) and 96 to 143 the top's. Each chain holds the flops of one
functional clock domain. In run r23 the lanes' chains held at most 331
flops and the top's at most 427, and a shift through every chain of both
levels passed. Every flop inverts, so the
pattern tools must model an inverting chain. The scan chain files of the
hand-off list each chain's flops in order.

Shift is the only timed test mode. Capture (``scan_mode`` high, ``scan_en``
low) is not timed. The test clock reaches the five functional domains
through trees of different latency, and paths between domains carry no hold
check, so patterns must not capture through a path from one functional
domain to another. Such endpoints are masked, or one domain is captured at
a time.

The memories stay enabled during shift (specification, Memories in shift).
Their clock gates are open, and the twelve banks and the four queue
memories read and write at random addresses whenever the shifted bits set
their enables.
Their contents are lost, their outputs are unknown to the pattern generator
in capture and must be masked, and scan does not test them. The power-up
reset after test is all that function needs, and no memory needs
initialization. Shift power and IR drop are given under Power.

Power
-----

The block has one supply, VDD and VSS, 0.7 V at TT. Its grid ends in M7
straps, 0.544 um wide, one VDD and one VSS strap every 10.8 um, which run
north to south over the whole core height and are the supply pins of the
LEF. The chip's grid on M8 and above lands on them. Inside, M7 feeds each
lane's M6 straps through vias over the lane, and the memories' M4 rails
through M5 straps over them.

The static IR budget is 3% of the supply inside the block, 1% in a lane and
2% at the top. Sign-off feeds each level at its top straps with an ideal
supply, so the chip's drop down to the block's M7 straps is not part of the
budget and must be held by the chip. The kit's memories are placeholders,
whose power comes only from their Liberty views and a fixed estimate of
3 mW a bank and 2 mW a queue memory, so every figure that includes them is
an estimate.

All figures are at TT, from run r23 (release 1.4).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static IR drop, top
     - 0.44% (limit 2%)
   * - static IR drop, lane
     - 0.14% (limit 1%)
   * - whole block, mode A workload of the testbench, averaged over the run
     - 116.5 mW, each lane counted at 6.86 mW
   * - standard cells, mode A full load
     - 97.46 mW
   * - standard cells, every AxC disabled and all clocks running
     - 2.27 mW, 2.33% of full load (limit 15%)
   * - memories, full load and idle
     - 48.57 mW and 2.06 mW
   * - shift, every flop toggling at 100 MHz, whole block
     - 83.4 mW: the top's cells 15.4 mW, memories 7.5 mW from Liberty and
       44 mW of fixed estimate, four lanes at 4.1 mW each
   * - static IR drop in shift, top (VDD, VSS)
     - 0.26% and 0.50% (limit 2%)
   * - static IR drop in shift, lane (VDD, VSS)
     - 0.07% and 0.05% (limit 1%)

The shift figures come from ``make shift-power`` on release 1.4's layouts
(run r23), with an alternating pattern on every chain, so that each flop
toggles on every shift cycle. A real pattern toggles about half as often.
The router solves the grid there, not the sign-off command, and it reads the
top's VSS drop at the queue memories high (Own checks, Power and IR drop in
shift). The figures are taken again with each release.

Spare cells
-----------

The top carries 360 spare cells for later fixes in metal only, added in
the stitch stage and legalized with the rest of the placement. They stand in 30 groups (``spare_0`` to ``spare_29``) on a grid of 5 by 6 over
the standard-cell area, and each group holds a NAND2, a NAND3, a NOR2, a
NOR3, two inverters, a buffer, an AOI22, an OAI22, an AO22 (a mux with one
of the inverters), a DFFHQN and a scan flop, all of the R flavour. Every
input is tied to the group's own tie-low cell, every output is open, and
the flops' clocks are tied low, so they toggle nothing and carry no clock
tree. Together with the 30 tie cells they take 54.24 um2. They are
dont_touch in the flow, so the clock tree and every repair keep them. A fix that uses
them must connect a flop's clock to a leaf of the tree and time it again.

Hand-off views
--------------

``make handoff`` builds every view from the final results of both levels
into ``build/handoff/``, and builds those results first on a clean checkout.
The files are ``gds/``, ``netlist/`` and ``lef/`` with one file a level,
``lib/`` and ``spef/`` with one a level and corner (``iqc_top_ss.lib``,
and the top's ``mode_b`` views),
``sdc/`` with one a level and mode, and ``scan/`` with one chain table a
level (CSV, one row a flop in shift order). ``MANIFEST`` lists every file
with its SHA-256 checksum, the commit and the run name (``HANDOFF_RUN``).

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - left out
   * - GDS of ``iqc_top``
     - the top with the four lanes' layouts and the kit's cells merged
     - The memories stay empty cells, because the kit has no layout for
       them. There is no metal fill, only filler cells.
   * - GDS of ``iqc_lane``
     - the lane alone, as merged into the top
     - There is no metal fill, only filler cells.
   * - netlists
     - each level after routing, scan stitched
     - Filler cells and supply connections. The top's netlist takes the
       lane and the memories as cells.
   * - LEF
     - outline, signal pins and supply pins (M7 at the top, M6 in the
       lane), with every routing layer of the level closed over its whole
       area
     -
   * - Liberty
     - each level at SS, TT and FF, from the ``mode_a`` constraints without
       driving cells, with the routed trees' latency at the clock pins; the
       top also at each corner from the ``mode_b`` constraints
       (``iqc_top_ss_mode_b.lib``), whose sample ports are timed against
       ``clk_sb``
     - Neither level has a view of test timing (``shift``). The views leave
       out the exceptions that name a ``-through`` or ``-to`` point, so
       they may be tighter than the block.
   * - SPEF
     - extracted parasitics of each level at SS, TT and FF
     - The three come from the kit's one set of extraction rules and differ
       only in rounding, while sign-off timed with separate extractions at
       maximum and minimum RC. The top's file leaves the lanes' nets to the
       lane's.
   * - SDC
     - ``mode_a``, ``mode_b`` and ``shift`` of each level, as the timer reads
       them on the final layout and writes them back, so that each file
       stands alone; port budgets are referred to the routed trees' mean
       arrival at SS
     - Times are in ps and loads in fF, with no ``set_units`` line.
   * - scan chains
     - for each level and chain: clock, length, scan-in and scan-out ports
       and the flops in order
     - Patterns and a test protocol.
   * - manifest
     - every file with its checksum, the commit and the run name
     -

The views of run r23 (release 1.4, commit 7f7e992) come from a block that
passed the sign-off command at both levels (SIGNOFF PASS). ``make handoff
HANDOFF_RUN=r23`` from a second clean checkout of commit 7f7e992 built 29
files whose DEFs, netlists, LEFs, Liberty, SPEF and GDS equal run r23's,
byte for byte.
Both levels were implemented again for release 1.4, so no view equals
release 1.3's. The ports are release 1.3's. The pins keep their edges, but
their positions moved with the new placement: the top's pins by 6.0 um at
the median and 70.1 um at most against release 1.3, and the lane's by 13.2
and 60.6 um. The chip's routing to the block
must follow the pin tables below.

Open items
----------

- The lane FIFO's depth is derived for single bursts at A, at B and at
  mixed rates, with a framer read holding one set. Bursts in consecutive
  samples rest on runs, and so does the per-AxC limit between 20.2 and
  21.3 bits per sample at A and between 27.4 and 28.4 at B, because a chunk
  can land up to 43 ns after its closing entry (specification, Lane FIFO
  depth).
- At 1.0 GHz no run fills a lane FIFO, so the bench reaches the FIFO's
  full path only with ``clk_core`` slowed to 1.6 ns (``fifo_fill`` part of
  the ``overflow`` run).
- Shift power and IR drop come from the router's grid solver and the
  memories' fixed estimate (see Power).

Pin order
---------

The tables below are rewritten from the final DEF of each level by
``make pin-order``.

.. pin order of iqc_top begins (generated by scripts/pin_order.py from build/iqc_top/final.def; do not edit)

``iqc_top`` has 831 signal pins on a die of 284.418 um by 368.550 um. The
table below is generated by ``scripts/pin_order.py`` from
``build/iqc_top/final.def``. A position is the pin centre's distance from the
die's lower-left corner, y on the west and east edges and x on the north and
south edges, and rows run along each edge in rising position. Bits of one bus
that lie next to each other on one edge and layer are grouped into one row,
with the positions of the first and last of them. The order of the bits inside
a group is in the DEF. Supply pins are left out.

.. list-table:: ``iqc_top`` pin order (generated by ``scripts/pin_order.py``)
   :header-rows: 1

   * - pin
     - edge
     - layer
     - position (um)
   * - ``smp3_tvalid``
     - west
     - M4
     - 42.156
   * - ``smp3_tdata[31:0]``
     - west
     - M4
     - 42.252 to 45.228
   * - ``smp3_tuser[3:0]``
     - west
     - M4
     - 45.324 to 45.612
   * - ``smp2_tvalid``
     - west
     - M4
     - 117.612
   * - ``smp2_tdata[31:0]``
     - west
     - M4
     - 117.708 to 120.684
   * - ``smp2_tuser[3:0]``
     - west
     - M4
     - 120.780 to 121.068
   * - ``smp1_tvalid``
     - west
     - M4
     - 192.972
   * - ``smp1_tdata[31:0]``
     - west
     - M4
     - 193.068 to 196.044
   * - ``smp1_tuser[3:0]``
     - west
     - M4
     - 196.140 to 196.428
   * - ``clk_sb``
     - west
     - M4
     - 233.772
   * - ``clk_sa``
     - west
     - M4
     - 235.020
   * - ``smp0_tvalid``
     - west
     - M4
     - 268.620
   * - ``smp0_tdata[31:0]``
     - west
     - M4
     - 268.716 to 271.692
   * - ``smp0_tuser[3:0]``
     - west
     - M4
     - 271.788 to 272.076
   * - ``eth_tdata[255:192,172:171,169:128]``
     - east
     - M4
     - 112.140 to 153.996
   * - ``eth_tkeep[18]``
     - east
     - M4
     - 154.092
   * - ``eth_tdata[173,170]``
     - east
     - M4
     - 154.188 to 154.380
   * - ``eth_tkeep[12]``
     - east
     - M4
     - 154.476
   * - ``eth_tdata[177:174]``
     - east
     - M4
     - 154.572 to 154.860
   * - ``eth_tkeep[16]``
     - east
     - M4
     - 154.956
   * - ``eth_tdata[178]``
     - east
     - M4
     - 155.052
   * - ``eth_tkeep[6]``
     - east
     - M4
     - 155.244
   * - ``eth_tdata[183]``
     - east
     - M4
     - 155.340
   * - ``eth_tkeep[24]``
     - east
     - M4
     - 155.436
   * - ``eth_tdata[181,179]``
     - east
     - M4
     - 155.532 to 155.628
   * - ``eth_tkeep[10]``
     - east
     - M4
     - 155.724
   * - ``eth_tdata[186,184,182,180]``
     - east
     - M4
     - 155.820 to 156.108
   * - ``eth_tkeep[25,15]``
     - east
     - M4
     - 156.204 to 156.396
   * - ``eth_tdata[189]``
     - east
     - M4
     - 156.492
   * - ``eth_tkeep[21]``
     - east
     - M4
     - 156.588
   * - ``eth_tdata[190,185]``
     - east
     - M4
     - 156.684 to 156.780
   * - ``eth_tkeep[8]``
     - east
     - M4
     - 156.876
   * - ``eth_tdata[191,188:187]``
     - east
     - M4
     - 156.972 to 157.548
   * - ``eth_tkeep[23:22,20:19,17,14:13,11,9,7,5:0]``
     - east
     - M4
     - 159.468 to 164.364
   * - ``eth_tdata[127:0]``
     - east
     - M4
     - 183.756 to 232.140
   * - ``eth_tkeep[31:27]``
     - east
     - M4
     - 232.716 to 233.100
   * - ``eth_tready``
     - east
     - M4
     - 233.196
   * - ``eth_tkeep[26]``
     - east
     - M4
     - 233.292
   * - ``eth_tvalid``
     - east
     - M4
     - 233.388
   * - ``eth_tlast``
     - east
     - M4
     - 233.772
   * - ``clk_eth``
     - east
     - M4
     - 238.092
   * - ``clk_ring``
     - north
     - M5
     - 49.644
   * - ``ring_out_data[31:29,27:26,23,21:20]``
     - north
     - M5
     - 49.740 to 52.332
   * - ``ring_out_addr[3]``
     - north
     - M5
     - 53.004
   * - ``ring_out_data[28,25,22]``
     - north
     - M5
     - 53.388 to 53.772
   * - ``ring_out_addr[2,0]``
     - north
     - M5
     - 54.444 to 54.828
   * - ``ring_out_data[24,18]``
     - north
     - M5
     - 55.020 to 56.844
   * - ``ring_out_addr[1]``
     - north
     - M5
     - 58.188
   * - ``ring_out_data[19,17,15]``
     - north
     - M5
     - 59.244 to 62.316
   * - ``ring_in_addr[7:6,4]``
     - north
     - M5
     - 62.412 to 62.700
   * - ``ring_out_addr[4]``
     - north
     - M5
     - 62.796
   * - ``ring_in_addr[5]``
     - north
     - M5
     - 62.892
   * - ``ring_out_addr[7:5]``
     - north
     - M5
     - 63.276 to 63.468
   * - ``ring_out_data[16,14:12,6:0]``
     - north
     - M5
     - 64.140 to 68.844
   * - ``ring_in_hop[2:0]``
     - north
     - M5
     - 69.036 to 69.228
   * - ``ring_out_data[9]``
     - north
     - M5
     - 69.324
   * - ``ring_out_hop[0]``
     - north
     - M5
     - 69.420
   * - ``ring_in_done``
     - north
     - M5
     - 69.708
   * - ``ring_out_data[7]``
     - north
     - M5
     - 69.804
   * - ``ring_out_hop[2:1]``
     - north
     - M5
     - 69.900 to 70.284
   * - ``ring_in_valid``
     - north
     - M5
     - 70.380
   * - ``ring_in_write``
     - north
     - M5
     - 70.572
   * - ``ring_out_data[11]``
     - north
     - M5
     - 70.668
   * - ``ring_out_write``
     - north
     - M5
     - 70.956
   * - ``ring_out_valid``
     - north
     - M5
     - 71.244
   * - ``ring_out_done``
     - north
     - M5
     - 71.436
   * - ``ring_out_data[10,8]``
     - north
     - M5
     - 72.012 to 72.492
   * - ``clk_core``
     - north
     - M5
     - 132.876
   * - ``ring_in_addr[3:0]``
     - north
     - M5
     - 177.900 to 183.180
   * - ``ring_in_data[31:0]``
     - north
     - M5
     - 189.228 to 192.972
   * - ``scan_mode``
     - south
     - M5
     - 46.956
   * - ``clk_scan``
     - south
     - M5
     - 66.252
   * - ``rst_ring_n``
     - south
     - M5
     - 66.732
   * - ``rst_smp_n``
     - south
     - M5
     - 76.524
   * - ``scan_en``
     - south
     - M5
     - 89.100
   * - ``scan_in[72,48,24,0]``
     - south
     - M5
     - 90.444 to 90.732
   * - ``scan_out[72,48,24,0]``
     - south
     - M5
     - 90.828 to 91.116
   * - ``scan_in[73,49,25,1]``
     - south
     - M5
     - 91.212 to 91.500
   * - ``scan_out[73,49,25,1]``
     - south
     - M5
     - 91.596 to 91.884
   * - ``scan_in[74,50,26,2]``
     - south
     - M5
     - 91.980 to 92.268
   * - ``scan_out[74,50,26,2]``
     - south
     - M5
     - 92.364 to 92.652
   * - ``scan_in[75,51,27,3]``
     - south
     - M5
     - 92.748 to 93.036
   * - ``scan_out[75,51,27,3]``
     - south
     - M5
     - 93.132 to 93.420
   * - ``scan_in[76,52,28,4]``
     - south
     - M5
     - 93.516 to 93.804
   * - ``scan_out[76,52,28,4]``
     - south
     - M5
     - 93.900 to 94.188
   * - ``scan_in[77,53,29,5]``
     - south
     - M5
     - 94.284 to 94.572
   * - ``scan_out[77,53,29,5]``
     - south
     - M5
     - 94.668 to 94.956
   * - ``scan_in[78,54,30,6]``
     - south
     - M5
     - 95.052 to 95.340
   * - ``scan_out[78,54,30,6]``
     - south
     - M5
     - 95.436 to 95.724
   * - ``scan_in[79,55,31,7]``
     - south
     - M5
     - 95.820 to 96.108
   * - ``scan_out[79,55,31,7]``
     - south
     - M5
     - 96.204 to 96.492
   * - ``scan_in[80,56,32,8]``
     - south
     - M5
     - 96.588 to 96.876
   * - ``scan_out[80,56,32,8]``
     - south
     - M5
     - 96.972 to 97.260
   * - ``scan_in[81,57,33,9]``
     - south
     - M5
     - 97.356 to 97.644
   * - ``scan_out[81,57,33,9]``
     - south
     - M5
     - 97.740 to 98.028
   * - ``scan_in[82,58,34,10]``
     - south
     - M5
     - 98.124 to 98.412
   * - ``scan_out[82,58,34,10]``
     - south
     - M5
     - 98.508 to 98.796
   * - ``scan_in[83,59,35,11]``
     - south
     - M5
     - 98.892 to 99.180
   * - ``scan_out[83,59,35,11]``
     - south
     - M5
     - 99.276 to 99.564
   * - ``scan_in[84,60,36,12]``
     - south
     - M5
     - 99.660 to 99.948
   * - ``scan_out[84,60,36,12]``
     - south
     - M5
     - 100.044 to 100.332
   * - ``scan_in[85,61,37,13]``
     - south
     - M5
     - 100.428 to 100.716
   * - ``scan_out[85,61,37,13]``
     - south
     - M5
     - 100.812 to 101.100
   * - ``scan_in[86,62,38,14]``
     - south
     - M5
     - 101.196 to 101.484
   * - ``scan_out[86,62,38,14]``
     - south
     - M5
     - 101.580 to 101.868
   * - ``scan_in[87,63,39,15]``
     - south
     - M5
     - 101.964 to 102.252
   * - ``scan_out[87,63,39,15]``
     - south
     - M5
     - 102.348 to 102.636
   * - ``scan_in[88,64,40,16]``
     - south
     - M5
     - 102.732 to 103.020
   * - ``scan_out[88,64,40,16]``
     - south
     - M5
     - 103.116 to 103.404
   * - ``scan_in[89,65,41,17]``
     - south
     - M5
     - 103.500 to 103.788
   * - ``scan_out[89,65,41,17]``
     - south
     - M5
     - 103.884 to 104.172
   * - ``scan_in[90,66,42,18]``
     - south
     - M5
     - 104.268 to 104.556
   * - ``scan_out[90,66,42,18]``
     - south
     - M5
     - 104.652 to 104.940
   * - ``scan_in[91,67,43,19]``
     - south
     - M5
     - 105.036 to 105.324
   * - ``scan_out[91,67,43,19]``
     - south
     - M5
     - 105.420 to 105.708
   * - ``scan_in[92,68,44,20]``
     - south
     - M5
     - 105.804 to 106.092
   * - ``scan_out[92,68,44,20]``
     - south
     - M5
     - 106.188 to 106.476
   * - ``scan_in[93,69,45,21]``
     - south
     - M5
     - 106.572 to 106.860
   * - ``scan_out[93,69,45,21]``
     - south
     - M5
     - 106.956 to 107.244
   * - ``scan_in[94,70,46,22]``
     - south
     - M5
     - 107.340 to 107.628
   * - ``scan_out[94,70,46,22]``
     - south
     - M5
     - 107.724 to 108.012
   * - ``scan_in[95,71,47,23]``
     - south
     - M5
     - 108.108 to 108.396
   * - ``scan_out[95,71,47,23]``
     - south
     - M5
     - 108.492 to 108.780
   * - ``rst_core_n``
     - south
     - M5
     - 108.876
   * - ``scan_in[96]``
     - south
     - M5
     - 192.588
   * - ``scan_out[96]``
     - south
     - M5
     - 192.684
   * - ``scan_in[97]``
     - south
     - M5
     - 192.780
   * - ``scan_out[97]``
     - south
     - M5
     - 192.876
   * - ``scan_in[98]``
     - south
     - M5
     - 192.972
   * - ``scan_out[98]``
     - south
     - M5
     - 193.068
   * - ``scan_in[99]``
     - south
     - M5
     - 193.164
   * - ``scan_out[99]``
     - south
     - M5
     - 193.260
   * - ``scan_in[100]``
     - south
     - M5
     - 193.356
   * - ``scan_out[100]``
     - south
     - M5
     - 193.452
   * - ``scan_in[101]``
     - south
     - M5
     - 193.548
   * - ``scan_out[101]``
     - south
     - M5
     - 193.644
   * - ``scan_in[102]``
     - south
     - M5
     - 193.740
   * - ``scan_out[102]``
     - south
     - M5
     - 193.836
   * - ``scan_in[103]``
     - south
     - M5
     - 193.932
   * - ``scan_out[103]``
     - south
     - M5
     - 194.028
   * - ``scan_in[104]``
     - south
     - M5
     - 194.124
   * - ``scan_out[104]``
     - south
     - M5
     - 194.220
   * - ``scan_in[105]``
     - south
     - M5
     - 194.316
   * - ``scan_out[105]``
     - south
     - M5
     - 194.412
   * - ``scan_in[106]``
     - south
     - M5
     - 194.508
   * - ``scan_out[106]``
     - south
     - M5
     - 194.604
   * - ``scan_in[107]``
     - south
     - M5
     - 194.700
   * - ``scan_out[107]``
     - south
     - M5
     - 194.796
   * - ``scan_in[108]``
     - south
     - M5
     - 194.892
   * - ``scan_out[108]``
     - south
     - M5
     - 194.988
   * - ``scan_in[109]``
     - south
     - M5
     - 195.084
   * - ``scan_out[109]``
     - south
     - M5
     - 195.180
   * - ``scan_in[110]``
     - south
     - M5
     - 195.276
   * - ``scan_out[110]``
     - south
     - M5
     - 195.372
   * - ``scan_in[111]``
     - south
     - M5
     - 195.468
   * - ``scan_out[111]``
     - south
     - M5
     - 195.564
   * - ``scan_in[112]``
     - south
     - M5
     - 195.660
   * - ``scan_out[112]``
     - south
     - M5
     - 195.756
   * - ``scan_in[113]``
     - south
     - M5
     - 195.852
   * - ``scan_out[113]``
     - south
     - M5
     - 195.948
   * - ``scan_in[114]``
     - south
     - M5
     - 196.044
   * - ``scan_out[114]``
     - south
     - M5
     - 196.140
   * - ``scan_in[115]``
     - south
     - M5
     - 196.236
   * - ``scan_out[115]``
     - south
     - M5
     - 196.332
   * - ``scan_in[116]``
     - south
     - M5
     - 196.428
   * - ``scan_out[116]``
     - south
     - M5
     - 196.524
   * - ``scan_in[117]``
     - south
     - M5
     - 196.620
   * - ``scan_out[117]``
     - south
     - M5
     - 196.716
   * - ``scan_in[118]``
     - south
     - M5
     - 196.812
   * - ``scan_out[118]``
     - south
     - M5
     - 196.908
   * - ``scan_in[119]``
     - south
     - M5
     - 197.004
   * - ``scan_out[119]``
     - south
     - M5
     - 197.100
   * - ``scan_in[120]``
     - south
     - M5
     - 197.196
   * - ``scan_out[120]``
     - south
     - M5
     - 197.292
   * - ``scan_in[121]``
     - south
     - M5
     - 197.388
   * - ``scan_out[121]``
     - south
     - M5
     - 197.484
   * - ``scan_in[122]``
     - south
     - M5
     - 197.580
   * - ``scan_out[122]``
     - south
     - M5
     - 197.676
   * - ``scan_in[123]``
     - south
     - M5
     - 197.772
   * - ``scan_out[123]``
     - south
     - M5
     - 197.868
   * - ``scan_in[124]``
     - south
     - M5
     - 197.964
   * - ``scan_out[124]``
     - south
     - M5
     - 198.060
   * - ``scan_in[125]``
     - south
     - M5
     - 198.156
   * - ``scan_out[125]``
     - south
     - M5
     - 198.252
   * - ``scan_in[126]``
     - south
     - M5
     - 198.348
   * - ``scan_out[126]``
     - south
     - M5
     - 198.444
   * - ``scan_in[127]``
     - south
     - M5
     - 198.540
   * - ``scan_out[127]``
     - south
     - M5
     - 198.636
   * - ``scan_in[128]``
     - south
     - M5
     - 198.732
   * - ``scan_out[128]``
     - south
     - M5
     - 198.828
   * - ``scan_in[129]``
     - south
     - M5
     - 198.924
   * - ``scan_out[129]``
     - south
     - M5
     - 199.020
   * - ``scan_in[130]``
     - south
     - M5
     - 199.116
   * - ``scan_out[130]``
     - south
     - M5
     - 199.212
   * - ``scan_in[131]``
     - south
     - M5
     - 199.308
   * - ``scan_out[131]``
     - south
     - M5
     - 199.404
   * - ``scan_in[132]``
     - south
     - M5
     - 199.500
   * - ``scan_out[132]``
     - south
     - M5
     - 199.596
   * - ``scan_in[133]``
     - south
     - M5
     - 199.692
   * - ``scan_out[133]``
     - south
     - M5
     - 199.788
   * - ``scan_in[134]``
     - south
     - M5
     - 199.884
   * - ``scan_out[134]``
     - south
     - M5
     - 199.980
   * - ``scan_in[135]``
     - south
     - M5
     - 200.076
   * - ``scan_out[135]``
     - south
     - M5
     - 200.172
   * - ``scan_in[136]``
     - south
     - M5
     - 200.268
   * - ``scan_out[136]``
     - south
     - M5
     - 200.364
   * - ``scan_in[137]``
     - south
     - M5
     - 200.460
   * - ``scan_out[137]``
     - south
     - M5
     - 200.556
   * - ``scan_in[138]``
     - south
     - M5
     - 200.652
   * - ``scan_out[138]``
     - south
     - M5
     - 200.748
   * - ``scan_in[139]``
     - south
     - M5
     - 200.844
   * - ``scan_out[139]``
     - south
     - M5
     - 200.940
   * - ``scan_in[140]``
     - south
     - M5
     - 201.036
   * - ``scan_out[140]``
     - south
     - M5
     - 201.132
   * - ``scan_in[141]``
     - south
     - M5
     - 201.228
   * - ``scan_out[141]``
     - south
     - M5
     - 201.324
   * - ``scan_in[142]``
     - south
     - M5
     - 201.420
   * - ``scan_out[142]``
     - south
     - M5
     - 201.516
   * - ``scan_in[143]``
     - south
     - M5
     - 201.612
   * - ``scan_out[143]``
     - south
     - M5
     - 201.708
   * - ``rst_eth_n``
     - south
     - M5
     - 241.644

.. pin order of iqc_top ends

.. pin order of iqc_lane begins (generated by scripts/pin_order.py from build/iqc_lane/final.def; do not edit)

``iqc_lane`` has 366 signal pins on a die of 132.354 um by 67.500 um. The
table below is generated by ``scripts/pin_order.py`` from
``build/iqc_lane/final.def``. A position is the pin centre's distance from the
die's lower-left corner, y on the west and east edges and x on the north and
south edges, and rows run along each edge in rising position. Bits of one bus
that lie next to each other on one edge and layer are grouped into one row,
with the positions of the first and last of them. The order of the bits inside
a group is in the DEF. Supply pins are left out.

.. list-table:: ``iqc_lane`` pin order (generated by ``scripts/pin_order.py``)
   :header-rows: 1

   * - pin
     - edge
     - layer
     - position (um)
   * - ``smp_tdata[31:0]``
     - west
     - M4
     - 2.028 to 10.572
   * - ``clk_smp``
     - west
     - M4
     - 31.884
   * - ``smp_tuser[2:0]``
     - west
     - M4
     - 56.172 to 56.364
   * - ``clk_sel_b``
     - west
     - M4
     - 57.036
   * - ``smp_tuser[3]``
     - west
     - M4
     - 57.324
   * - ``smp_tvalid``
     - west
     - M4
     - 57.996
   * - ``smp_active``
     - west
     - M4
     - 60.780
   * - ``fifo_step[3:1]``
     - east
     - M4
     - 2.892 to 3.084
   * - ``fifo_coef_id[1]``
     - east
     - M4
     - 3.180
   * - ``fifo_word1[20]``
     - east
     - M4
     - 3.276
   * - ``fifo_word0[12]``
     - east
     - M4
     - 3.372
   * - ``fifo_step[0]``
     - east
     - M4
     - 3.468
   * - ``fifo_word0[50]``
     - east
     - M4
     - 3.564
   * - ``fifo_word1[60,34,18,0]``
     - east
     - M4
     - 3.660 to 3.948
   * - ``fifo_word0[52]``
     - east
     - M4
     - 4.044
   * - ``fifo_word1[2]``
     - east
     - M4
     - 4.140
   * - ``fifo_word0[60,44,20]``
     - east
     - M4
     - 4.236 to 4.812
   * - ``fifo_word1[52,1]``
     - east
     - M4
     - 5.388 to 5.580
   * - ``fifo_word0[34]``
     - east
     - M4
     - 5.772
   * - ``fifo_word1[53]``
     - east
     - M4
     - 5.868
   * - ``fifo_word0[63]``
     - east
     - M4
     - 5.964
   * - ``fifo_word1[44]``
     - east
     - M4
     - 6.252
   * - ``fifo_word0[36,28]``
     - east
     - M4
     - 6.348 to 6.444
   * - ``fifo_word1[47,28,23,4]``
     - east
     - M4
     - 6.636 to 7.788
   * - ``fifo_word0[15]``
     - east
     - M4
     - 8.172
   * - ``fifo_word1[63,55,21,12]``
     - east
     - M4
     - 8.268 to 9.228
   * - ``fifo_word0[47,31,23]``
     - east
     - M4
     - 9.900 to 10.476
   * - ``fifo_word1[15]``
     - east
     - M4
     - 10.764
   * - ``fifo_word0[55,53,7]``
     - east
     - M4
     - 11.532 to 12.108
   * - ``fifo_word1[36,31]``
     - east
     - M4
     - 13.260 to 13.644
   * - ``fifo_word0[39,21]``
     - east
     - M4
     - 13.740 to 14.316
   * - ``fifo_word1[5]``
     - east
     - M4
     - 14.700
   * - ``fifo_word0[4]``
     - east
     - M4
     - 14.892
   * - ``fifo_word1[39]``
     - east
     - M4
     - 15.276
   * - ``fifo_word0[37]``
     - east
     - M4
     - 15.468
   * - ``fifo_word1[37,7]``
     - east
     - M4
     - 15.948 to 16.236
   * - ``fifo_word0[61,45,29,5]``
     - east
     - M4
     - 16.908 to 18.348
   * - ``fifo_word1[45]``
     - east
     - M4
     - 18.636
   * - ``fifo_word0[13]``
     - east
     - M4
     - 18.828
   * - ``fifo_word1[29,13]``
     - east
     - M4
     - 19.884 to 20.076
   * - ``fifo_word0[18]``
     - east
     - M4
     - 20.748
   * - ``fifo_word1[50]``
     - east
     - M4
     - 20.940
   * - ``fifo_word0[2]``
     - east
     - M4
     - 21.132
   * - ``fifo_word1[61]``
     - east
     - M4
     - 21.228
   * - ``fifo_word0[56,32]``
     - east
     - M4
     - 21.996 to 22.668
   * - ``fifo_word1[56]``
     - east
     - M4
     - 23.052
   * - ``fifo_word0[24]``
     - east
     - M4
     - 23.340
   * - ``fifo_word1[42,26,24]``
     - east
     - M4
     - 23.532 to 24.780
   * - ``fifo_word0[42,26,10,0]``
     - east
     - M4
     - 24.876 to 26.028
   * - ``fifo_word1[58,48,32,10]``
     - east
     - M4
     - 26.412 to 27.372
   * - ``fifo_word0[58,48]``
     - east
     - M4
     - 27.660 to 28.236
   * - ``fifo_word1[9]``
     - east
     - M4
     - 28.332
   * - ``fifo_word0[19,9]``
     - east
     - M4
     - 28.812 to 29.100
   * - ``fifo_word1[41]``
     - east
     - M4
     - 29.580
   * - ``fifo_word0[41,16]``
     - east
     - M4
     - 29.868 to 30.060
   * - ``fifo_word1[19]``
     - east
     - M4
     - 30.156
   * - ``fifo_word0[51,35,3]``
     - east
     - M4
     - 30.540 to 31.404
   * - ``fifo_word1[57]``
     - east
     - M4
     - 31.692
   * - ``fifo_word0[57]``
     - east
     - M4
     - 32.076
   * - ``fifo_word1[35]``
     - east
     - M4
     - 32.460
   * - ``fifo_word0[8]``
     - east
     - M4
     - 32.652
   * - ``fifo_word1[51,43,16,8,3]``
     - east
     - M4
     - 32.940 to 34.572
   * - ``fifo_word0[43,25]``
     - east
     - M4
     - 34.668 to 35.148
   * - ``clk_core``
     - east
     - M4
     - 35.244
   * - ``fifo_word1[14]``
     - east
     - M4
     - 35.340
   * - ``fifo_word0[40,11]``
     - east
     - M4
     - 35.628 to 35.724
   * - ``fifo_word1[40,25,11,6]``
     - east
     - M4
     - 35.820 to 36.684
   * - ``fifo_word0[30]``
     - east
     - M4
     - 36.972
   * - ``fifo_word1[30]``
     - east
     - M4
     - 37.260
   * - ``fifo_word0[14,6]``
     - east
     - M4
     - 37.932 to 38.412
   * - ``fifo_word1[49,46]``
     - east
     - M4
     - 38.604 to 38.700
   * - ``fifo_word0[62,46,17]``
     - east
     - M4
     - 39.468 to 40.524
   * - ``fifo_word1[62,17]``
     - east
     - M4
     - 40.620 to 41.484
   * - ``fifo_word0[27]``
     - east
     - M4
     - 42.060
   * - ``fifo_word1[27]``
     - east
     - M4
     - 42.156
   * - ``fifo_word0[38]``
     - east
     - M4
     - 42.252
   * - ``fifo_word1[33]``
     - east
     - M4
     - 43.116
   * - ``fifo_word0[54,33,1]``
     - east
     - M4
     - 43.788 to 44.556
   * - ``fifo_word1[59]``
     - east
     - M4
     - 44.844
   * - ``fifo_index[4]``
     - east
     - M4
     - 45.228
   * - ``fifo_word0[22]``
     - east
     - M4
     - 45.324
   * - ``fifo_word1[54,38]``
     - east
     - M4
     - 45.900 to 46.092
   * - ``fifo_word0[59]``
     - east
     - M4
     - 46.476
   * - ``fifo_index[3,0]``
     - east
     - M4
     - 46.668 to 46.764
   * - ``fifo_word0[49]``
     - east
     - M4
     - 46.860
   * - ``fifo_index[2]``
     - east
     - M4
     - 47.628
   * - ``fifo_word1[22]``
     - east
     - M4
     - 47.724
   * - ``fifo_coef_id[2]``
     - east
     - M4
     - 47.820
   * - ``fifo_index[1]``
     - east
     - M4
     - 48.492
   * - ``fifo_words[1:0]``
     - east
     - M4
     - 48.684 to 48.780
   * - ``fifo_table``
     - east
     - M4
     - 49.932
   * - ``fifo_first[15:14,0]``
     - east
     - M4
     - 50.028 to 51.660
   * - ``fifo_samples[7,3,1:0]``
     - east
     - M4
     - 52.044 to 53.676
   * - ``fifo_first[13:11,9:8,3:1]``
     - east
     - M4
     - 54.444 to 57.900
   * - ``fifo_axc[3,1]``
     - east
     - M4
     - 57.996 to 58.476
   * - ``fifo_first[10,6:4]``
     - east
     - M4
     - 58.860 to 60.972
   * - ``core_active``
     - east
     - M4
     - 61.164
   * - ``fifo_first[7]``
     - east
     - M4
     - 61.548
   * - ``fifo_close``
     - east
     - M4
     - 61.740
   * - ``fifo_coef_id[0]``
     - east
     - M4
     - 61.836
   * - ``fifo_seq[1]``
     - east
     - M4
     - 61.932
   * - ``fifo_samples[4]``
     - east
     - M4
     - 62.028
   * - ``fifo_axc[2,0]``
     - east
     - M4
     - 62.124 to 62.220
   * - ``fifo_samples[6,2]``
     - east
     - M4
     - 62.316 to 62.412
   * - ``fifo_seq[0]``
     - east
     - M4
     - 62.508
   * - ``fifo_samples[5]``
     - east
     - M4
     - 62.604
   * - ``fifo_bad``
     - east
     - M4
     - 62.700
   * - ``fifo_urgent``
     - east
     - M4
     - 62.796
   * - ``fifo_valid``
     - east
     - M4
     - 62.892
   * - ``fifo_restart``
     - east
     - M4
     - 63.180
   * - ``fifo_pop``
     - east
     - M4
     - 63.276
   * - ``ring_in_data[31:25,23:20,18:17]``
     - north
     - M5
     - 35.340 to 40.524
   * - ``ring_in_addr[3:2]``
     - north
     - M5
     - 41.100 to 41.580
   * - ``ring_in_data[24,19,16,2,0]``
     - north
     - M5
     - 41.676 to 43.980
   * - ``ring_in_addr[0]``
     - north
     - M5
     - 44.940
   * - ``ring_in_data[15:14,3]``
     - north
     - M5
     - 45.132 to 45.900
   * - ``clk_ring``
     - north
     - M5
     - 45.996
   * - ``ring_in_addr[1]``
     - north
     - M5
     - 46.092
   * - ``ring_in_data[1]``
     - north
     - M5
     - 46.668
   * - ``ring_in_addr[7:4]``
     - north
     - M5
     - 48.972 to 49.260
   * - ``ring_in_data[13:11,9,4]``
     - north
     - M5
     - 50.412 to 55.692
   * - ``ring_in_hop[1:0]``
     - north
     - M5
     - 55.884 to 55.980
   * - ``ring_in_valid``
     - north
     - M5
     - 56.172
   * - ``ring_in_data[6]``
     - north
     - M5
     - 56.364
   * - ``ring_in_hop[2]``
     - north
     - M5
     - 56.460
   * - ``ring_in_data[10,8:7]``
     - north
     - M5
     - 56.556 to 56.748
   * - ``ring_in_done``
     - north
     - M5
     - 56.844
   * - ``ring_in_write``
     - north
     - M5
     - 56.940
   * - ``ring_in_data[5]``
     - north
     - M5
     - 57.036
   * - ``scan_en``
     - south
     - M5
     - 2.028
   * - ``ring_out_data[31:29,27:26,23,21:20]``
     - south
     - M5
     - 36.396 to 39.372
   * - ``ring_out_addr[3]``
     - south
     - M5
     - 39.948
   * - ``ring_out_data[28,25,22]``
     - south
     - M5
     - 40.332 to 40.716
   * - ``ring_out_addr[2,0]``
     - south
     - M5
     - 41.388 to 41.868
   * - ``ring_out_data[24,18]``
     - south
     - M5
     - 42.060 to 43.884
   * - ``ring_out_addr[1]``
     - south
     - M5
     - 45.228
   * - ``ring_out_data[19,17,15]``
     - south
     - M5
     - 46.284 to 49.260
   * - ``ring_out_addr[7:4]``
     - south
     - M5
     - 49.740 to 50.412
   * - ``ring_out_data[16,14:12,5,3:0]``
     - south
     - M5
     - 50.988 to 54.060
   * - ``rst_ring_n``
     - south
     - M5
     - 54.540
   * - ``ring_out_data[9,6,4]``
     - south
     - M5
     - 55.692 to 56.364
   * - ``ring_out_hop[0]``
     - south
     - M5
     - 56.460
   * - ``ring_out_valid``
     - south
     - M5
     - 56.748
   * - ``ring_out_hop[1]``
     - south
     - M5
     - 56.844
   * - ``ring_out_data[7]``
     - south
     - M5
     - 56.940
   * - ``ring_out_hop[2]``
     - south
     - M5
     - 57.324
   * - ``ring_out_data[11]``
     - south
     - M5
     - 57.708
   * - ``ring_out_write``
     - south
     - M5
     - 57.996
   * - ``ring_out_done``
     - south
     - M5
     - 58.476
   * - ``ring_out_data[10,8]``
     - south
     - M5
     - 59.052 to 59.532
   * - ``rst_smp_n``
     - south
     - M5
     - 79.308
   * - ``scan_in[0]``
     - south
     - M5
     - 85.260
   * - ``scan_out[0]``
     - south
     - M5
     - 85.356
   * - ``scan_in[1]``
     - south
     - M5
     - 85.452
   * - ``scan_out[1]``
     - south
     - M5
     - 85.548
   * - ``scan_in[2]``
     - south
     - M5
     - 85.644
   * - ``scan_out[2]``
     - south
     - M5
     - 85.740
   * - ``scan_in[3]``
     - south
     - M5
     - 85.836
   * - ``scan_out[3]``
     - south
     - M5
     - 85.932
   * - ``scan_in[4]``
     - south
     - M5
     - 86.028
   * - ``scan_out[4]``
     - south
     - M5
     - 86.124
   * - ``scan_in[5]``
     - south
     - M5
     - 86.220
   * - ``scan_out[5]``
     - south
     - M5
     - 86.316
   * - ``scan_in[6]``
     - south
     - M5
     - 86.412
   * - ``scan_out[6]``
     - south
     - M5
     - 86.508
   * - ``scan_in[7]``
     - south
     - M5
     - 86.604
   * - ``scan_out[7]``
     - south
     - M5
     - 86.700
   * - ``scan_in[8]``
     - south
     - M5
     - 86.796
   * - ``scan_out[8]``
     - south
     - M5
     - 86.892
   * - ``scan_in[9]``
     - south
     - M5
     - 86.988
   * - ``scan_out[9]``
     - south
     - M5
     - 87.084
   * - ``scan_in[10]``
     - south
     - M5
     - 87.180
   * - ``scan_out[10]``
     - south
     - M5
     - 87.276
   * - ``scan_in[11]``
     - south
     - M5
     - 87.372
   * - ``scan_out[11]``
     - south
     - M5
     - 87.468
   * - ``scan_in[12]``
     - south
     - M5
     - 87.564
   * - ``scan_out[12]``
     - south
     - M5
     - 87.660
   * - ``scan_in[13]``
     - south
     - M5
     - 87.756
   * - ``scan_out[13]``
     - south
     - M5
     - 87.852
   * - ``scan_in[14]``
     - south
     - M5
     - 87.948
   * - ``scan_out[14]``
     - south
     - M5
     - 88.044
   * - ``scan_in[15]``
     - south
     - M5
     - 88.140
   * - ``scan_out[15]``
     - south
     - M5
     - 88.236
   * - ``scan_in[16]``
     - south
     - M5
     - 88.332
   * - ``scan_out[16]``
     - south
     - M5
     - 88.428
   * - ``scan_in[17]``
     - south
     - M5
     - 88.524
   * - ``scan_out[17]``
     - south
     - M5
     - 88.620
   * - ``scan_in[18]``
     - south
     - M5
     - 88.716
   * - ``scan_out[18]``
     - south
     - M5
     - 88.812
   * - ``scan_in[19]``
     - south
     - M5
     - 88.908
   * - ``scan_out[19]``
     - south
     - M5
     - 89.004
   * - ``scan_in[20]``
     - south
     - M5
     - 89.100
   * - ``scan_out[20]``
     - south
     - M5
     - 89.196
   * - ``scan_in[21]``
     - south
     - M5
     - 89.292
   * - ``scan_out[21]``
     - south
     - M5
     - 89.388
   * - ``scan_in[22]``
     - south
     - M5
     - 89.484
   * - ``scan_out[22]``
     - south
     - M5
     - 89.580
   * - ``scan_in[23]``
     - south
     - M5
     - 89.676
   * - ``scan_out[23]``
     - south
     - M5
     - 89.772
   * - ``rst_core_n``
     - south
     - M5
     - 91.788

.. pin order of iqc_lane ends
