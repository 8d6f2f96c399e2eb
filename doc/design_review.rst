Design review
=============

The specification's review worked concrete cases through it before design
work. Rows DR-1 to DR-13 are the first round's findings, rows R2-1 to
R2-6 the cases of a second round on the changed design, row R3-1 a
finding against release 1.0 and rows R3-2 and R3-3 findings against
release 1.1. Every fix below is part of the specification as it stands. Runs named
``+test=...`` are runs of the top-level testbench on the RTL, at commit
c3e1d86 or later. Items that need a clock tree, routing or netlists ran in
``make signoff`` (run r10).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Port budgets count from the mean clock arrival at the top's own
       registers. With ``smp*`` captured inside the lane (about 560 ps) and
       only the mux flops at the top (about 130 ps), hold misses by about
       240 ps at FF on all 148 sample bits, and the port register rule fails.
     - serious
     - ``smp*`` are registered at the top in a west strip on each lane's
       gated clock, balanced to the lane's internal latency, so they set the
       mean.
     - sign-off items for hold and port budgets of ``smp*`` in ``mode_a``
       and ``mode_b`` at SS and FF, flat timing script (run r10; the top's
       sample registers are clocked ahead of the lane's instead, see the
       specification's Insertion delay and skew)
   * - DR-2
     - With the set chosen by AxC mod 3, AxC a of all four lanes shares one
       set. The same signal on every lane closes them together, the framer
       holds that set for 32 cycles or more, and each lane FIFO backs up by
       about 30 entries.
     - serious
     - Set (a + L) mod 3, row 16 x (4 x L + a div 3) + 8 x h. FIFO depth
       derived from the new worst wait.
     - ``+test=same_signal``, same signal on all lanes at about 21 bits per
       sample, peak FIFO fill and drops per lane printed (passes, no drops on any lane)
   * - DR-3
     - 31 AxCs at about 10 bits per sample close together and one AxC at 45
       bits per sample closes a chunk every 358 ns. Served in ready order, the
       fast AxC's half-buffer is freed after about 441 ns, and its chunk after
       next is dropped at an average of 11 bits per sample.
     - serious
     - The framer serves first the chunk whose AxC's open half-buffer is
       fullest. The specification states the per-AxC limit that remains.
     - ``+test=framer``, framer order case with no drops. A mutant that
       frames in ready order must be killed by it (passes; the run against a framer in ready order has not been tried)
   * - DR-4
     - A step write lands in mid-chunk, so the chunk mixes two steps under
       one header field and a waiting chunk goes out with the new step. A
       table written entry by entry is mixed for 170 ns and need not be a
       prefix code.
     - serious
     - Step and coefficients are taken at chunk start. The code table is
       double-buffered with a commit. The closing entry and the application
       header carry step and table index.
     - ``+test=config``, step, coefficient and whole-table writes at random
       times in traffic, every message decoded by the model from its header
       (passes)
   * - DR-5
     - After the last AxC is disabled the gate closes with about 16 samples
       in the pipeline and 8 open chunks frozen, which later go out mixed with
       new samples. A single disabled AxC never sends its last chunk.
     - serious
     - A disable closes the AxC's chunk in its next empty slot. An enable
       starts a new chunk from cleared history. Gates close only after the
       pipeline, packer and FIFO drain (``smp_active``).
     - ``+test=same_signal``, disable all and then one AxC at random points, step
       change, re-enable, every earlier sample delivered. ``+test=workload``,
       idle window after the drain (passes on the RTL; the workload run on
       the final netlists measures idle power in ``make req7``, run r10)
   * - DR-6
     - A rate switch or ``rst_smp_n`` alone resets the FIFO write pointer
       while the read side keeps its own. The synchronized Gray pointer jumps
       and stale entries reach the banks, and open chunks at the top never
       close. ``rst_eth_n`` alone restarts the egress mid-message.
     - serious
     - A reset of either side empties both together through a synchronized
       handshake. A switch drains the FIFO and never resets it. Open chunks
       are aborted, freed and counted. The egress restarts at a message
       boundary.
     - ``+test=resets``, each reset alone at 100 ns over every cycle offset
       of a pointer update and of a message, RTL and netlist, assertion that
       a synchronized pointer moves at most one bit a cycle (passes on the
       RTL and in the sign-off command's gate-level runs from seeds 1 to 3
       and all ones, run r10)
   * - DR-7
     - A rate switch wipes the sample-side configuration copies, a ring write
       inside the reset window is lost, and ``rst_ring_n`` alone returns
       ``clk_sel_b`` to A while the lane runs at B.
     - serious
     - The sample side reloads every register after a sample reset. A write
       during the reset is kept for the reload. ``clk_sel_b`` changes only
       inside the switch sequence. A ring reset alone disables every AxC
       through the disable and switch sequences.
     - ``+test=switch``, non-default settings across a one-write switch.
       ``+test=resets``, a ring write in every cycle of the reset window,
       ``rst_ring_n`` alone with lanes at B, four-state simulation after each
       reset (both pass, run r10)
   * - DR-8
     - A chunk closed only when full takes 2.6 us at 12 bits per sample at
       B, and 15.7 us for a nearly silent carrier, before any framing. The
       rate switch misses 2 us.
     - serious
     - A chunk also closes at 192 (A) or 96 (B) samples, and the first chunk
       after an enable, switch or reset at 32. The 2 us is measured from the
       ring write to each AxC's first message at ``eth_tdata``.
     - ``+test=switch``, both ways, low-level signal on the switched lane and
       the workload on the others, RTL and netlist, time printed (passes on
       the RTL and on the final netlists in ``make req6``: 1.12 us from A to
       B, 0.79 us from B to A)
   * - DR-9
     - The lanes are one netlist without an identity input, so a write to
       lane 2 reaches all lanes or none.
     - serious
     - Hop-count addressing. A node acts on a word whose count is zero and
       decrements the count of every word it passes on.
     - ``+test=config``, a different value in one register of each lane, read
       back. ``+test=switch`` checks the untouched lanes (passes)
   * - DR-10
     - Delivered samples per lane cycle can never exceed 1.0, and open chunks
       at the end of a run hold about 380 samples per lane, so a correct design
       reads 0.99 against a goal of 1.0.
     - serious
     - The figure counts samples offered in a fixed window and delivered
       after the bench disables every AxC and drains. It is exactly 1.0 when
       nothing is lost. The goal is unchanged.
     - ``+test=workload``, figure printed for two window lengths (passes, 1.0000 for both windows)
   * - DR-11
     - One lane at about 60 bits per sample fills its FIFO in mid-chunk, a
       word is lost and a short chunk goes out as intact.
     - minor
     - An entry that finds the FIFO full marks the open chunk bad, and the
       top drops and counts it at its close.
     - ``+test=overflow``, no short message, drop counters equal to the
       chunks lost (passes)
   * - DR-12
     - With ``scan_en`` = 1 by case analysis, static timing passes no edge
       through an ASAP7 gate with its test enable high, so the flow repairs
       no shift hold behind gates.
     - minor
     - The flow's shift SDC leaves ``scan_en`` free. Only sign-off's
       ``shift`` mode sets it.
     - ``check_setup -unclocked`` in the flow's shift mode lists no gated
       register. Sign-off shift hold at FF after routing (+16.2 ps in the
       lane, +9.5 ps at the top, run r10)
   * - DR-13
     - The locked cell limits are twice the estimates, and the size check
       allows 1.5 times that.
     - minor
     - None. The locked figure is a ceiling that synthesis settings alone can
       move by half. The planned size is held by counting cells at the first
       synthesis and by ``ORDER``, and the outline is fixed at RTL freeze
       from synthesized areas.
     - cell counts of the first synthesis in the runs table (done, runs table run r01)
   * - R2-1
     - An entry lost to a full FIFO can be a closing entry. The next chunk's
       words then merge into the old chunk, which goes out as one.
     - serious
     - Entries carry a 2-bit chunk sequence and a word index. The top drops
       a chunk whose successor's sequence arrives before its close, places
       words by index, and keeps a chunk only if it is not bad and exactly
       index plus words words arrived.
     - ``+test=overflow``, FIFO full on a closing entry, no merged message,
       counters checked (passes)
   * - R2-2
     - A write to the next code table after a commit corrupts chunks that
       are still coded with the old table, which is now the staging table.
     - serious
     - ``TABLE_BUSY`` from a commit until every chunk that started with the
       old table has closed. ``TABLE`` writes and ``COMMIT`` are refused
       meanwhile (done clear).
     - ``+test=config``, table writes and commits right after a commit, during
       traffic (passes)
   * - R2-3
     - ``rst_core_n`` never reaches the FIFO write side of a lane whose
       sample clock is gated off, so the two sides restart apart.
     - serious
     - A reset of either side keeps both clocks running until both sides
       have restarted. Every gate opens while its own reset is asserted.
     - ``+test=resets``, each reset alone with every AxC of a lane disabled
       and its gate closed (passes, run r10)
   * - R2-4
     - A rate switch misses 2 us, because the switched lane's first chunks
       find no free half-buffer while the other lanes are busy.
     - serious
     - Chunks closed by a disable or switch, and the first chunks after an
       enable, switch or reset, are urgent and framed first.
     - ``+test=switch``, switch with the other lanes at the envelope
       (passes, with the three other lanes near 18 bits per sample)
   * - R2-5
     - The receiver cannot tell which coefficients a chunk used.
     - serious
     - A 3-bit coefficient set index, written with the coefficients in
       ``COEF_HI``, latched at chunk start and sent in the application header.
     - ``+test=config``, coefficient changes during traffic, decoded by the
       model from the header (passes)
   * - R2-6
     - After a dropped chunk the receiver cannot place later samples in time.
     - serious
     - The application header carries the chunk's first sample number, a
       16-bit count of the AxC's accepted samples.
     - ``+test=overflow``, samples placed by first sample number after drops
       (passes)
   * - R3-1
     - Messages start 15 cycles apart, and a lane's FIFO is read in order,
       so reads can close the head's set for 8 cycles in every 15. With the
       same signal on the AxCs of one set and their chunks in step, the four
       lanes' heads also want one bank after each read. A lane FIFO then
       loses entries inside the envelope (8.2 entries derived; 39 entries
       lost on three lanes in ``fifo_worst``).
     - serious
     - Message starts at least 20 cycles apart, and word w of an odd lane
       in bank (w + 2) mod 4 of its set. Weighed against the framer order's per-AxC
       limit (DR-3: the ``framer`` run delivers every chunk; 23 cycles lost
       one), the egress pace (the queue still fills, since it drains one
       message per 23.04 ns), requirements 6 and 7, and throughput (no
       change in the workload runs). Each change alone still filled a FIFO.
     - ``+test=fifo_worst`` (fails on release 1.0, passes with the fix),
       also the last part of ``+test=same_signal`` in the sign-off list, and
       ``make fifo-depth``: highest occupancy 6 of 8 inside the envelope,
       4 in ``fifo_worst``
   * - R3-2
     - R3-1's fix with the lanes out of step: lanes 1 and 3 whose chunks
       lead those of lanes 0 and 2 by about two words (modulo 4) want their
       bank again, and all twelve chunks of a set can write one bank for a
       word period. 13 entries lost on lanes 1 and 3 at a lead of 207
       cycles on bank set 1.
     - serious
     - A fixed bank offset per lane or AxC only moves the case to another
       lead, so the crossbar stops writing a lane's entries in order. Each
       lane has one queue of eight words per bank parity, which offers each
       set's oldest word to its bank, so a framer read holds only words of
       its own set, and each AxC has a fence, so that a chunk is ready only
       once all its words are written (specification, Lane FIFO depth).
       The top is implemented from its RTL on the held floorplan.
     - ``+test=fifo_lead`` and the ``+odd_lead`` sweep of ``fifo_worst``
       (fail on release 1.1, pass with the queues: peaks 3 3 2 3 and
       nothing lost in 2,103 runs), and ``make fifo-depth``
   * - R3-3
     - A chunk that opens during a lane FIFO restart must be aborted. The
       packer marks every open chunk bad in the cycle after the restart
       ends, but its state update for a sample writes back the chunk state
       that it read a cycle earlier. A sample of that AxC in the next cycle
       therefore clears the mark, and the chunk is delivered.
     - minor (the delivered chunk's entries were all written after the
       restart; a chunk that lost an entry should still be dropped by the
       top's word count, which is reasoned from the RTL and not run)
     - A restart aborts every chunk that is open during it. The packer
       clears the chunk's state in every cycle of the restart and writes no
       entry for a slot that met it, and the predictor starts the AxC's
       next chunk from a cleared history (specification, Two-clock
       structures).
     - ``+test=same_signal +seed=15`` (also seeds 22, 25 and 28 of 1 to
       30; fail on release 1.1, pass with the fix, as do seeds 1 to 30 and
       simulator seeds 1 to 48 with the bank queues), and the checks
       after the core resets of ``resets`` and ``same_signal``
