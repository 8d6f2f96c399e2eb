Cottonwood-IQC specification
============================

Cottonwood-IQC compresses the uplink IQ stream of one 100GbE fronthaul
port. Four lanes each take one AxC-interleaved sample stream from the
digital front end. A lane predicts every sample from the same AxC's past,
quantizes the residual, codes it with a Huffman category and raw bits, and
packs the bits into 64-bit words. The top collects the words of every AxC in
chunk buffers, frames each chunk of 256 bytes as an eCPRI IQ-data message and
streams it to the MAC. The chip holds two engines, one per port.

The block is built in ASAP7 at 1.0 GHz and signed off at two levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
   * - partition
     - ``iqc_lane``
     - ``u_lane0`` to ``u_lane3``, lane 0 at the north
     - 26,000
     - none
   * - top
     - ``iqc_top``
     - 1
     - 44,000 of its own
     - 12 ``fakeram_256x64``, 4 ``fakeregfile_128x64``

``iqc_lane`` is hardened once and placed four times. Its predictor order is
the parameter ``ORDER`` (accepted 1 to 3). It is 1, the order whose first
synthesis came nearest the planned 26,000 cells (26,271 cells against
31,604 at order 2 and 35,487 at order 3). It is set in the lane's
own source and never overridden at the instance, because the four instances
share one layout. Throughput does not depend on it.

The top's planned size is 44,000 cells of its own, corrected at its first
synthesis from a first estimate of 15,000 that did not count the 96
half-buffer headers that chunk control keeps in registers. Its size bar is
twice the planned size, 88,000 cells.

Everything seen at the ports and registers (port lists, coding, code tables,
chunks, FIFO entries, bank map, framer order, message format, ring and
registers) is defined in the document Interface. This specification refers
to it by section and gives the reasons, sequences and budgets behind it.

The figures below are derived here. The RTL is frozen, and the outlines in
the section Floorplan come from the synthesized areas at the freeze. After
the freeze an RTL change needs a reason from a report, a review or a
failing test.

Clocks and modes
----------------

All clocks are mutually asynchronous.

.. list-table::
   :header-rows: 1

   * - clock (port and SDC name)
     - frequency
     - period
     - setup / hold uncertainty
     - drives
   * - ``clk_core``
     - 1000 MHz
     - 1.000 ns
     - 30 / 8 ps
     - top logic, lane FIFO read sides
   * - ``clk_sa``
     - 983.04 MHz
     - 1.017 ns
     - 30 / 8 ps
     - lane sample logic at rate A
   * - ``clk_sb``
     - 737.28 MHz
     - 1.356 ns
     - 40 / 8 ps
     - lane sample logic at rate B
   * - ``clk_eth``
     - 390.625 MHz
     - 2.560 ns
     - 80 / 8 ps
     - egress queue read side, AXI4-Stream to the MAC
   * - ``clk_ring``
     - 100 MHz
     - 10.0 ns
     - 300 / 8 ps
     - configuration ring
   * - ``clk_scan``
     - 100 MHz
     - 10.0 ns
     - 300 / 8 ps
     - every register in shift

A lane at rate A takes 8 AxC at 122.88 Msps each, 983.04 M samples/s, and at
rate B 12 AxC at 61.44 Msps, 737.28 M samples/s. Either way a fully loaded
lane takes one sample per lane cycle. Each lane selects its rate on its own.

At the lane the clock ports are ``clk_smp`` (the lane's selected and gated
sample clock), ``clk_core`` and ``clk_ring``. In shift the lane's SDC defines
``clk_scan`` on all three.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks defined
   * - ``mode_a``
     - ``scan_mode`` = 0, ``scan_en`` = 0, every lane mux on A
     - all but ``clk_scan``
   * - ``mode_b``
     - as ``mode_a``, every lane mux on B
     - all but ``clk_scan``
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1 (sign-off only)
     - ``clk_scan`` only

Lanes share no sample-domain path, so a mix of lanes at A and at B is covered
by the two functional modes. Every mode is closed on one layout at SS (0.63 V,
100 C) and at FF. Power is taken at TT.

The flow's own shift SDC leaves ``scan_en`` free. With ``scan_en`` tied high
by case analysis, static timing passes no clock edge through an ASAP7 clock
gate, and shift hold would go unrepaired behind every gate (Design review,
DR-12). Only sign-off's ``shift`` mode sets it.

Clock structure
---------------

The whole clock structure sits at the top, so the lane's timing views do not
depend on the mode. All muxes, gates and synchronizers are wrappers
(``iqc_clk_mux``, ``iqc_clk_gate``, ``iqc_sync``) around ASAP7 cells.

- Every clock port first enters a scan mux, which selects ``clk_scan`` while
  ``scan_mode`` is high.
- Each lane has a lane clock unit (``iqc_clk_unit``) in the west strip, next
  to the lane's ``clk_smp`` pin. It holds the glitch-free mux of ``clk_sa``
  and ``clk_sb`` and, right behind it, the lane's sample clock gate. The mux
  select comes from the lane's ``clk_sel_b`` output.
- The sample gate opens while the lane's ``smp_active`` is high and while the
  lane's sample reset is asserted.
- ``clk_core`` feeds one gate per lane, opened by the lane's ``core_active``,
  and two gates at the top: one for the datapath (crossbar, framer, counters
  and the egress queue's write side), opened while a lane FIFO holds an entry
  or restarts, while the datapath is busy, and while the queue's write side
  works or is asked to restart; and one for the core-side copies at the
  ring's crossing (the counters' snapshot that the ring reads and the
  configuration's copy that the datapath reads), opened while a copy is
  asked for and in reset.
- ``clk_eth`` is gated at the read side of the egress queue.
- ``clk_ring`` is never gated.
- In ``scan_mode`` each mux is held on its A leg and ``scan_en`` opens every
  gate, so shift passes through the same muxes and gates as functional clocks.

``smp_active`` and ``core_active`` are ORs of flop outputs from several
domains. The clock unit synchronizes each one with two flops on the ungated
clock before it reaches the gate's enable. The OR can glitch only where one
term falls while another rises, which at worst delays the rising term's work
by a cycle.

``smp_active`` is high while an AxC is enabled, while data is left in the
pipeline, packer or FIFO write side, while a configuration transfer from the
ring side is pending, and while either side of the lane FIFO is in reset or
restarting. ``core_active`` is high while the FIFO holds an entry and while
either side of the FIFO is in reset or restarting. Every gate also opens while
its own reset is asserted (see Resets). With every AxC disabled and the
pipelines drained, the sample gates, the lane core gates, the function gates
and the egress gate are all closed. Only the trunks up to the gates, the
synchronizers in front of them and the ring domain still toggle. This is how
we plan to hold idle power within 15% of mode A full load.

The glitch-free mux changes its select inside a low phase of each leg, so its
output never has a phase shorter than the faster source's (508 ps, half of
``clk_sa``). It needs both legs running to complete a change.

During a sample reset the mux goes to its A leg through the same handshake,
whatever the select: each leg takes the raw ``rst_smp_n`` through a
two-flop synchronizer of its own, leg B closes, and leg A opens once B is
idle. The lane's sample reset therefore runs on a known clock, and the lane
returns ``clk_sel_b`` to A from it. The handshake flops have no reset of
their own; before this change they and ``clk_sel_b``, which the lane resets
from the sample clock, held each other unknown in the four-state check of
the top's netlist (run r08). This was the first RTL change after the freeze.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay from a top clock port to any register is at most 590 ps
at SS, muxes and gates included. We split it as follows.

=====================================================================  ======
part                                                                   budget
=====================================================================  ======
top: port, scan mux, glitch-free mux, gate, trunk to the lane pin      300 ps
lane: from the lane's clock pin to its registers                       260 ps
reserve                                                                 30 ps
total                                                                  590 ps
=====================================================================  ======

The core and ring trees are balanced to the latency that the lane's timing
views give, so the top's own registers in those domains see the clock at
the same time as the lanes' registers. The Ethernet tree has no lane
registers and is left at its own latency, because its gated read side comes
about 70 ps behind its mean and would pass the budget if the whole tree
were delayed to the core's. The sample trees pass two gates and a mux in
each clock unit, so each sample gate drives its lane's ``clk_smp`` pin and
the sample input registers beside it through two buffers, each at the centre
of its half of the loads. The top's
sample registers then take the clock about 180 ps before the lane's
registers, which sit behind the lane's own tree. They only launch into the
lane, over a short path, so the early launch gives setup what it takes from
hold, and hold repair at the top covers these paths. Skew is at most 80 ps
per domain within a
level and 100 ps for ``clk_core`` across levels, measured on the flat
design. The clock units' own flops cannot be delayed, because they must
change the select inside a low phase, and they stay on their gates' clock
nets. They are the only early registers of the sample domains and are left
out of the skew. Where one tree buffer drives the gates of several units, as
the tree builder does for the four leg gates of a sample clock, each such
gate and its unit's flops hang on a buffer of their own beside the gate, so
that the shared net does not run along the strip to reach them. The units
of one sample clock then sit at different depths of its tree, so the early
units get delay buffers ahead of their leg gates until every lane's port
registers arrive within the port skew limit of that clock. Each memory's
clock pin has a buffer of its own beside it, driven from the same net as the
nearest leaf buffer of the memory's domain.

In shift, the test clock reaches the five scan muxes over a tree of its own,
a chain of buffers from the ``clk_scan`` pin to each mux, every chain with
the same number of stages, and then takes the functional trees behind the
muxes. The shift insertion delay is at most 1.0 ns at SS: the 590 ps of the
functional budget behind the muxes and 410 ps for the test clock's tree. The
shift port budgets count from the mean arrival, so insertion does not eat
them. The bound keeps the scan outputs' change in the first tenth of the
10 ns shift period at every corner and limits the derated, unshared part of
the shift clock paths.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget outside the block
   * - ``smpL_*``
     - west, in lane order
     - input delay 407 ps (mode A), 542 ps (mode B), minimum 0
   * - ``eth_*``
     - east
     - output delay 1,280 ps, ``eth_tready`` input delay 1,280 ps
   * - ``ring_*``
     - north
     - 4.5 ns in and out

Port budgets are counted from the mean clock arrival at the top's own
registers of the domain, and registers inside a hardened lane are left out of
that mean. For this reason the sample inputs are registered at the top, not
inside the lane. A strip of rows along the west edge holds the 148 input
registers (37 a lane), each clocked by its lane's gated sample clock through
the same buffer as the lane's pin. These registers then set the mean (about
300 ps at SS in run r09), where the mux flops alone would have put it near
170 ps (Design review, DR-1).

The egress output registers stand at the east edge. ``eth_tready`` goes
through a single level of logic into the read side's registers, because only
1.2 ns of the 2.56 ns period is left after its input delay and uncertainty.

Lane
----

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - ``iqc_lane_in``
     - registers the sample from the top's strip, applies the drop rules of
       Interface, Samples, and counts drops
   * - ``iqc_pred``
     - per-AxC history of ``ORDER`` reconstructed I and Q samples and the
       AxC's coefficient set, all in flops, and the prediction loop
   * - ``iqc_huff``
     - category of each quantized residual, its code from the table in use,
       raw bits
   * - ``iqc_pack``
     - per-AxC partial word, chunk word and sample counts, 128-bit funnel
       shift, close decisions
   * - ``iqc_fifo``
     - two-clock FIFO to the top, 8 entries of two words, plus the one shown
       at its outputs (a full FIFO gives up 9 entries back to back), Gray
       pointers, read side on ``clk_core``
   * - ``iqc_lane_ring``
     - the lane's ring node and registers, the crossing of configuration to
       ``clk_smp``, the disable and switch sequences
   * - ``iqc_lane_reset``
     - reset synchronizers of the lane's three domains

The arithmetic of prediction, quantization, reconstruction and coding is
defined in Interface, Coding.

``iqc_lane_in`` passes only AxC numbers 0 to 11, so the 4-bit AxC number of
a pipeline stage can hold 12 to 15 only from its power-up state. The
predictor and the packer read zero for those numbers instead of reading
their per-AxC arrays past the last entry, and the Huffman stage reads an
empty code entry for a category above 16, which likewise only a power-up
state holds. Function is unchanged, because such a sample is dropped. The
reads past an array's end left the reference of the equivalence proof
unknown there, and the proof found no answer with unknowns held strictly;
with the reads defined it passes strictly. This is the second RTL change
after the freeze, made for a review's finding.

Prediction loop
~~~~~~~~~~~~~~~

Each AxC's reconstruction must reach its history before that AxC's next
sample, which arrives 8 lane cycles later at rate A. The loop from history
read to history write therefore takes at most 8 cycles, with none spare at
rate A. The first cut is below. The RTL may move stage boundaries, never the
loop length.

=====  ==================================================================
cycle  work
=====  ==================================================================
0      history and coefficient read by AxC
1, 2   products (two-stage multipliers)
3      prediction sum and saturation
4      residual
5      quantize: round, shift by the AxC's step, saturate to 16 bits
6      reconstruct: shift back, add the prediction, saturate
7      history write, seen by the read in cycle 0 of the AxC's next sample
=====  ==================================================================

Coding and packing follow the loop and are not part of it. A sample yields at
most 62 bits (two codes of at most 15 bits and two raw fields of at most 16),
so the packer completes at most one 64-bit word per lane cycle while a chunk
is open.

Chunks
~~~~~~

Every chunk decodes alone. It starts from a cleared history, and its step,
coefficient set and index, code table and first sample number are taken at
its first sample and stay fixed to its close. The rules are in Interface,
Chunks. The reasons are these.

- *Fewer than 124 bits left after a sample.* The packer knows a sample's
  length only after the AxC's next sample has entered the loop and read the
  chunk's history. That next sample must still fit, so the threshold is two
  worst-case samples (2 x 62 bits) and the next sample is the last. The packer
  decides within 16 lane cycles of the sample's entry, so the history clear
  reaches the read of the AxC's sample after next, which enters 16 cycles
  later at A and 24 at B.
- *192 samples at A, 96 at B.* Both take 1.5625 us of one AxC, which bounds
  the latency. They also bound the message rate from a quiet signal to
  32 / 1.5625 us = 20.5 M/s (A) and 48 / 1.5625 us = 30.7 M/s (B), below the
  line rate, so padding alone never overflows the egress.
- *32 samples in the first chunk after an enable, a switch or a reset of the
  sample side.* At B this takes 32 x 12 / 737.28 MHz = 0.52 us, which fits the
  2 us of a rate switch. A chunk that closes only when full would take 2.6 us
  at 12 bits per sample (Design review, DR-8).
- *A disable closes the chunk without a sample.* Otherwise a disabled AxC's
  last chunk would never be sent (DR-5). The close uses the AxC's first empty
  pipeline slot after the disable reaches the sample side.

Closing a chunk can complete the overflow word and the padded partial word in
one cycle, which is why a FIFO entry holds two words. The closing entry
carries the chunk's header fields. The top pads the chunk to 32 words.

A chunk closed by a disable or a switch, and the first chunk after an enable,
a switch or a reset, are urgent (``fifo_urgent``) and framed before all
others. Without this, a switched lane's first chunks can find no free
half-buffer while the other lanes are busy, and the switch misses 2 us
(review case R2-4).

Each entry carries a 2-bit chunk sequence and the index of its first word. A
lost closing entry would otherwise merge the next chunk into the old one. The
top drops a chunk whose successor's sequence arrives before its close, places
words by index, and keeps a chunk only if it is not bad and exactly index plus
words words arrived (R2-1).

The application header carries the coefficient set index, written with the
coefficients in ``COEF_HI`` and latched at chunk start, so the receiver knows
which coefficients a chunk used (R2-5). It also carries the chunk's first
sample number, a 16-bit count of the AxC's accepted samples, so the receiver
can place later samples in time after a dropped chunk (R2-6).

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

Step and coefficient writes take effect at the AxC's next chunk. A write in
mid-chunk would otherwise mix two steps under one header field (DR-4).

The code table is double-buffered. ``COMMIT`` makes the staging table
current for chunks that start after it. ``STATUS.TABLE_BUSY`` is set from a
commit until every chunk that started with the old table has closed. Writes
to ``TABLE[e]`` and ``COMMIT`` are refused meanwhile (done clear), because the
old current table is now the staging table, and writing it would corrupt the
chunks still coded with it (R2-2). Software polls ``STATUS`` or retries
refused writes.

Configuration reaches ``clk_smp`` as held data behind a synchronized update
toggle. The sample side keeps its own copy of every configuration register.
A flip of the toggle tells it to copy the ring side's registers, and its
acknowledge returns through a synchronizer to the ring side. A write that
lands while the sample side is in reset is kept on the ring side and reaches
the sample side with the reload after the reset.

The toggle flips only while the sample side is known to be awake. Once the
last flip has been acknowledged the ring side lets it sleep, and the next
write first wakes it through a handshake of its own, which takes 3 or 4 ring
cycles. Writes that land before the next flip (during the wake handshake, a
switch, a reload or the round after a copy with marks) reach the sample side
together in one copy:

- Of several writes to one ``STEP[a]``, ``COEF_HI[a]`` or ``TABLE[e]`` only
  the last one counts. A chunk that starts between two such writes can thus
  take the later value. None of these values acts by itself, so nothing else
  is lost.
- ``CTRL`` and ``COMMIT`` cannot merge, because a second change is refused
  until the first has reached the sample side.
- For ``ENABLE`` the ring side also marks every AxC whose bit fell and rose,
  or rose and fell, since the last flip. At the copy the sample side takes
  the middle value of each marked bit for one round of the interleave (8
  lane cycles at rate A, 12 at rate B) and then the last value. Every fall
  then closes the AxC's open chunk and every rise restarts the AxC, in the
  order written, and an AxC that was enabled only between two writes gets
  one sample slot. A mark holds one middle value, so an ``ENABLE`` write
  that would change a marked bit a third time is refused until the flip.
  The sample side acknowledges a copy with marks only when that round has
  ended, and the toggle does not flip again before the acknowledge, so no
  later copy cuts a middle value short. Writes of the next 4 ring cycles
  wait for the next flip.

Disable and rate switch
~~~~~~~~~~~~~~~~~~~~~~~

A lane is disabled, or switched between rates, in this order.

1. The input unit stops accepting samples, all of them for a switch, or the
   disabled AxC's for a disable. Refused samples are counted in
   ``DROP_INPUT``.
2. Open chunks close (urgent), and the pipeline, packer and FIFO drain.
3. For a switch, the ring side moves ``clk_sel_b``, the lane clock unit moves
   the glitch-free mux, the sample state is cleared and the configuration is
   reloaded. The FIFO is not reset, and its pointers keep their values.
4. After a switch, and after an enable for that AxC, each enabled AxC starts
   afresh with sample number 0, a cleared history and a first chunk of 32
   samples.
5. The sample gate closes only when no AxC is enabled, nothing is left to
   drain and no transfer is pending.

``clk_sel_b`` is the running rate, not the requested one. It changes only in
step 3, so the lane's sample logic never runs at one rate on the other rate's
clock. A ring reset alone therefore reaches the mux through this sequence too
(DR-7). ``STATUS.SWITCH_BUSY`` is set from the accepted ``CTRL`` write to the
end of step 3, and a further change of ``CTRL.RATE_B`` is refused meanwhile.
Writes to other registers are accepted and reach the sample side with the
reload.

The rate-switch requirement is 2 us from the ring write of ``CTRL.RATE_B`` to
the first beat of the first message of each enabled AxC of that lane at
``eth_tdata``. The other lanes run clean throughout, and no mux output phase
is shorter than the faster source's. We budget it as follows.

.. list-table::
   :header-rows: 1

   * - step
     - budget
     - estimate
   * - ring word to lane 3's node (5 ring cycles), stop, close, drain of
       pipeline, packer and FIFO, report to the ring side, mux, clear, reload
     - 0.30 us
     - about 0.20 us
   * - first chunk of 32 samples
     - 0.52 us
     - 0.52 us at B, 0.26 us at A
   * - framer and queue
     - 0.60 us
     - up to 0.64 us
   * - total
     - 2.00 us
     - 1.36 us

The first step adds up roughly as 50 ns on the ring, 16 ns to close every
open chunk (one interleave turn at B), 27 ns to drain the pipeline and
packer, 20 ns for the FIFO, 30 ns to report the drain to the ring side, 15 ns
for the mux to pass through its two synchronizers, and 35 ns for the reload
handshake.

The framer and queue estimate is the worst case of one switched lane at B. A
full egress queue holds 14 messages, which leave in 14 x 24.48 ns = 343 ns at
line rate. The lane's 12 urgent first chunks follow at 24.48 ns each, 294 ns,
so the last AxC's message leaves 0.64 us after its chunk closes. This is
40 ns over its share, and the total still leaves 0.64 us of margin. When
several lanes switch at once, their urgent chunks share the egress. A
switched AxC's first chunk can then be dropped for want of a half-buffer
(counted in ``DROP_NOBUF``), because both its half-buffers still hold chunks
from before the switch that wait among the other lanes' urgent chunks. Its
first message then comes from a later chunk, which is not urgent and closes
up to 1.5625 us after the first. With all four lanes switched and no first
chunk dropped, 48 urgent first chunks share the egress, and the last first
message can take about 2.3 us. The 2 us holds for one lane switched while
the others run.

Drops and counters
~~~~~~~~~~~~~~~~~~

Lanes never stall, so every loss outside a reset is a drop that is counted.
The rules are in Interface, Samples, Chunks, Lane to top and the register
tables.

.. list-table::
   :header-rows: 1

   * - counter
     - where counted
     - cause
     - reason for dropping
   * - ``DROP_INPUT``
     - lane sample side
     - sample of a disabled or out-of-range AxC, an AxC repeated too soon, or
       during a switch or reload
     - the loop can take an AxC only once per interleave turn, and samples
       during a switch belong to no rate
   * - ``CHUNK_BAD``
     - lane sample side
     - chunk that lost an entry to a full FIFO outside a restart
     - a short chunk must never go out as intact (DR-11)
   * - ``DROP_BAD[L]``
     - top, ``clk_core``
     - chunk that is bad, unclosed, short, or open at a FIFO restart
     - the receiver must get whole chunks only
   * - ``DROP_NOBUF[L]``
     - top, ``clk_core``
     - chunk that opens while the AxC's other half-buffer still waits for
       the framer
     - the AxC has no room. It retries the same half-buffer with its next
       chunk
   * - ``DROP_QUEUE``
     - top, ``clk_core``, framer and queue write side
     - message lost to an egress queue restart that an Ethernet reset began
     - a restart empties both sides together
   * - ``MSG_COUNT``
     - top, ``clk_core``, framer
     - message whose last row the framer has passed to the egress queue
     -

Each counter is cleared by the reset of the domain that counts it. The ring
side reads a copy that is at most 8 ring cycles old, so a ring reset alone
clears no counter. A lane whose sample gate is closed (every AxC disabled and
drained) does not see its sample port at all, and its samples are not
counted. Samples offered while the sample side is in reset are not counted
either, except that the one offered in the lane cycle before ``rst_smp_n``
rises may or may not be, because the strip register has no reset and the
lane's synchronizer releases two or three edges after the port. Every
sample from the first lane cycle after the release is refused and counted
until the reload is done. A lane at rate B samples its port on ``clk_sa`` from the
reset to the reload's switch, so ``DROP_INPUT`` counts the samples seen on
that clock, not those offered. No counter counts the chunks and samples
that a lane FIFO restart aborts (see Two-clock structures).

``MSG_COUNT`` (32 bits) and ``DROP_QUEUE`` (16 bits) count on the core clock
and are cleared only by ``rst_core_n``. An Ethernet reset or a ring reset
leaves them as they are. Both wrap at their width without saturating.

``MSG_COUNT`` advances two ``clk_core`` cycles after the framer passes the
last of a message's 9 rows to the egress queue, whether or not the queue
keeps it. Only a message that the framer abandons, because a queue restart
ends while it is writing, is not counted. A message is thus counted when it
enters the queue, not when it leaves at ``eth_*``. With no Ethernet reset
since the core reset, ``MSG_COUNT`` equals, once the queue has drained, the
messages sent after those that left from before the core reset (Each reset
alone).

``DROP_QUEUE`` is the sum of the framer's count and the queue write side's
count. It counts:

- at a queue restart that an Ethernet reset began, every message whose last
  row is in the queue and whose last beat has not been read from it, the
  message being sent included, once the write side sees the read side's
  acknowledge,
- every message whose last row reaches the queue while a restart is under
  way, because the queue takes no rows from the restart's request to its
  end,
- a message that the framer abandons because the restart ends while it is
  writing.

Messages of the first two kinds are also in ``MSG_COUNT``. ``DROP_QUEUE``
does not count messages lost to a core reset, which clears both counters,
nor a message whose last beat had already left the queue for the egress
output registers when the Ethernet reset came. That message is cut off at
``eth_*`` and stays counted in ``MSG_COUNT`` alone.

The SEQ_ID of an AxC advances for every chunk that the top opens, so any drop
after the lane leaves a gap that the receiver sees.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - ``iqc_clk_unit`` (4)
     - lane clock units
   * - ``iqc_xbar``
     - pops one entry a cycle from each lane FIFO into the lane's bank
       queues, writes the banks from the queues and marks a chunk landed
       once all its words are written
   * - ``iqc_bank`` (12)
     - wrapper of ``fakeram_256x64``, three sets of four banks
   * - ``iqc_chunk_ctl``
     - state of the 96 half-buffers, open chunks per lane and AxC, ready
       chunks, SEQ_ID per AxC, drop counters
   * - ``iqc_framer``
     - picks a ready chunk, reads its eight 256-bit rows from one set and
       writes a 9-row message to the queue
   * - ``iqc_egress_q``
     - four ``fakeregfile_128x64`` side by side, a 128 x 256-bit two-clock
       queue of whole messages
   * - ``iqc_egress``
     - AXI4-Stream master on ``clk_eth``
   * - ``iqc_top_ring``
     - the top's ring node and registers

Each AxC owns 512 bytes, two half-buffers of 256 bytes used in turn. The bank
map is in Interface, Lane to top. It puts AxC a of lane L in set
(a + L) mod 3, which spreads the same AxC of the four lanes over all three
sets, and word w of a chunk of an odd lane in bank (w + 2) mod 4 of its
set, which puts lanes whose chunks fill in step on two banks instead of one
(Lane FIFO depth). With the same signal on every lane those chunks close together, and an
earlier map that put them all in one set made the framer hold that set for 32
cycles or more (DR-2).

Bank access follows Interface, Bank access. A bank does one access a cycle,
and a framer read wins over every lane write. Each lane's words wait in two
queues of its own, one per bank parity, and each queue offers its oldest
word of each set to that word's bank. A lane's words for a set that is free
therefore pass its words for a set that is read, also within one queue, and
the lanes that want one bank are served round robin (Lane FIFO depth).

A message keeps the framer busy for the 14 ``clk_core`` cycles after the
cycle in which it starts. The framer takes the chunk in the first of them,
reads the chunk's 8 rows from its set in the next 8 consecutive cycles and
writes the 9 message rows to the queue in the last 9. The next message can
start 20 cycles after the last one started, so a read closes a set to the
lanes for at most 8 cycles in 20 (Lane FIFO depth). Two messages in a row
may read the same set. The framer starts a message only while the egress
queue has room for it, and the queue drains at most one message per
23.04 ns (nine beats of ``clk_eth``). From an empty queue with
``eth_tready`` high, the framer therefore keeps the 20-cycle pace for about
106 messages (2.1 us) before the queue paces it. The chunk's half-buffer is freed when its last row has been
read. The chunk sits at a fixed 26-byte offset in the message's 9 rows, so
the framer needs no barrel shifter.

The egress queue holds 128 rows, 14 whole messages. It counts messages, not
rows: the framer may start a message while the messages that the write side
has begun, less those whose last beat the read side has issued (seen through
a Gray-coded two-flop crossing), number fewer than 14. The room flag is a
register, so it follows each write by one ``clk_core`` cycle and each read by
the crossing's delay; both only hold the framer back longer. Its read side
starts a message only when all of it is present, so ``eth_tvalid`` never
falls inside a message.

Lane FIFO depth
~~~~~~~~~~~~~~~

A lane writes at most one entry per lane cycle, and one word each except at
a close, so at the envelope it writes 0.33 entries per ns. The crossbar takes
one entry a cycle from each lane FIFO into three slots per lane, and the head
slot moves on into the lane's bank queues:

- Each lane has two queues of eight words, one for the even bank positions
  of every set and one for the odd. A queued word holds its set, its bank
  position, its row within the lane's part of the bank, and its data, 73
  bits. Words stay in the slot they were written to, and an age order per
  queue tells which word is older.
- A queue has one output per set, which offers the lane's oldest word of
  that set to the bank it is for. The select of each output is a register,
  updated with the write of the cycle and the word pushed in it.
- Each bank serves the lanes that offer it a word round robin from the lane
  served last. A framer read blocks the whole set.
- An entry's two words go to the even and the odd queue and are written
  independently. The head slot moves on in one cycle once the queues of its
  words have a free slot.

A word therefore waits only for words of its own set: for the lane's older
words of that set in its queue, for a read of its set, and for other lanes'
words of its bank. Words of the other sets in the same queue keep moving.
Two writes of one lane to one bank word pass through one output in order, so
a word of a dropped chunk never lands on a later chunk's word in the same
half-buffer.

A kept chunk's closing entry sets a fence for its AxC when it moves on. The
fence holds, for each of the four banks of the AxC's set, the number of the
lane's words for that bank queued up to and including the close. Every word
of the chunk was queued before its close and a lane's words of one set are
written in order, so the chunk has landed once all four counts reach zero,
and ``landed`` is raised then. Each lane has one fence per AxC. Fences land
in any order, one a cycle per lane, lowest AxC first. A closing entry waits
in the head slot only while the previous chunk of its own AxC has not
landed. Assertions in the crossbar check that no framer read finds a word of
its row still queued, and that every select names the oldest word of its
set.

Bursts
^^^^^^

With one signal on every AxC of a lane, each AxC completes word w of its
chunk in the same sample, in its own slot. The lane then writes a burst of
one word per AxC in consecutive lane cycles, all for one bank position:

=======  ==========  ========  =============  ===========================
rate     lane cycle  burst     words per set  words of one set arrive
=======  ==========  ========  =============  ===========================
A        1.017 ns    8 words   3, 3 and 2     every 3 lane cycles, 3.05 ns
B        1.356 ns    12 words  4              every 3 lane cycles, 4.07 ns
=======  ==========  ========  =============  ===========================

Word w + 1 goes to the other queue, and word w + 2 to the same queue, at
least two samples later: 16.3 ns at A and 32.5 ns at B. With one signal on
every lane, the even lanes burst into one position and the odd lanes into
the position two further on. A lead of about two words puts all four lanes
on one position (``fifo_lead``). A bank then receives at most one lane's
share of each burst from each lane, 3 words from a lane at A and 4 at B, so
at most 16 words in any mix of rates and 11 with four lanes at A.

Message starts are at least 20 cycles apart and each message reads one set
in 8 consecutive cycles. Only one set is blocked in any cycle, and a bank is
free to the lanes for at least T - 8 x ceil(T / 20) cycles of any T.

Sizing
^^^^^^

We size the queues so that a burst never makes the head wait, counting the
FIFO's own depth as the write side sees it.

- Write side's view. The write side compares its pointer with the read
  pointer after a two-flop synchronizer on ``clk_smp``, and its full flag is
  a register, so a load into the FIFO's output register is seen three to
  four lane cycles after it happens. While the crossbar keeps pace, the
  view therefore counts up to four entries that have already left, and the
  runs peak at 6 at A and 5 at B. The usable depth is 8 less the entries
  still in the crossing. At A the crossbar pops one entry a cycle against
  0.98 written, so a cycle in which the head waits during a burst stays in
  the FIFO until the burst ends.
- A bank writes in every free cycle in which a lane offers it a word. It
  writes the 16 words of one burst position within 32 cycles (16 free, 16
  blocked by two reads), and the 11 of four A lanes within 19.
- At B the burst two words earlier has left the queue when the next burst
  into it starts, since 32 cycles are less than 32.5 ns. In the burst, a
  word of a set that is not read is written within four cycles of becoming
  its lane's oldest of the set, because a bank's round robin passes at most
  three other lanes. That is before the set's next word arrives 4.07 ns
  later, so each such set holds at most one word of the queue. The set
  that a read holds has at most its 4 words of the burst, and two reads in
  one burst hold at most 2 words each. The queue holds at most 6 of its 8
  words, and the head never waits, also when every sample completes a word.
- At A a burst fits in the queue on its own (8 words) when the queue is
  empty as it starts. The burst two words earlier is written within 19
  cycles of its start (32 where B lanes share its banks), so the queue is
  empty unless words w and w + 2 come closer than that, which takes more
  than 33 bits a sample over those samples.
- In a mix of rates the B lanes keep their bound, since a bank's 16 words
  are still written within 32 cycles, and the A lanes keep theirs as
  above.
- Fences rarely cost a wait. A closing entry waits only for its own AxC's
  previous chunk, which has at least 32 samples unless a disable or a switch
  closed it. Only such a close within 43 ns (below) of the AxC's previous
  close can wait, and at most for the rest of those 43 cycles.

Even if no bank wrote a word during a burst, the burst would fit between
the queue (8), the three slots and the FIFO's output register (1), so the
FIFO itself would hold none of it.

A chunk lands once every word queued for its set's banks up to its close
has been written. Those are words of the last bursts before the close, which
each bank writes within 32 cycles of the burst's start, and the fence may
wait up to 11 more cycles while fences of lower AxCs land. A chunk is
therefore ready at most 43 cycles (43 ns) after its closing entry moves on.

What rests on runs
^^^^^^^^^^^^^^^^^^

Three cases are not derived above.

- Closing entries with two words right after a burst. Such a close writes
  words w + 1 and w + 2 in the sample after word w, so one queue takes two
  bursts of one set within one sample, and a read can hold the set's words
  of both.
- Words w and w + 2 closer than 19 ns (32 ns in a mix of rates) at A,
  where the queue can still hold up to 3 words of the earlier burst.
- The per-AxC limit (Framer order and the per-AxC limit) counts the
  framer's service from the chunk being ready. Counting the 43 ns of
  landing as well, the limit holds for every AxC up to 20.2 bits per sample
  at A and 27.4 at B. Between these figures and the envelope's 21.3 and
  28.4 the limit rests on the ``framer`` run.

Each lane FIFO's highest occupancy from ``make fifo-depth`` with seed 1
(lanes 0 to 3, run r24) is in the table below. The ``fifo_same`` runs send
one random walk on all 48 AxCs (steps up to 256 a sample, c1 = 1.0) in 20
rounds of 5 us with random lane starts. Scratch runs with the odd lanes 20
to 160 lane cycles ahead, at up to 26 bits a sample at B and 19 at A, gave
the same peaks. A probe bound into the crossbar saw the head wait in none
of these runs nor in any run of the table, for a free slot or for a fence,
and no queue above 6 of its 8 words.

.. list-table::
   :header-rows: 1

   * - run
     - peak (lanes 0 to 3)
     - entries lost
   * - ``fifo_worst``, set 0
     - 3 2 3 3
     - none
   * - ``fifo_lead`` (odd lanes 207 cycles ahead, set 1)
     - 3 3 2 3
     - none
   * - ``workload``, ``switch``, ``resets``, ``same_signal``
     - 6 6 6 6
     - none
   * - ``workload_b``
     - 5 5 5 5
     - none
   * - every other run inside the envelope
     - 6 or less
     - none
   * - ``fifo_same``, every lane at B
     - 5 5 5 5
     - none
   * - ``fifo_same_mixed``, lanes 0 and 2 at A, 1 and 3 at B
     - 6 5 6 5
     - none
   * - ``fifo_same_a``, every lane at A
     - 6 6 6 6
     - none

Message starts 20 cycles apart leave a bank at least 12 free cycles in 20,
0.45 entries per ns against the 0.33 that a lane writes at the envelope.
The pace costs no throughput. The egress queue drains one message per
23.04 ns, so 20-cycle starts still fill it, and the per-AxC limit, which
counts 24.48 ns a message, is unchanged. In trials of the bench's
``framer`` run (DR-3), a pace of 15 to 22 cycles delivered every chunk and
23 cycles lost one chunk of the fast AxC, so 20 cycles keep 3 cycles from
that edge.

The odd lanes write word w of a chunk to bank (w + 2) mod 4 of its set
(Interface, Lane to top). With one signal on every lane, the lanes in step
then want two bank positions instead of one. The offset is even, so an
entry's two words still go to one even and one odd bank, and the framer
swaps the halves of a row of an odd lane back into order. No fixed offset
keeps lanes apart for every lead, which a workload can choose, so the
sizing above takes all four lanes on one position.

Above the envelope chunks are first dropped for want of a half-buffer and
counted in ``DROP_NOBUF[L]``. An entry that finds the FIFO full is lost, the
AxC's open chunk is marked bad, and it is counted in ``CHUNK_BAD`` at the
lane and dropped and counted in ``DROP_BAD[L]`` at the top. A lost closing
entry is caught by the chunk sequence. The FIFO is 8 x 176 bits of flops,
about 1,400 flops a lane.

At 1.0 GHz the read side takes an entry every ``clk_core`` cycle, more
than a lane can write, so the FIFO fills only while the crossbar holds its
head, which no run has shown. The full path is a guard, and the bench's
``fifo_fill`` part of ``overflow`` reaches it with ``clk_core`` slowed to
1.6 ns, outside the specified clocking.

Framer order and the per-AxC limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order is in Interface, Framer order: urgent chunks first, then the chunk
whose AxC's open half-buffer holds the most words. Ready order would starve a
fast AxC behind a burst of slow ones. In the case of 31 AxCs at about 10 bits
per sample closing together and one AxC at 45 bits per sample, ready order
drops the fast AxC's chunk after next at an average of 11 bits per sample,
well inside the envelope (DR-3).

The order still leaves a limit per AxC. Chunk k of an AxC in one half-buffer
must be framed before chunk k+2 opens, that is, before the AxC has filled its
other half-buffer with chunk k+1. At b bits per sample (padding included) and
f_s samples per second the fill takes

    T = 2,048 bits / (b x f_s).

The framer frames a message in at most 24.48 ns when the egress runs at line
rate and the queue is full. A ready chunk can be passed only by urgent chunks
and by chunks of AxCs whose open half-buffer is fuller. A slower AxC passes it
at most once, because once its ready chunk is framed its next one appears only
when it closes its open half-buffer and starts an empty one. While no AxC
passes it twice, the worst service time, with every other AxC of the block
passing once, is

    S = 32 x 24.48 ns = 783 ns (A), 48 x 24.48 ns = 1,175 ns (B).

T is at least S for b up to 2,048 / (783 ns x 122.88 Msps) = 21.3 bits per
sample at A and 2,048 / (1,175 ns x 61.44 Msps) = 28.4 at B. When every AxC
of the block codes at or below these rates, none is dropped for want of a
half-buffer. These match the envelope below,
because a round of one message per AxC at line rate takes exactly as long as
an AxC at the envelope's rate takes to fill a chunk.

A faster AxC is safe while fewer than T / 24.48 ns - 1 chunks can pass it.

=======================  ========  ================
AxC rate                 T         chunks that may
                                   pass it
=======================  ========  ================
45 bits per sample, A    370 ns    14
62 bits per sample, A    269 ns    9
62 bits per sample, B    538 ns    20
=======================  ========  ================

A fast AxC's open half-buffer fills fastest, so only AxCs at a similar or
higher rate, or chunks that have waited long, can pass it. In the DR-3 case
about two chunks pass the fast AxC. The limit is stated for a period without
switches, enables or resets on other lanes. Each of those adds up to 12
urgent chunks for a lane.

Bandwidth envelope
~~~~~~~~~~~~~~~~~~

A message of 282 bytes takes 306 byte times on the line with FCS (4),
preamble (8) and gap (12). At 100 Gb/s this is 24.48 ns, so at most 40.8 M
messages leave per second, which is 40.8 M x 2,048 bits = 83.7 Gb/s of
chunks.

Mode A at full load offers 4 x 8 x 122.88 Msps = 3.93 G samples/s. The coded
stream, padding and restarts included, must therefore average at most
83.7 / 3.93 = 21.3 bits per sample. Mode B offers 4 x 12 x 61.44 Msps =
2.95 G samples/s and allows 28.4 bits per sample. Above that the framer falls
behind, half-buffers stay full, and chunks are dropped and counted in
``DROP_NOBUF[L]``. The sustained workload uses a signal and steps inside this
envelope.

Configuration ring
------------------

The ring runs on ``clk_ring`` from ``ring_in_*`` through the top's node, then
lanes 0 to 3, and through a register to ``ring_out_*``. The four lanes are one
netlist with no identity input, so a node cannot compare an address of its
own (DR-9). It acts on a word whose hop count is zero and decrements the count
of every word that it passes on. The word format, access rules and registers
are in Interface, Configuration ring.

``clk_sel_b`` comes from the lane's ring side, so a rate switch is one ring
write. The top's MAC addresses and ``PCID_BASE`` reach the framer as held data
within 8 ring cycles, and the counters reach the ring side as copies at most
8 ring cycles old.

The counters cross by a request and acknowledge loop, the same in the top and
in each lane. In the lane it runs as follows.

1. The ring side flips ``count_request``.
2. The sample side sees the flip through a two-flop synchronizer. At its next
   edge it takes ``DROP_INPUT`` and ``CHUNK_BAD`` into the snapshot
   (``drop_hold``, ``bad_hold``) and flips ``count_ack``.
3. The ring side sees ``count_ack`` through a two-flop synchronizer. At the
   next ring edge it copies the snapshot into ``drop_copy`` and ``bad_copy``,
   which the ring reads, and flips the request again.

A loop takes 3 or 4 ring cycles while the sample clock runs. The snapshot has
then stood still for at least two ring cycles when it is copied, so a pause of
the sample clock, as when the mux moves in a switch or in a sample reset,
delays the copy but cannot tear it. The sample gate stays open until a
snapshot has taken the last count. The loop runs through a ring reset or a
sample reset alone, and a snapshot taken in a sample reset reads 0. The
request is cleared only while both resets are asserted, which gives the loop
its start value.

Resets
------

``rst_core_n``, ``rst_smp_n``, ``rst_eth_n`` and ``rst_ring_n`` are
asynchronous and active low. Each is synchronized by two flops inside every
level and domain that it resets, and registers use a synchronous reset from
their synchronizer, because ASAP7's scan flops have no asynchronous reset.
No port accepts a transfer while the logic behind it is in reset.

Two-clock structures
~~~~~~~~~~~~~~~~~~~~

The lane FIFO (``clk_smp`` to ``clk_core``) and the egress queue
(``clk_core`` to ``clk_eth``) restart by a four-phase handshake. A reset of
either side is carried to the other side through a synchronizer, and both
sides restart empty together. Pointers never jump on one side alone (DR-6).

1. The side in reset raises its restart request and holds it past the end of
   its reset.
2. The other side sees the request, stops, clears its pointer and its
   synchronized copy of the far pointer, and raises its acknowledge.
3. The requesting side, out of reset and seeing the acknowledge, clears its
   own pointer and copies and drops the request.
4. The other side sees the request fall and drops the acknowledge. Both sides
   resume empty. The lane FIFO's read side pulses ``fifo_restart``.

A reset of either side of a lane FIFO holds both its clocks running, through
``smp_active`` and ``core_active``, until both sides have restarted empty.
Without this a core reset never reaches the FIFO write side of a lane whose
sample clock is gated off (R2-3). For the same reason every clock gate opens
while its own reset is asserted, which the clock unit sees through its own
synchronizer on the ungated clock.

A lane FIFO restart aborts every chunk that is open at any time during the
restart. The lane writes no further entry for an aborted chunk and starts the
AxC's next chunk from a cleared history with the next sequence number. The
sample side sees the restart from the first cycle in which the FIFO write
side refuses entries for it to the cycle in which it accepts them again. In
each of these cycles the packer aborts every open chunk and the predictor
clears every AxC's history. A sample or close slot that is anywhere from the
predictor's history read to the packer's merge in one of these cycles is
dropped. The samples that enter the predictor from 10 lane cycles before the
restart to its last cycle are therefore lost, and the AxC's next chunk starts
with the first sample that enters the predictor after the restart.

The dropped samples keep their sample numbers, so the numbering runs on
across the restart. A first chunk that is aborted, or whose first sample is
dropped, is followed by another first chunk of 32 samples (urgent). Entries
refused during the restart are not losses to a full FIFO and are not counted
in ``CHUNK_BAD``.

At ``fifo_restart`` the top drops every open chunk of the lane, frees its
half-buffer and counts it in ``DROP_BAD[L]``. After a core reset the top has
no chunk open at that point, so a core reset leaves ``DROP_BAD[L]`` at 0 and
the first message of each AxC after it has SEQ_ID 0.

The egress queue restarts only at a message boundary, so no frame starts with
payload. The read side sees a reset of the write side through a
synchronizer, a few ``clk_eth`` cycles late, and finishes every message
that it has begun by then, because all of it is in the queue. After a core
reset the message at ``eth_*`` and the next one can therefore both leave.
The next one may have begun already, for example when the MAC stalls on a
last beat as the reset comes, or it may begin within those few cycles. The
write side drops the message that the framer is writing. Messages discarded by a
restart are counted in ``DROP_QUEUE`` only where an Ethernet reset began it,
because a core reset clears the counter. An Ethernet reset drops an
acknowledge that is under way and raises a new request, whose own handshake
clears both pointers again, so that the read side leaves its reset in a
known state whatever state it came up in.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what follows
   * - ``rst_smp_n``
     - every lane's sample side (input unit, loop, coder, packer, FIFO write
       side, sample copies of the configuration)
     - The FIFOs restart with their read sides and the top drops each lane's
       open chunks. The lane's ring side clears ``clk_sel_b`` and the update
       toggle through its own synchronizer of ``rst_smp_n``, so the mux moves
       to A during the reset, while the sample side is held. After the reset the ring side reloads
       every configuration register into the sample side, and where
       ``CTRL.RATE_B`` is set it first runs a switch to B. Samples are refused
       and counted until the reload is done. Every enabled AxC then starts
       afresh with a first chunk of 32 samples (urgent) and sample number 0.
   * - ``rst_core_n``
     - the top's core domain (crossbar, chunk state, half-buffers, SEQ_ID
       counts, framer, drop counters, ``MSG_COUNT``, queue write side) and
       every lane FIFO read side
     - Each lane FIFO restarts and each lane aborts its open chunks, which no
       counter counts. The egress queue restarts once the read side has
       finished the messages that it began before it saw the reset: the
       message at ``eth_*`` and at most the next one. These carry their old
       SEQ_ID and are not in the new ``MSG_COUNT``. The sample sides keep
       running and keep their configuration. SEQ_ID counts restart at 0.
   * - ``rst_eth_n``
     - the queue read side and the AXI4-Stream master
     - ``eth_tvalid`` is low during the reset, even inside a message, so the
       MAC client must be reset with it. The queue restarts empty and the
       write side counts the messages it held in ``DROP_QUEUE``. Chunks wait in
       their half-buffers meanwhile, and a long reset causes ``DROP_NOBUF``.
   * - ``rst_ring_n``
     - every ring node and register at the top and in the lanes, the ring
       copies of the counters
     - Ring words in flight are lost and ``ring_out_valid`` is low. The MAC
       addresses and ``PCID_BASE`` return to 0 at the framer within 8 ring
       cycles. Each lane's ring side publishes its reset configuration (rate
       A, every AxC disabled, default tables) with one flip of the update
       toggle, and the sample side takes it through the disable sequence, and
       through the switch sequence if it runs at B. Chunks open at the time
       close with their own configuration.

The flop behind ``clk_sel_b`` and the update toggle have no ring reset. If
they had, a ring reset would move the mux at once while the lane still runs
at B (DR-7), and the two sides of the toggle handshake could fall out of step
and miss the reset configuration.

All resets together
~~~~~~~~~~~~~~~~~~~

At power-up all four are asserted together. Every gate opens, every domain is
held, and each mux moves to A. They may be released in any order. Each
two-clock structure restarts empty once both of its sides are out of reset.
The lanes come up at rate A, with every AxC disabled and both code tables at
the default. After the reload handshake the sample gates, lane core gates
and the egress gate close, because nothing is enabled or pending.

The first access after a reset ends is handled normally, except on the ring.
A domain leaves reset when its synchronizer releases, two or three of its
clock edges after the port rises. A ring word that reaches a node before
then is lost, as in reset, and returns no answer; from the fourth
``clk_ring`` edge on every word is acted on, but a lane refuses ``TABLE``,
``COMMIT`` and ``CTRL`` writes while the ring reset's ``TABLE_BUSY`` and
``SWITCH_BUSY`` last (Interface, Lane registers). A sample in the first lane
cycle after ``rst_smp_n`` is refused and counted, because the reload is still
pending. ``eth_tvalid`` rises only when a whole message is in the queue.

Minimum length
~~~~~~~~~~~~~~

Every reset must be asserted for at least 100 ns while the clocks run. It
must be seen by every synchronizer that it feeds, and every two-clock restart
handshake that it starts must have been raised. A two-flop synchronizer
captures an asynchronous edge within 3 cycles of its clock (one edge that may
miss it, then two flops). Where the domain is gated, the gate's reset
synchronizer on the ungated clock has four stages, so that the gate stays
open until the domain's own synchronizer has released. That synchronizer,
the gate's latch and the domain's own synchronizer take at most
5 + 1 + 3 = 9 cycles. A restart request reaches a gated far side through the
two-stage synchronizer of ``smp_active`` or ``core_active``, the latch and the
request's synchronizer, 3 + 1 + 3 = 7 cycles.

.. list-table::
   :header-rows: 1

   * - reset
     - longest chain
     - time
   * - ``rst_ring_n``
     - ring synchronizer, 3 x 10 ns
     - 30 ns
   * - ``rst_smp_n``
     - the lane's ring side, which clears ``clk_sel_b``, 3 x 10 ns (the
       sample side takes 9 x 1.356 = 12.2 ns, and the request to the FIFO
       read side then 7 x 1.0 = 7 ns)
     - 30 ns
   * - ``rst_core_n``
     - core side 9 x 1.0 ns, then the egress queue's read side
       7 x 2.56 ns
     - 27 ns
   * - ``rst_eth_n``
     - read side 9 x 2.56 ns, then the queue's write side 7 x 1.0 ns
     - 30 ns

The slowest clock, the 100 MHz ring clock, needs 30 ns to see a reset, and
no handshake takes longer to start. 100 ns leaves more than three times
that. The 100 ns in cycles of each clock:

==============  =========  =================
clock           period     cycles in 100 ns
==============  =========  =================
``clk_ring``    10.0 ns    10
``clk_sb``      1.356 ns   73.7
``clk_sa``      1.017 ns   98.3
``clk_core``    1.000 ns   100
``clk_eth``     2.560 ns   39.1
==============  =========  =================

The testbench applies each reset alone and all together at this length, from
a random start state, in mid-traffic and in each cycle of a transfer between
clocks, followed by an access in the first cycle after the reset.

Floorplan
---------

The outlines were fixed at RTL freeze from the synthesized areas, with every
flop counted at the size of its scan twin, and are held in the level's
settings (``CORE_SIZE``) from then on. The first estimates from the cell
counts gave a lane of 122 x 61 um and a top of about 250 x 325 um.

Lane outline
~~~~~~~~~~~~

The synthesized lane holds 4,186.8 um2 of cells, and the scan swap adds
555.7 um2, so 4,742.5 um2 are placed before the tree. At 56% utilization
this needs 8,469 um2, and at 2:1 the core is 130.1 x 65.1 um. Rounded up to
whole sites (0.054 um) and rows (0.27 um) it is 130.194 x 65.340 um (55.7%),
and the die with its 1.08 um margin is 132.354 x 67.500 um (8,934 um2).
Pins are placed by data flow.

=========  ==================================================================
edge       pins
=========  ==================================================================
west       ``smp_*`` (37), ``clk_smp``, ``clk_sel_b``, ``smp_active``
east       ``fifo_*`` (179), ``clk_core``, ``core_active``
north      ``ring_in_*`` (46), ``clk_ring``
south      ``ring_out_*`` (46), resets, ``scan_en``, ``scan_in``, ``scan_out``
=========  ==================================================================

The east edge is the densest. 181 pins at four M4 tracks apart (0.192 um)
take 35 um of its 65 um.

Top outline
~~~~~~~~~~~

The synthesized top holds 6,797.9 um2 of its own cells and 936.9 um2 of scan
growth, beside 45,286.0 um2 of macros: four lanes of 8,933.9 um2, twelve
banks and four queue memories (9,550.4 um2 together). The sum, 53,020.8 um2,
needs 101,963 um2 at 52%, and at 1:1.3 the core is 280.1 x 364.1 um. Rounded
up it is 280.098 x 364.230 um (52.0%), and the die with its 2.16 um margin
is 284.418 x 368.550 um (104,822 um2).

- A strip of top rows along the west edge, at most 10 um wide, holds the
  sample input registers and the four lane clock units. Its cells need only
  about 2 um of width, and at 10 um each register stays within 10 um of both
  its port and its lane pin. The strip's rows are shorter than 14 um beside a
  macro, where the flow's tap insertion skips a row, so the floorplan script
  places the strip's taps itself.
- The lanes form a column just east of the strip, lane 0 at the north, with
  channels of 8 um (at most 10 um). The column is 4 x 67.5 + 3 x 8 = 294 um
  tall, which leaves 70 um for the top's ring node at the north-west corner,
  above lane 0, and the reset and test logic to the south.
- The channel between the lanes and the banks holds each lane's core clock
  gate next to the lane's ``clk_core`` pin.
- The channels between lanes are placement blockages. They carry the ring hop
  from each lane's south edge to the next lane's north edge, straight across,
  and each lane's scan and reset nets, about 50, against about 160 M4
  tracks.
- East of the lanes the banks stand in two columns of six, which face each
  other across the crossbar and framer channel. The west column is mirrored
  so that its pins face east. Set 0 is the north 2 x 2 block, set 2 the south
  one. A column is 6 x 42.0 = 252 um tall.
- East of the banks the four queue memories form a column of 134 um, mirrored
  so that their pins face the egress logic and the east edge.

The bank queues came after the freeze, and the top is implemented from its
RTL on the held outline and floorplan. The scan-swapped netlist holds
12,517 um2 of cells beside the macros, 56.7% of the core, and the layout
checks hold the routed top to that figure within 4 points. Thirty groups of spare cells on a grid of 5 by 6 over the
standard-cell area (each a tie cell and 12 gates and flops, 390 cells and
54.24 um2 in all) are added after stitching, for later fixes in metal only.

The top's ports follow the data flow.

=========  ===============================================================
edge       ports
=========  ===============================================================
west       ``smp0_*`` at the north to ``smp3_*`` at the south, each beside
           its lane, and ``clk_sa``, ``clk_sb`` at mid-height
east       ``eth_*``, ``clk_eth``
north      ``ring_in_*``, ``ring_out_*`` and ``clk_ring`` at the ring node,
           ``clk_core`` above the crossbar and framer channel
south      ``rst_*_n``, ``scan_mode``, ``scan_en``, ``scan_in``,
           ``scan_out``, ``clk_scan``
=========  ===============================================================

From west to east, at freeze:

==============================================  ======
area                                            width
==============================================  ======
west strip                                      9.9 um
lane column                                     132.4 um
channel to the banks                            12 um
west bank column                                16.7 um
crossbar and framer channel                     30 um
east bank column                                16.7 um
gap to the queue                                12 um
queue column                                    8.4 um
egress logic and east pins                      42.0 um
core margins                                    4.3 um
total                                           284.4 um
==============================================  ======

The memories keep a 2 um halo. The rows of the crossbar channel and of the
egress logic are wider than 14 um and get their taps from the flow. Every
narrower gap with cells gets them from the floorplan script, and the others
are blocked.

Layers and power
~~~~~~~~~~~~~~~~

Lanes route on M1 to M6, the top on M1 to M7. The memories use M1 to M4, so
the top routes over them on M5 to M7, and over the lanes on M7 only. The
top's M7 power grid lands on the lanes' M6 straps.

Static IR drop is at most 3% per rail, split as 1% inside a lane and 2%
at the top, because the drops add along the path from the top's grid to a
lane's cells. The top carries the memories, 12 x 3 mW + 4 x 2 mW = 44 mW
(63 mA at 0.7 V), on top of the lanes' and its own cells' current. Its 2%
is 14 mV at 0.7 V.

The feed points are the straps of each level's top supply layer. The chip's
grid above M7 feeds the top along its M7 straps (10.8 um pitch), and the top
feeds each lane along the lane's M6 straps (5.4 um pitch) through the M6 to
M7 vias over the lane. The sign-off command's drop analysis feeds each level
at all of its top straps, so the drop of the chip's own grid above M7 is not
part of the figures, and the top's and a lane's drops add as planned above.

Scan
----

Scan ports are declared in the RTL, and the lanes' ``scan_out`` are tied low
there. Flops are swapped to ``SDFH`` cells after the floorplan and stitched
by location after global placement. There is one chain group per clock
domain and level. A lane's chains have at most 400 flops and the top's at
most 430. ASAP7's scan flops
have only a QN output, so every chain inverts at each flop, and the shift
simulation expects that parity.

A lane has 24 chains (room for about 9,600 flops) and the top 48. The
top's scan-swapped netlist holds 19,053 flops, 17,905 of them on
``clk_core`` in 42 chains of up to 427 flops. The top's
``scan_in`` and ``scan_out`` carry 144 chains, lane L's on 24 x L to
24 x L + 23 and the top's on 96 to 143. The stitch stage gives every clock
domain one chain and each further chain to the domain whose chains are
longest.

Memories in shift
~~~~~~~~~~~~~~~~~

The memories stay enabled during shift. ``scan_en`` opens the clock gates in
front of them, so the twelve banks and the four queue memories take
``clk_scan`` on every shift cycle, as the flops do. Their enables, write
enables, addresses and data come from flops on the chains (each bank's input
registers, and the queue's write and read state), so a memory reads or
writes at a random address in every shift cycle in which the shifted bits
set its enable.

- The contents are not preserved through shift. Function does not suffer,
  because the block uses a bank word or a queue row only after it has
  written it since the reset. A power-up reset after test (all four resets
  together) is enough, and the memories need no initialization.
- After shift the memory outputs are unknown to the pattern generator. The
  framer's row registers and the egress output and skid registers, which
  take the memories' read data, capture unknown values and must be masked,
  or the memories modelled as black boxes. Scan does not test the memories
  themselves.
- Every memory is clocked at the shift rate on random addresses, on top of
  every flop toggling with the shifted data. No run has measured power or IR
  drop in shift. The sign-off power and drop figures are for the mode A
  workload, and their memory part is only an estimate from the kit's
  placeholder views.
- The shift mode times the memory pins like register pins, at ``clk_scan``
  with the memories' 10% derate, and it met setup and hold at SS and FF in
  run r10.

Holding the memories idle in shift would need their enables gated with
``scan_en``, a change of the frozen RTL that is not made.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - target
     - bar
     - judged by
   * - setup, hold, slew, capacitance, port budgets
     - every mode at SS and FF
     - sign-off
   * - insertion delay
     - 590 ps (300 top, 260 lane, 30 reserve)
     - project script
   * - shift insertion delay, from ``clk_scan``
     - 1.0 ns at SS
     - project script, flat
   * - skew
     - 80 ps per domain within a level, 100 ps for ``clk_core`` across
       levels
     - project script, flat
   * - utilization at RTL freeze
     - lane 56% at 2:1, top 52% at 1:1.3
     - project script
   * - channels, strip
     - at most 10 um
     - project script
   * - SLVT share
     - at most 35% of cells
     - project script
   * - static IR drop
     - 1% in a lane, 2% at the top
     - sign-off
   * - throughput
     - ``lane_samples_per_cycle`` at least 1.0 (sign-off reads it as
       ``bench_lane_samples_per_cycle``)
     - sign-off goal from the mode A workload
   * - idle power
     - at most 15% of mode A full load, TT
     - project script from the bench's idle and sustained windows
   * - rate switch
     - 2 us, other lanes clean, no mux phase shorter than the faster
       source's
     - testbench on RTL and netlists

The throughput figure counts the samples offered in a fixed window at one per
lane cycle and later delivered intact, over 4 x the window's lane cycles. The
bench disables every AxC after the window and drains, so the figure is exactly
1.0 when nothing is lost (DR-10). The idle window starts after that drain.

Verification
------------

The self-checking top-level testbench is written from this specification
and Interface by someone other than the RTL's author. Its expected messages
come from the reference model's case files; in the runs whose chunking
depends on timing every message is decoded and compared with the samples
sent. The runs and their state on the RTL are listed in the testbench's own
note. The resets run is made three times, with seeds 1 to 3. The lane
clock is not visible at the ports, so the phase of each mux output is not
checked by this testbench.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=workload``
     - mode A sustained workload inside the envelope, throughput figure,
       activity for power, idle window after the drain
   * - ``+test=workload_b``
     - the same at rate B
   * - ``+test=tables``
     - a committed non-default code table and coefficient set indices
   * - ``+test=lowlevel``
     - a near-silent signal on lane 0 beside the workload
   * - ``+test=switch``
     - rate switches both ways on one lane with the others busy, 2 us
   * - ``+test=resets``
     - each reset alone and all together at 100 ns, random start state,
       offsets against crossings, access right after
   * - ``+test=config``
     - accesses to each lane and the top, refused writes, configuration
       during traffic
   * - ``+test=overflow``
     - back-pressure from the MAC, full lane FIFOs, interleave errors
   * - ``+test=framer``
     - the framer order case
   * - ``+test=same_signal``
     - the same signal on all lanes, disable and re-enable of single AxCs

The project's own scripts add a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, flat
timing across the hierarchy, and the targets above that sign-off does not
measure. Each finding of the design review and the test that covers it are
listed in Design review.
