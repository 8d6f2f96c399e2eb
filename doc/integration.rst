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

The exact pin positions come with the hand-off's pin order. The block routes
on M1 to M7, so the chip may route over it on M8 and above only. Supply
connects to the block's M7 grid from above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
     - condition
   * - ``clk_core``
     - 1000 MHz
     - system PLL
     - always in function
   * - ``clk_sa``
     - 983.04 MHz
     - sample synthesizer
     - always in function, with ``clk_sb``
   * - ``clk_sb``
     - 737.28 MHz
     - sample synthesizer
     - always in function, with ``clk_sa``
   * - ``clk_eth``
     - 390.625 MHz
     - MAC client clock
     - always in function, the clock that the MAC samples ``eth_*`` on
   * - ``clk_ring``
     - 100 MHz
     - configuration master
     - always in function
   * - ``clk_scan``
     - 100 MHz
     - test pin
     - only while ``scan_mode`` is high, shift only

The clocks are mutually asynchronous, and the block makes no assumption about
their phase. The block gates its own clocks when idle, so the chip need not
stop any of them. Each lane selects ``clk_sa`` or ``clk_sb`` itself through a
glitch-free mux. The mux needs both legs running to change over, and a sample
reset moves every lane to ``clk_sa``, and back to ``clk_sb`` where the lane
runs at B, so both sample clocks must run
whenever a lane switches rate or ``rst_smp_n`` is asserted. The mux never
makes a phase shorter than the faster source's, so the chip's duty-cycle
limits on the sources carry through.

Inside the block a clock takes at most 590 ps from the port to a register,
at SS. The Liberty view gives the block's timing at its pins with that latency
included, and the chip times the front end and MAC paths against it. The
budgets below are the ones the block is closed with.

Resets
------

``rst_core_n``, ``rst_smp_n``, ``rst_eth_n`` and ``rst_ring_n`` are
asynchronous and active low. The chip must guarantee the following.

- Each reset is asserted for at least 100 ns, with the clocks of the domains
  it resets running.
- At power-up all four are asserted together. They may be released in any
  order.
- Any one of them may be asserted alone at any time. The specification,
  Resets, states what each does.
- The MAC client is reset together with ``rst_eth_n``, because a reset of the
  egress cuts off the message being sent.

After a reset every lane runs at rate A with every AxC disabled. Software
then writes the MAC addresses, ``PCID_BASE``, steps, coefficients, tables,
rates and enables over the ring.

Sample inputs
-------------

The front end sits next to the west edge. Lane L's samples are launched on
the clock that lane L runs on, ``clk_sa`` at rate A and ``clk_sb`` at rate B.
The chip must keep each sample port within its budget at the block pin.

- input delay at most 407 ps at rate A and 542 ps at rate B, at least 0
- each AxC at most once in 8 cycles (A) or 12 cycles (B), AxC numbers in
  range for the rate

Samples that break these rules are dropped and counted, never stored. A rate
change is made by one ring write to the lane's ``CTRL`` register. The front
end changes the lane's stream when ``STATUS.RATE_B_RUNNING`` shows the new
rate. Samples in between are dropped and counted. A lane delivers correct
data within 2 us of the ring write, for one lane switched while the others
run.

MAC interface
-------------

``eth_*`` is a 256-bit AXI4-Stream master on ``clk_eth``. The MAC is across
the die, and the block leaves it 1,280 ps of the 2,560 ps period for
``eth_tdata``, ``eth_tkeep``, ``eth_tlast`` and ``eth_tvalid``, and 1,280 ps
for ``eth_tready`` into the block. Any pipeline on that path belongs to the
chip.

Each message is 9 beats, and ``eth_tvalid`` stays high from its first beat to
its last. The MAC must take messages at 100GbE line rate on average. The
block's queue holds 14 messages. A MAC that holds ``eth_tready`` low for
longer backs the chunks up into the block's buffers, and chunks are then
dropped and counted in ``DROP_NOBUF``. The block's traffic fits the line
only while the coded stream averages at most 21.3 bits per sample in mode A
and 28.4 in mode B.

Configuration ring
------------------

The chip's configuration master drives ``ring_in_*`` and reads
``ring_out_*`` on ``clk_ring``, with 4.5 ns outside the block in each
direction. A word returns six ring cycles after it enters. The hop count
addresses the top (0) and lanes 0 to 3 (1 to 4). A write that returns with
done clear was refused and must be retried. A word with hop 5 to 7 reaches
no node and also returns with done clear.

The hop count has three bits, so the two engines' rings cannot be chained.
Lanes 2 and 3 of the second engine would need hops 8 and 9. Each engine needs
its own ring port on the master.

Test
----

In function ``scan_mode`` and ``scan_en`` are held low. In test the chip
drives ``scan_mode`` high, ``clk_scan`` from a test pin at up to 100 MHz,
``scan_en`` and 136 scan inputs, and reads 136 scan outputs. Chains 0 to 95
are the lanes' (24 each, lane L from 24 x L) and 96 to 135 the top's. A chain
has at most about 400 flops, and every flop inverts, so the pattern tools must
model an inverting chain. The block is timed for shift only.

Power
-----

The block has one supply, VDD and VSS. Its static IR budget is 3% of the
supply inside the block, 1% in a lane and 2% at the top. The chip's drop up
to the block's M7 grid is not part of that budget and must be held by the
chip. The memories draw about 44 mW. On the final netlists at TT the
standard cells draw 85.8 mW at mode A full load and 2.08 mW with every AxC
disabled and all clocks running (2.42%, the limit is 15%), and the memories
48.6 mW and 2.1 mW (run r10).

Hand-off views
--------------

The Makefile builds every view from a clean checkout, in ``build/``.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - target and file
   * - GDS
     - ``iqc_top`` with the lanes merged; the memories stay empty cells,
       because the kit has no layout for them
     - ``make final LEVEL=iqc_top``, ``build/iqc_top/final.gds``
   * - LEF
     - outline, pins and obstructions of ``iqc_top``
     - ``make abstract LEVEL=iqc_top``, ``build/iqc_top/iqc_top.lef``
   * - Liberty
     - timing of ``iqc_top`` at SS, TT and FF, from the ``mode_a``
       constraints without driving cells
     - ``make abstract LEVEL=iqc_top``, ``build/iqc_top/iqc_top_*.lib``
   * - netlist
     - ``iqc_top`` and ``iqc_lane`` after routing, scan stitched, without
       fill
     - ``make final``, ``build/*/final.v``
   * - SPEF
     - extracted parasitics of each level and corner
     - ``make abstract``, ``build/*/*_slow.spef`` and the others
   * - SDC
     - ``mode_a``, ``mode_b`` and ``shift`` of each level
     - ``constraints/``
   * - partition abstracts and pin order
     - LEF and Liberty of ``iqc_lane``; the pin order of both levels is in
       their LEF and DEF
     - ``make abstract LEVEL=iqc_lane``
   * - runs table
     - stage reached, timing, overflow, DRC count and area of each run
     - ``runs/runs.rst``

The block is not signed off yet (see the README). Until sign-off passes at
every level, the views come from the best routed database.
