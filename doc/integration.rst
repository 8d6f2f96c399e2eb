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
measured flat across both levels in run r24 (release 1.5).

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``clk_core``
     - 527.6 ps (top)
     - 289.7 ps (top)
   * - ``clk_sa``
     - 457.3 ps (``u_lane1``)
     - 252.4 ps (``u_lane1``)
   * - ``clk_sb``
     - 554.4 ps (``u_lane2``)
     - 303.7 ps (``u_lane2``)
   * - ``clk_eth``
     - 333.4 ps (top)
     - 174.1 ps (top)
   * - ``clk_ring``
     - 510.6 ps (``u_lane1``)
     - 281.8 ps (``u_lane1``)
   * - ``clk_scan``, shift
     - 674.6 ps (``u_lane1``)
     - 375.0 ps (``u_lane1``)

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
functional clock domain. In run r24 the lanes' chains held at most 331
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

All figures are at TT, from run r24 (release 1.5).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static IR drop, top
     - 0.44% (limit 2%)
   * - static IR drop, lane
     - 0.15% (limit 1%)
   * - whole block, mode A workload of the testbench, averaged over the run
     - 116.6 mW, each lane counted at 6.79 mW
   * - standard cells, mode A full load
     - 97.73 mW
   * - standard cells, every AxC disabled and all clocks running
     - 2.24 mW, 2.29% of full load (limit 15%)
   * - memories, full load and idle
     - 48.57 mW and 2.06 mW
   * - shift, every flop toggling at 100 MHz, whole block
     - 83.4 mW: the top's cells 15.7 mW, memories 7.5 mW from Liberty and
       44 mW of fixed estimate, four lanes at 4.1 mW each
   * - static IR drop in shift, top (VDD, VSS)
     - 0.26% and 0.50% (limit 2%)
   * - static IR drop in shift, lane (VDD, VSS)
     - 0.08% and 0.06% (limit 1%)

The shift figures come from ``make shift-power`` on release 1.5's layouts
(run r24), with an alternating pattern on every chain, so that each flop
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

The views of run r24 (release 1.5, commit ede5a37) come from a block that
passed the sign-off command at both levels (SIGNOFF PASS). ``make handoff
HANDOFF_RUN=r24`` from a second clean checkout of commit ede5a37 built 29
files whose DEFs, netlists, LEFs, Liberty, SPEF and GDS equal run r24's,
byte for byte.
Both levels were implemented again for release 1.5, so no view equals
release 1.4's. The ports are release 1.4's. The pins keep their edges, but
their positions moved with the new placement: the top's pins by 5.6 um at
the median and 68.3 um at most against release 1.4, and the lane's by 10.1
and 60.2 um. The chip's routing to the block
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

.. pin order of iqc_top begins (generated by scripts/pin_order.py from /var/cache/iqc-build/ho24/build/iqc_top/final.def; do not edit)

``iqc_top`` has 831 signal pins on a die of 284.418 um by 368.550 um. The
table below is generated by ``scripts/pin_order.py`` from ``/var/cache/iqc-
build/ho24/build/iqc_top/final.def``. A position is the pin centre's distance
from the die's lower-left corner, y on the west and east edges and x on the
north and south edges, and rows run along each edge in rising position. Bits
of one bus that lie next to each other on one edge and layer are grouped into
one row, with the positions of the first and last of them. The order of the
bits inside a group is in the DEF. Supply pins are left out.

.. list-table:: ``iqc_top`` pin order (generated by ``scripts/pin_order.py``)
   :header-rows: 1

   * - pin
     - edge
     - layer
     - position (um)
   * - ``smp3_tvalid``
     - west
     - M4
     - 58.956
   * - ``smp3_tdata[31:0]``
     - west
     - M4
     - 59.052 to 62.028
   * - ``smp3_tuser[3:0]``
     - west
     - M4
     - 62.124 to 62.412
   * - ``smp2_tvalid``
     - west
     - M4
     - 134.508
   * - ``smp2_tdata[31:0]``
     - west
     - M4
     - 134.604 to 137.580
   * - ``smp2_tuser[3:0]``
     - west
     - M4
     - 137.676 to 137.964
   * - ``clk_sb``
     - west
     - M4
     - 188.748
   * - ``clk_sa``
     - west
     - M4
     - 191.916
   * - ``smp1_tvalid``
     - west
     - M4
     - 209.868
   * - ``smp1_tdata[31:0]``
     - west
     - M4
     - 209.964 to 212.940
   * - ``smp1_tuser[3:0]``
     - west
     - M4
     - 213.036 to 213.324
   * - ``smp0_tvalid``
     - west
     - M4
     - 285.420
   * - ``smp0_tdata[31:0]``
     - west
     - M4
     - 285.516 to 288.492
   * - ``smp0_tuser[3:0]``
     - west
     - M4
     - 288.588 to 288.876
   * - ``eth_tdata[255:128,45]``
     - east
     - M4
     - 111.660 to 172.716
   * - ``eth_tkeep[20,11]``
     - east
     - M4
     - 184.812 to 184.908
   * - ``eth_tdata[69,64]``
     - east
     - M4
     - 185.004 to 185.196
   * - ``eth_tkeep[0]``
     - east
     - M4
     - 185.388
   * - ``eth_tdata[70]``
     - east
     - M4
     - 185.676
   * - ``eth_tkeep[3]``
     - east
     - M4
     - 185.964
   * - ``eth_tdata[71,68:65]``
     - east
     - M4
     - 186.156 to 186.924
   * - ``eth_tkeep[19]``
     - east
     - M4
     - 187.116
   * - ``eth_tdata[75:72]``
     - east
     - M4
     - 187.212 to 187.692
   * - ``eth_tkeep[16]``
     - east
     - M4
     - 187.980
   * - ``eth_tdata[76]``
     - east
     - M4
     - 188.076
   * - ``eth_tkeep[9]``
     - east
     - M4
     - 188.172
   * - ``eth_tdata[80:77]``
     - east
     - M4
     - 188.268 to 188.844
   * - ``eth_tkeep[10]``
     - east
     - M4
     - 189.132
   * - ``eth_tdata[86:81]``
     - east
     - M4
     - 189.228 to 190.092
   * - ``eth_tkeep[15]``
     - east
     - M4
     - 190.188
   * - ``eth_tdata[88]``
     - east
     - M4
     - 190.476
   * - ``eth_tkeep[17]``
     - east
     - M4
     - 190.572
   * - ``eth_tdata[101,99:89,87]``
     - east
     - M4
     - 190.668 to 192.876
   * - ``eth_tkeep[8]``
     - east
     - M4
     - 192.972
   * - ``eth_tdata[105:102,100]``
     - east
     - M4
     - 193.068 to 193.740
   * - ``eth_tkeep[21]``
     - east
     - M4
     - 193.836
   * - ``eth_tdata[127:106]``
     - east
     - M4
     - 193.932 to 198.636
   * - ``eth_tkeep[31:26]``
     - east
     - M4
     - 220.524 to 221.004
   * - ``clk_eth``
     - east
     - M4
     - 221.100
   * - ``eth_tvalid``
     - east
     - M4
     - 221.196
   * - ``eth_tready``
     - east
     - M4
     - 221.292
   * - ``eth_tlast``
     - east
     - M4
     - 221.388
   * - ``eth_tkeep[25:22,18,14:12,7:4,2:1]``
     - east
     - M4
     - 221.484 to 223.308
   * - ``eth_tdata[63:46,44:0]``
     - east
     - M4
     - 223.596 to 232.812
   * - ``ring_out_data[31:27,25:22]``
     - north
     - M5
     - 34.188 to 45.228
   * - ``ring_out_addr[2]``
     - north
     - M5
     - 47.052
   * - ``ring_out_data[26,21:20,18:17,15]``
     - north
     - M5
     - 47.244 to 54.924
   * - ``clk_ring``
     - north
     - M5
     - 56.268
   * - ``ring_out_addr[7:5,3,1:0]``
     - north
     - M5
     - 57.996 to 60.396
   * - ``ring_out_data[19,16]``
     - north
     - M5
     - 60.588 to 60.876
   * - ``ring_out_addr[4]``
     - north
     - M5
     - 62.412
   * - ``ring_out_data[14:6,4:0]``
     - north
     - M5
     - 63.564 to 67.500
   * - ``ring_in_hop[2:0]``
     - north
     - M5
     - 68.268 to 68.652
   * - ``ring_out_write``
     - north
     - M5
     - 68.748
   * - ``ring_out_data[5]``
     - north
     - M5
     - 68.940
   * - ``ring_in_done``
     - north
     - M5
     - 69.132
   * - ``ring_in_write``
     - north
     - M5
     - 69.516
   * - ``ring_out_done``
     - north
     - M5
     - 69.612
   * - ``ring_in_valid``
     - north
     - M5
     - 70.092
   * - ``ring_in_addr[4]``
     - north
     - M5
     - 70.572
   * - ``ring_out_hop[2]``
     - north
     - M5
     - 70.668
   * - ``ring_in_addr[7:6]``
     - north
     - M5
     - 70.956 to 71.148
   * - ``ring_out_hop[1]``
     - north
     - M5
     - 71.340
   * - ``ring_in_addr[5]``
     - north
     - M5
     - 71.436
   * - ``ring_out_hop[0]``
     - north
     - M5
     - 71.532
   * - ``ring_out_valid``
     - north
     - M5
     - 71.820
   * - ``clk_core``
     - north
     - M5
     - 110.316
   * - ``ring_in_addr[3]``
     - north
     - M5
     - 241.740
   * - ``ring_in_data[31:16,14,10:8,6,0]``
     - north
     - M5
     - 242.892 to 248.076
   * - ``ring_in_addr[0]``
     - north
     - M5
     - 248.172
   * - ``ring_in_data[15,1]``
     - north
     - M5
     - 248.268 to 248.364
   * - ``ring_in_addr[2:1]``
     - north
     - M5
     - 248.460 to 248.556
   * - ``ring_in_data[13:11,7,5:2]``
     - north
     - M5
     - 248.652 to 249.324
   * - ``scan_mode``
     - south
     - M5
     - 41.676
   * - ``clk_scan``
     - south
     - M5
     - 58.380
   * - ``rst_smp_n``
     - south
     - M5
     - 68.556
   * - ``rst_ring_n``
     - south
     - M5
     - 84.780
   * - ``scan_in[72,48,24,0]``
     - south
     - M5
     - 84.876 to 85.164
   * - ``scan_out[72,48,24,0]``
     - south
     - M5
     - 85.260 to 85.548
   * - ``scan_in[73,49,25,1]``
     - south
     - M5
     - 85.644 to 85.932
   * - ``scan_out[73,49,25,1]``
     - south
     - M5
     - 86.028 to 86.316
   * - ``scan_in[74,50,26,2]``
     - south
     - M5
     - 86.412 to 86.700
   * - ``scan_out[74,50,26,2]``
     - south
     - M5
     - 86.796 to 87.084
   * - ``scan_in[75,51,27,3]``
     - south
     - M5
     - 87.180 to 87.468
   * - ``scan_out[75,51,27,3]``
     - south
     - M5
     - 87.564 to 87.852
   * - ``scan_in[76,52,28,4]``
     - south
     - M5
     - 87.948 to 88.236
   * - ``scan_out[76,52,28,4]``
     - south
     - M5
     - 88.332 to 88.620
   * - ``scan_in[77,53,29,5]``
     - south
     - M5
     - 88.716 to 89.004
   * - ``scan_out[77,53,29,5]``
     - south
     - M5
     - 89.100 to 89.388
   * - ``scan_in[78,54,30,6]``
     - south
     - M5
     - 89.484 to 89.772
   * - ``scan_out[78,54,30,6]``
     - south
     - M5
     - 89.868 to 90.156
   * - ``scan_in[79,55,31,7]``
     - south
     - M5
     - 90.252 to 90.540
   * - ``scan_out[79,55,31,7]``
     - south
     - M5
     - 90.636 to 90.924
   * - ``scan_in[80,56,32,8]``
     - south
     - M5
     - 91.020 to 91.308
   * - ``scan_out[80,56,32,8]``
     - south
     - M5
     - 91.404 to 91.692
   * - ``scan_in[81,57,33,9]``
     - south
     - M5
     - 91.788 to 92.076
   * - ``scan_out[81,57,33,9]``
     - south
     - M5
     - 92.172 to 92.460
   * - ``scan_in[82,58,34,10]``
     - south
     - M5
     - 92.556 to 92.844
   * - ``scan_out[82,58,34,10]``
     - south
     - M5
     - 92.940 to 93.228
   * - ``scan_in[83,59,35,11]``
     - south
     - M5
     - 93.324 to 93.612
   * - ``scan_out[83,59,35,11]``
     - south
     - M5
     - 93.708 to 93.996
   * - ``scan_in[84,60,36,12]``
     - south
     - M5
     - 94.092 to 94.380
   * - ``scan_out[84,60,36,12]``
     - south
     - M5
     - 94.476 to 94.764
   * - ``scan_in[85,61,37,13]``
     - south
     - M5
     - 94.860 to 95.148
   * - ``scan_out[85,61,37,13]``
     - south
     - M5
     - 95.244 to 95.532
   * - ``scan_in[86,62,38,14]``
     - south
     - M5
     - 95.628 to 95.916
   * - ``scan_out[86,62,38,14]``
     - south
     - M5
     - 96.012 to 96.300
   * - ``scan_in[87,63,39,15]``
     - south
     - M5
     - 96.396 to 96.684
   * - ``scan_out[87,63,39,15]``
     - south
     - M5
     - 96.780 to 97.068
   * - ``scan_in[88,64,40,16]``
     - south
     - M5
     - 97.164 to 97.452
   * - ``scan_out[88,64,40,16]``
     - south
     - M5
     - 97.548 to 97.836
   * - ``scan_in[89,65,41,17]``
     - south
     - M5
     - 97.932 to 98.220
   * - ``scan_out[89,65,41,17]``
     - south
     - M5
     - 98.316 to 98.604
   * - ``scan_in[90,66,42,18]``
     - south
     - M5
     - 98.700 to 98.988
   * - ``scan_out[90,66,42,18]``
     - south
     - M5
     - 99.084 to 99.372
   * - ``scan_in[91,67,43,19]``
     - south
     - M5
     - 99.468 to 99.756
   * - ``scan_out[91,67,43,19]``
     - south
     - M5
     - 99.852 to 100.140
   * - ``scan_in[92,68,44,20]``
     - south
     - M5
     - 100.236 to 100.524
   * - ``scan_out[92,68,44,20]``
     - south
     - M5
     - 100.620 to 100.908
   * - ``scan_in[93,69,45,21]``
     - south
     - M5
     - 101.004 to 101.292
   * - ``scan_out[93,69,45,21]``
     - south
     - M5
     - 101.388 to 101.676
   * - ``scan_en``
     - south
     - M5
     - 101.772
   * - ``scan_in[94,70,46,22]``
     - south
     - M5
     - 101.868 to 102.156
   * - ``scan_out[94,70,46,22]``
     - south
     - M5
     - 102.252 to 102.540
   * - ``scan_in[95,71,47,23]``
     - south
     - M5
     - 102.636 to 102.924
   * - ``scan_out[95,71,47,23]``
     - south
     - M5
     - 103.020 to 103.308
   * - ``rst_core_n``
     - south
     - M5
     - 106.092
   * - ``scan_in[96]``
     - south
     - M5
     - 182.316
   * - ``scan_out[96]``
     - south
     - M5
     - 182.412
   * - ``scan_in[97]``
     - south
     - M5
     - 182.508
   * - ``scan_out[97]``
     - south
     - M5
     - 182.604
   * - ``scan_in[98]``
     - south
     - M5
     - 182.700
   * - ``scan_out[98]``
     - south
     - M5
     - 182.796
   * - ``scan_in[99]``
     - south
     - M5
     - 182.892
   * - ``scan_out[99]``
     - south
     - M5
     - 182.988
   * - ``scan_in[100]``
     - south
     - M5
     - 183.084
   * - ``scan_out[100]``
     - south
     - M5
     - 183.180
   * - ``scan_in[101]``
     - south
     - M5
     - 183.276
   * - ``scan_out[101]``
     - south
     - M5
     - 183.372
   * - ``scan_in[102]``
     - south
     - M5
     - 183.468
   * - ``scan_out[102]``
     - south
     - M5
     - 183.564
   * - ``scan_in[103]``
     - south
     - M5
     - 183.660
   * - ``scan_out[103]``
     - south
     - M5
     - 183.756
   * - ``scan_in[104]``
     - south
     - M5
     - 183.852
   * - ``scan_out[104]``
     - south
     - M5
     - 183.948
   * - ``scan_in[105]``
     - south
     - M5
     - 184.044
   * - ``scan_out[105]``
     - south
     - M5
     - 184.140
   * - ``scan_in[106]``
     - south
     - M5
     - 184.236
   * - ``scan_out[106]``
     - south
     - M5
     - 184.332
   * - ``scan_in[107]``
     - south
     - M5
     - 184.428
   * - ``scan_out[107]``
     - south
     - M5
     - 184.524
   * - ``scan_in[108]``
     - south
     - M5
     - 184.620
   * - ``scan_out[108]``
     - south
     - M5
     - 184.716
   * - ``scan_in[109]``
     - south
     - M5
     - 184.812
   * - ``scan_out[109]``
     - south
     - M5
     - 184.908
   * - ``scan_in[110]``
     - south
     - M5
     - 185.004
   * - ``scan_out[110]``
     - south
     - M5
     - 185.100
   * - ``scan_in[111]``
     - south
     - M5
     - 185.196
   * - ``scan_out[111]``
     - south
     - M5
     - 185.292
   * - ``scan_in[112]``
     - south
     - M5
     - 185.388
   * - ``scan_out[112]``
     - south
     - M5
     - 185.484
   * - ``scan_in[113]``
     - south
     - M5
     - 185.580
   * - ``scan_out[113]``
     - south
     - M5
     - 185.676
   * - ``scan_in[114]``
     - south
     - M5
     - 185.772
   * - ``scan_out[114]``
     - south
     - M5
     - 185.868
   * - ``scan_in[115]``
     - south
     - M5
     - 185.964
   * - ``scan_out[115]``
     - south
     - M5
     - 186.060
   * - ``scan_in[116]``
     - south
     - M5
     - 186.156
   * - ``scan_out[116]``
     - south
     - M5
     - 186.252
   * - ``scan_in[117]``
     - south
     - M5
     - 186.348
   * - ``scan_out[117]``
     - south
     - M5
     - 186.444
   * - ``scan_in[118]``
     - south
     - M5
     - 186.540
   * - ``scan_out[118]``
     - south
     - M5
     - 186.636
   * - ``scan_in[119]``
     - south
     - M5
     - 186.732
   * - ``scan_out[119]``
     - south
     - M5
     - 186.828
   * - ``scan_in[120]``
     - south
     - M5
     - 186.924
   * - ``scan_out[120]``
     - south
     - M5
     - 187.020
   * - ``scan_in[121]``
     - south
     - M5
     - 187.116
   * - ``scan_out[121]``
     - south
     - M5
     - 187.212
   * - ``scan_in[122]``
     - south
     - M5
     - 187.308
   * - ``scan_out[122]``
     - south
     - M5
     - 187.404
   * - ``scan_in[123]``
     - south
     - M5
     - 187.500
   * - ``scan_out[123]``
     - south
     - M5
     - 187.596
   * - ``scan_in[124]``
     - south
     - M5
     - 187.692
   * - ``scan_out[124]``
     - south
     - M5
     - 187.788
   * - ``scan_in[125]``
     - south
     - M5
     - 187.884
   * - ``scan_out[125]``
     - south
     - M5
     - 187.980
   * - ``scan_in[126]``
     - south
     - M5
     - 188.076
   * - ``scan_out[126]``
     - south
     - M5
     - 188.172
   * - ``scan_in[127]``
     - south
     - M5
     - 188.268
   * - ``scan_out[127]``
     - south
     - M5
     - 188.364
   * - ``scan_in[128]``
     - south
     - M5
     - 188.460
   * - ``scan_out[128]``
     - south
     - M5
     - 188.556
   * - ``scan_in[129]``
     - south
     - M5
     - 188.652
   * - ``scan_out[129]``
     - south
     - M5
     - 188.748
   * - ``scan_in[130]``
     - south
     - M5
     - 188.844
   * - ``scan_out[130]``
     - south
     - M5
     - 188.940
   * - ``scan_in[131]``
     - south
     - M5
     - 189.036
   * - ``scan_out[131]``
     - south
     - M5
     - 189.132
   * - ``scan_in[132]``
     - south
     - M5
     - 189.228
   * - ``scan_out[132]``
     - south
     - M5
     - 189.324
   * - ``scan_in[133]``
     - south
     - M5
     - 189.420
   * - ``scan_out[133]``
     - south
     - M5
     - 189.516
   * - ``scan_in[134]``
     - south
     - M5
     - 189.612
   * - ``scan_out[134]``
     - south
     - M5
     - 189.708
   * - ``scan_in[135]``
     - south
     - M5
     - 189.804
   * - ``scan_out[135]``
     - south
     - M5
     - 189.900
   * - ``scan_in[136]``
     - south
     - M5
     - 189.996
   * - ``scan_out[136]``
     - south
     - M5
     - 190.092
   * - ``scan_in[137]``
     - south
     - M5
     - 190.188
   * - ``scan_out[137]``
     - south
     - M5
     - 190.284
   * - ``scan_in[138]``
     - south
     - M5
     - 190.380
   * - ``scan_out[138]``
     - south
     - M5
     - 190.476
   * - ``scan_in[139]``
     - south
     - M5
     - 190.572
   * - ``scan_out[139]``
     - south
     - M5
     - 190.668
   * - ``scan_in[140]``
     - south
     - M5
     - 190.764
   * - ``scan_out[140]``
     - south
     - M5
     - 190.860
   * - ``scan_in[141]``
     - south
     - M5
     - 190.956
   * - ``scan_out[141]``
     - south
     - M5
     - 191.052
   * - ``scan_in[142]``
     - south
     - M5
     - 191.148
   * - ``scan_out[142]``
     - south
     - M5
     - 191.244
   * - ``scan_in[143]``
     - south
     - M5
     - 191.340
   * - ``scan_out[143]``
     - south
     - M5
     - 191.436
   * - ``rst_eth_n``
     - south
     - M5
     - 267.372

.. pin order of iqc_top ends

.. pin order of iqc_lane begins (generated by scripts/pin_order.py from /var/cache/iqc-build/ho24/build/iqc_lane/final.def; do not edit)

``iqc_lane`` has 366 signal pins on a die of 132.354 um by 67.500 um. The
table below is generated by ``scripts/pin_order.py`` from ``/var/cache/iqc-
build/ho24/build/iqc_lane/final.def``. A position is the pin centre's distance
from the die's lower-left corner, y on the west and east edges and x on the
north and south edges, and rows run along each edge in rising position. Bits
of one bus that lie next to each other on one edge and layer are grouped into
one row, with the positions of the first and last of them. The order of the
bits inside a group is in the DEF. Supply pins are left out.

.. list-table:: ``iqc_lane`` pin order (generated by ``scripts/pin_order.py``)
   :header-rows: 1

   * - pin
     - edge
     - layer
     - position (um)
   * - ``smp_active``
     - west
     - M4
     - 15.564
   * - ``smp_tvalid``
     - west
     - M4
     - 16.236
   * - ``smp_tuser[3:0]``
     - west
     - M4
     - 16.812 to 18.156
   * - ``smp_tdata[15:10,4:1]``
     - west
     - M4
     - 19.788 to 22.860
   * - ``clk_sel_b``
     - west
     - M4
     - 22.956
   * - ``smp_tdata[31:16,9:5,0]``
     - west
     - M4
     - 23.436 to 29.004
   * - ``clk_smp``
     - west
     - M4
     - 30.924
   * - ``fifo_index[2]``
     - east
     - M4
     - 2.124
   * - ``fifo_samples[2]``
     - east
     - M4
     - 2.220
   * - ``fifo_step[3]``
     - east
     - M4
     - 2.316
   * - ``fifo_index[4,0]``
     - east
     - M4
     - 2.412 to 2.508
   * - ``fifo_samples[0]``
     - east
     - M4
     - 2.604
   * - ``fifo_word1[2:1]``
     - east
     - M4
     - 3.276 to 3.372
   * - ``fifo_index[3]``
     - east
     - M4
     - 3.468
   * - ``fifo_word1[0]``
     - east
     - M4
     - 3.564
   * - ``fifo_coef_id[1]``
     - east
     - M4
     - 3.660
   * - ``fifo_samples[1]``
     - east
     - M4
     - 3.756
   * - ``fifo_bad``
     - east
     - M4
     - 4.236
   * - ``fifo_urgent``
     - east
     - M4
     - 4.332
   * - ``fifo_first[8]``
     - east
     - M4
     - 5.004
   * - ``fifo_close``
     - east
     - M4
     - 5.100
   * - ``fifo_index[1]``
     - east
     - M4
     - 5.772
   * - ``fifo_first[0]``
     - east
     - M4
     - 6.060
   * - ``fifo_step[0]``
     - east
     - M4
     - 6.252
   * - ``fifo_pop``
     - east
     - M4
     - 6.348
   * - ``fifo_samples[6]``
     - east
     - M4
     - 6.444
   * - ``fifo_restart``
     - east
     - M4
     - 6.540
   * - ``fifo_valid``
     - east
     - M4
     - 6.636
   * - ``fifo_step[1]``
     - east
     - M4
     - 6.828
   * - ``fifo_samples[3]``
     - east
     - M4
     - 7.020
   * - ``fifo_first[9,3:2]``
     - east
     - M4
     - 7.116 to 7.500
   * - ``core_active``
     - east
     - M4
     - 7.788
   * - ``fifo_samples[4]``
     - east
     - M4
     - 8.076
   * - ``fifo_first[11,7]``
     - east
     - M4
     - 8.268 to 8.556
   * - ``fifo_table``
     - east
     - M4
     - 8.748
   * - ``fifo_seq[0]``
     - east
     - M4
     - 9.228
   * - ``fifo_first[6]``
     - east
     - M4
     - 9.324
   * - ``fifo_samples[5]``
     - east
     - M4
     - 9.420
   * - ``fifo_first[4,1]``
     - east
     - M4
     - 9.516 to 9.996
   * - ``fifo_samples[7]``
     - east
     - M4
     - 10.572
   * - ``fifo_seq[1]``
     - east
     - M4
     - 11.244
   * - ``fifo_first[15:12,10,5]``
     - east
     - M4
     - 11.340 to 14.700
   * - ``fifo_step[2]``
     - east
     - M4
     - 15.180
   * - ``fifo_axc[3,1:0]``
     - east
     - M4
     - 16.524 to 17.100
   * - ``fifo_word1[4]``
     - east
     - M4
     - 18.060
   * - ``fifo_words[1:0]``
     - east
     - M4
     - 18.156 to 18.636
   * - ``fifo_word1[20]``
     - east
     - M4
     - 18.732
   * - ``fifo_word0[20]``
     - east
     - M4
     - 19.308
   * - ``fifo_axc[2]``
     - east
     - M4
     - 19.596
   * - ``fifo_word0[52,4]``
     - east
     - M4
     - 20.076 to 20.460
   * - ``fifo_coef_id[0]``
     - east
     - M4
     - 20.844
   * - ``fifo_word1[52,32]``
     - east
     - M4
     - 20.940 to 21.324
   * - ``fifo_word0[36,32,0]``
     - east
     - M4
     - 21.996 to 22.380
   * - ``fifo_word1[63,36]``
     - east
     - M4
     - 22.764 to 23.532
   * - ``fifo_word0[63]``
     - east
     - M4
     - 23.820
   * - ``fifo_word1[8]``
     - east
     - M4
     - 23.916
   * - ``fifo_word0[50]``
     - east
     - M4
     - 25.164
   * - ``fifo_word1[42,40]``
     - east
     - M4
     - 25.356 to 25.548
   * - ``fifo_word0[42,40,18,8]``
     - east
     - M4
     - 25.740 to 27.276
   * - ``fifo_word1[10]``
     - east
     - M4
     - 27.564
   * - ``fifo_word0[10]``
     - east
     - M4
     - 27.660
   * - ``fifo_word1[18]``
     - east
     - M4
     - 28.332
   * - ``fifo_word0[48]``
     - east
     - M4
     - 28.620
   * - ``fifo_word1[48]``
     - east
     - M4
     - 28.716
   * - ``fifo_word0[31]``
     - east
     - M4
     - 28.908
   * - ``fifo_word1[50]``
     - east
     - M4
     - 29.196
   * - ``clk_core``
     - east
     - M4
     - 29.388
   * - ``fifo_word1[31,9]``
     - east
     - M4
     - 29.676 to 30.252
   * - ``fifo_word0[9]``
     - east
     - M4
     - 30.828
   * - ``fifo_word1[41,12]``
     - east
     - M4
     - 30.924 to 31.020
   * - ``fifo_word0[44,41,12]``
     - east
     - M4
     - 31.308 to 32.556
   * - ``fifo_word1[16]``
     - east
     - M4
     - 32.844
   * - ``fifo_word0[16]``
     - east
     - M4
     - 32.940
   * - ``fifo_word1[58,44]``
     - east
     - M4
     - 33.516 to 34.092
   * - ``fifo_word0[26]``
     - east
     - M4
     - 34.956
   * - ``fifo_word1[26:25]``
     - east
     - M4
     - 35.052 to 35.820
   * - ``fifo_word0[58,25]``
     - east
     - M4
     - 35.916 to 36.012
   * - ``fifo_word1[30]``
     - east
     - M4
     - 37.068
   * - ``fifo_word0[24]``
     - east
     - M4
     - 37.260
   * - ``fifo_word1[24]``
     - east
     - M4
     - 37.932
   * - ``fifo_word0[57]``
     - east
     - M4
     - 38.220
   * - ``fifo_word1[57:56,47]``
     - east
     - M4
     - 38.316 to 39.180
   * - ``fifo_word0[56,47,30,14]``
     - east
     - M4
     - 39.372 to 40.716
   * - ``fifo_word1[62,14]``
     - east
     - M4
     - 40.812 to 41.292
   * - ``fifo_word0[62,46,22]``
     - east
     - M4
     - 41.676 to 41.868
   * - ``fifo_word1[46]``
     - east
     - M4
     - 42.636
   * - ``fifo_word0[54]``
     - east
     - M4
     - 43.404
   * - ``fifo_word1[60,22,15]``
     - east
     - M4
     - 43.596 to 44.076
   * - ``fifo_word0[60]``
     - east
     - M4
     - 44.748
   * - ``fifo_word1[59,54]``
     - east
     - M4
     - 44.844 to 45.324
   * - ``fifo_word0[15]``
     - east
     - M4
     - 45.708
   * - ``fifo_word1[28]``
     - east
     - M4
     - 45.804
   * - ``fifo_word0[38,28]``
     - east
     - M4
     - 46.284 to 46.668
   * - ``fifo_word1[43,38,27,6,3]``
     - east
     - M4
     - 47.244 to 48.684
   * - ``fifo_word0[17,6]``
     - east
     - M4
     - 49.356 to 49.452
   * - ``fifo_word1[49,17]``
     - east
     - M4
     - 50.124 to 50.412
   * - ``fifo_word0[49]``
     - east
     - M4
     - 50.988
   * - ``fifo_word1[11]``
     - east
     - M4
     - 51.084
   * - ``fifo_word0[3]``
     - east
     - M4
     - 51.180
   * - ``fifo_word1[37]``
     - east
     - M4
     - 51.372
   * - ``fifo_word0[51,33,27]``
     - east
     - M4
     - 52.140 to 52.524
   * - ``fifo_word1[45]``
     - east
     - M4
     - 53.004
   * - ``fifo_word0[53,19,5]``
     - east
     - M4
     - 53.868 to 54.828
   * - ``fifo_word1[19]``
     - east
     - M4
     - 54.924
   * - ``fifo_word0[1]``
     - east
     - M4
     - 55.596
   * - ``fifo_word1[53,13,7]``
     - east
     - M4
     - 55.788 to 56.844
   * - ``fifo_word0[61,29,13]``
     - east
     - M4
     - 56.940 to 57.420
   * - ``fifo_word1[61]``
     - east
     - M4
     - 58.284
   * - ``fifo_word0[45]``
     - east
     - M4
     - 58.380
   * - ``fifo_word1[5]``
     - east
     - M4
     - 58.476
   * - ``fifo_word0[37]``
     - east
     - M4
     - 58.572
   * - ``fifo_word1[35]``
     - east
     - M4
     - 58.668
   * - ``fifo_word0[21]``
     - east
     - M4
     - 58.764
   * - ``fifo_word1[21]``
     - east
     - M4
     - 60.972
   * - ``fifo_word0[55,23]``
     - east
     - M4
     - 61.260 to 61.356
   * - ``fifo_coef_id[2]``
     - east
     - M4
     - 61.452
   * - ``fifo_word0[7]``
     - east
     - M4
     - 61.548
   * - ``fifo_word1[51]``
     - east
     - M4
     - 62.028
   * - ``fifo_word0[39]``
     - east
     - M4
     - 62.316
   * - ``fifo_word1[33]``
     - east
     - M4
     - 62.412
   * - ``fifo_word0[43,35]``
     - east
     - M4
     - 62.508 to 62.604
   * - ``fifo_word1[55,34]``
     - east
     - M4
     - 62.700 to 62.796
   * - ``fifo_word0[59,34,2]``
     - east
     - M4
     - 62.892 to 63.084
   * - ``fifo_word1[39]``
     - east
     - M4
     - 63.180
   * - ``fifo_word0[11]``
     - east
     - M4
     - 63.276
   * - ``fifo_word1[29,23]``
     - east
     - M4
     - 63.372 to 63.468
   * - ``ring_in_data[31:21,17,15,2]``
     - north
     - M5
     - 22.476 to 36.012
   * - ``ring_in_addr[3]``
     - north
     - M5
     - 36.876
   * - ``ring_in_data[20,18,1]``
     - north
     - M5
     - 36.972 to 38.124
   * - ``ring_in_addr[2]``
     - north
     - M5
     - 38.220
   * - ``ring_in_data[16,3,0]``
     - north
     - M5
     - 38.316 to 39.372
   * - ``clk_ring``
     - north
     - M5
     - 42.156
   * - ``ring_in_data[19]``
     - north
     - M5
     - 42.444
   * - ``ring_in_addr[5]``
     - north
     - M5
     - 44.556
   * - ``ring_in_data[7,5]``
     - north
     - M5
     - 45.324 to 45.516
   * - ``ring_in_addr[7:6]``
     - north
     - M5
     - 45.612 to 45.708
   * - ``ring_in_data[6]``
     - north
     - M5
     - 45.804
   * - ``ring_in_addr[4,0]``
     - north
     - M5
     - 45.900 to 45.996
   * - ``ring_in_data[4]``
     - north
     - M5
     - 46.092
   * - ``ring_in_addr[1]``
     - north
     - M5
     - 46.284
   * - ``ring_in_data[14:13,11:8]``
     - north
     - M5
     - 48.012 to 52.620
   * - ``ring_in_write``
     - north
     - M5
     - 54.924
   * - ``ring_in_data[12]``
     - north
     - M5
     - 55.020
   * - ``ring_in_done``
     - north
     - M5
     - 55.308
   * - ``ring_in_hop[2]``
     - north
     - M5
     - 55.884
   * - ``ring_in_valid``
     - north
     - M5
     - 55.980
   * - ``ring_in_hop[1:0]``
     - north
     - M5
     - 56.556 to 56.652
   * - ``scan_en``
     - south
     - M5
     - 2.028
   * - ``ring_out_data[31:27,25:22]``
     - south
     - M5
     - 19.788 to 32.172
   * - ``ring_out_addr[2]``
     - south
     - M5
     - 33.996
   * - ``ring_out_data[26,21:20,17,15]``
     - south
     - M5
     - 34.188 to 39.372
   * - ``rst_ring_n``
     - south
     - M5
     - 40.716
   * - ``ring_out_data[18]``
     - south
     - M5
     - 41.868
   * - ``ring_out_addr[7:5,3,1:0]``
     - south
     - M5
     - 44.940 to 47.052
   * - ``ring_out_data[19,16]``
     - south
     - M5
     - 47.244 to 47.628
   * - ``ring_out_addr[4]``
     - south
     - M5
     - 49.452
   * - ``ring_out_data[14:6,4:0]``
     - south
     - M5
     - 50.412 to 54.444
   * - ``ring_out_write``
     - south
     - M5
     - 55.788
   * - ``ring_out_data[5]``
     - south
     - M5
     - 55.980
   * - ``ring_out_done``
     - south
     - M5
     - 56.460
   * - ``ring_out_valid``
     - south
     - M5
     - 57.228
   * - ``ring_out_hop[2:0]``
     - south
     - M5
     - 57.708 to 58.380
   * - ``rst_smp_n``
     - south
     - M5
     - 70.956
   * - ``scan_in[0]``
     - south
     - M5
     - 79.692
   * - ``scan_out[0]``
     - south
     - M5
     - 79.788
   * - ``scan_in[1]``
     - south
     - M5
     - 79.884
   * - ``scan_out[1]``
     - south
     - M5
     - 79.980
   * - ``scan_in[2]``
     - south
     - M5
     - 80.076
   * - ``scan_out[2]``
     - south
     - M5
     - 80.172
   * - ``scan_in[3]``
     - south
     - M5
     - 80.268
   * - ``scan_out[3]``
     - south
     - M5
     - 80.364
   * - ``scan_in[4]``
     - south
     - M5
     - 80.460
   * - ``scan_out[4]``
     - south
     - M5
     - 80.556
   * - ``scan_in[5]``
     - south
     - M5
     - 80.652
   * - ``scan_out[5]``
     - south
     - M5
     - 80.748
   * - ``scan_in[6]``
     - south
     - M5
     - 80.844
   * - ``scan_out[6]``
     - south
     - M5
     - 80.940
   * - ``scan_in[7]``
     - south
     - M5
     - 81.036
   * - ``scan_out[7]``
     - south
     - M5
     - 81.132
   * - ``scan_in[8]``
     - south
     - M5
     - 81.228
   * - ``scan_out[8]``
     - south
     - M5
     - 81.324
   * - ``scan_in[9]``
     - south
     - M5
     - 81.420
   * - ``scan_out[9]``
     - south
     - M5
     - 81.516
   * - ``scan_in[10]``
     - south
     - M5
     - 81.612
   * - ``scan_out[10]``
     - south
     - M5
     - 81.708
   * - ``scan_in[11]``
     - south
     - M5
     - 81.804
   * - ``scan_out[11]``
     - south
     - M5
     - 81.900
   * - ``scan_in[12]``
     - south
     - M5
     - 81.996
   * - ``scan_out[12]``
     - south
     - M5
     - 82.092
   * - ``scan_in[13]``
     - south
     - M5
     - 82.188
   * - ``scan_out[13]``
     - south
     - M5
     - 82.284
   * - ``scan_in[14]``
     - south
     - M5
     - 82.380
   * - ``scan_out[14]``
     - south
     - M5
     - 82.476
   * - ``scan_in[15]``
     - south
     - M5
     - 82.572
   * - ``scan_out[15]``
     - south
     - M5
     - 82.668
   * - ``scan_in[16]``
     - south
     - M5
     - 82.764
   * - ``scan_out[16]``
     - south
     - M5
     - 82.860
   * - ``scan_in[17]``
     - south
     - M5
     - 82.956
   * - ``scan_out[17]``
     - south
     - M5
     - 83.052
   * - ``scan_in[18]``
     - south
     - M5
     - 83.148
   * - ``scan_out[18]``
     - south
     - M5
     - 83.244
   * - ``scan_in[19]``
     - south
     - M5
     - 83.340
   * - ``scan_out[19]``
     - south
     - M5
     - 83.436
   * - ``scan_in[20]``
     - south
     - M5
     - 83.532
   * - ``scan_out[20]``
     - south
     - M5
     - 83.628
   * - ``scan_in[21]``
     - south
     - M5
     - 83.724
   * - ``scan_out[21]``
     - south
     - M5
     - 83.820
   * - ``scan_in[22]``
     - south
     - M5
     - 83.916
   * - ``scan_out[22]``
     - south
     - M5
     - 84.012
   * - ``scan_in[23]``
     - south
     - M5
     - 84.108
   * - ``scan_out[23]``
     - south
     - M5
     - 84.204
   * - ``rst_core_n``
     - south
     - M5
     - 93.516

.. pin order of iqc_lane ends
