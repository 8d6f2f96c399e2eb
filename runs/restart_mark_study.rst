Study: the packer's restart mark
================================

The lane's packer keeps one chunk state per AxC. A sample or close slot
reads its AxC's state into ``cur`` at one edge and writes the updated state
back at the next. Two other events set the state's bad flag directly: the
restart mark (``restart_bad``, every open chunk at ``wr_restart``, the end
of a lane FIFO restart) and the loss mark (``lost_bad``, an entry refused
while the FIFO is full). The specification's section Two-clock structures
requires every chunk that is open at any time during a restart to be
aborted.

Cause
-----

A mark set at the same edge that loads ``cur`` is not in ``cur``. One cycle
later the write-back stores ``~closing & cur.bad`` and clears the mark, and
the entry of that slot also leaves with ``bad`` low. This is design review
row R3-3. In ``same_signal`` the first chunk of AxC 4 starts 40 ns into a
core reset, and with some bench seeds its next sample is read exactly at
the edge of ``wr_restart``. The chunk is then delivered on every lane:

.. code-block:: text

   ERROR 7509.257 ns: lane 0 AxC 4 first sample 0: chunk open across the core reset at 7131 ns delivered
   ERROR 7532.297 ns: lane 1 AxC 4 first sample 0: chunk open across the core reset at 7131 ns delivered
   ERROR 7555.337 ns: lane 2 AxC 4 first sample 0: chunk open across the core reset at 7131 ns delivered
   ERROR 7578.377 ns: lane 3 AxC 4 first sample 0: chunk open across the core reset at 7131 ns delivered

Change
------

The state read now takes the marks that land at the same edge into
``cur.bad``:

.. code-block:: systemverilog

   cur <= axc_valid ? chunk[in_axc] : '0;
   cur.bad <= axc_valid & (chunk[in_axc].bad | restart_bad[in_axc] | lost_bad[in_axc]);

``cur.bad`` therefore equals the AxC's bad flag after that edge, so both
the write-back and the slot's entry keep the mark. The two mark vectors
are declared ahead of stage 0, and nothing else changes. Ports, pipeline
depth and the per-AxC registers stay as they are. The expression form was
chosen over an ``if`` so that the sign-off runs, which never hit the
hazard, leave no new line or branch uncovered.

We checked the other fields of the chunk state for the same hazard:

- ``open``, ``close_next``, ``index``, ``fill`` and ``samples`` are written
  by the write-back and by the datapath reset. That reset also clears
  ``sample1`` and ``close1``, so no write-back of a stale state follows it.
- ``first``, ``table_sel``, ``partial`` and ``number`` have the write-back
  as their only writer.
- ``seq`` is written at a close and cleared by the sample reset, which is
  part of the datapath reset (same argument as above).
- The input stage spaces slots of one AxC at least 8 cycles apart (12 at
  rate B), so ``cur`` never reads a state that is being written back at the
  same edge.
- A loss mark lands two edges after the write-back of the refused entry's
  slot, so with that spacing it cannot meet the next read of its AxC. The
  loss mark is still taken into ``cur`` so that the fix does not depend on
  the spacing.

Only the restart mark can reach the hazard today.

Results
-------

The simulator runs used the project's simulator with the bench's file list
(``make fifo-depth``'s list without the fill monitor). The Verilator runs
used the sign-off command's bench (``--only bench``), and for more seeds
its built bench was run again with ``+seed=N``. "Before" is the commit this
branch starts from.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - the 12 runs of the design description, simulator
     - all pass
     - all pass
   * - the 12 runs, sign-off bench (Verilator)
     - 20 of 20 items
     - 20 of 20 items, same figures
   * - ``config_sparse``, both simulators
     - pass
     - pass
   * - ``same_signal`` seeds 1 to 48, simulator
     - all pass
     - all pass
   * - ``same_signal`` seeds 1 to 48, Verilator
     - 15, 22, 25, 28 fail
     - all pass
   * - ``make fifo-depth``
     - ``fifo_lead`` open
     - ``fifo_lead`` open, table unchanged

In our simulator no seed of 1 to 48 hits the hazard, because its random
draws place the reset at other offsets. Its logs are equal before and after
for all 61 runs. In Verilator only the four failing seeds change, and each
then loses the chunk as the testbench expects (for seed 15, 406 messages
instead of 410 in the first part). Seeds 31 to 48 found no new failure.

Sign-off coverage and mutants (``--only coverage,mutants``) against run
r19:

.. list-table::
   :header-rows: 1

   * - figure
     - lane r19
     - lane after
     - top r19
     - top after
   * - lines covered
     - 99.66%
     - 99.66%
     - 99.84%
     - 99.84%
   * - branches covered
     - 95.72%
     - 95.72%
     - 97.05%
     - 97.05%
   * - mutants caught, all
     - 29 of 30
     - 29 of 30
     - 27 of 30
     - 27 of 30
   * - mutants caught, control
     - 18 of 20
     - 18 of 20
     - 20 of 20
     - 20 of 20

The survivors are the ones the document Testbench lists: bit 15 of the
next sample number, the table release count and the counter copy in the
mux phase in the lane, and mutants 4, 6 and 21 at the top.

Synthesis of the lane (``make synth LEVEL=iqc_lane``), with timing of the
netlists at SS in mode A with ideal clocks and no wires:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 26,209
     - 26,365 (+156)
   * - registers
     - 7,623
     - 7,623
   * - area (um2)
     - 4,186.0
     - 4,193.4 (+0.17%)
   * - synthesis estimate, worst slack
     - -97.5 ps
     - -72.9 ps
   * - setup slack into ``cur.bad``
     - +473.9 ps
     - +281.2 ps
   * - worst setup slack into ``cur``
     - +473.2 ps
     - +281.2 ps
   * - worst setup slack into the chunk states
     - +203.6 ps
     - +162.2 ps

The path into ``cur.bad`` now starts at ``sample1`` and runs through
``closing`` and the restart mark's exclusion of a closing chunk before the
AxC mux (676 ps arrival). It is the slowest path into ``cur``, but the lane's
worst paths are elsewhere (run r19 closed the routed lane at +50.9 ps).
The chunk states' worst endpoint is a ``partial`` bit, whose logic did not
change, so that difference is synthesis noise. The cell count moves by
more than the few gates of the change for the same reason.

Not checked
-----------

The lane is hardened and released, so this is a candidate for its next
release and was not taken through the layout. Not run: the flow from
floorplan on, the lane's abstract, equivalence, the netlist and
four-state checks, and the rest of the sign-off command. The loss mark's
forwarding is not reached by any run. Whether a chunk that starts in the
very cycle of ``wr_restart`` should also be aborted was not looked into.
The top's word count for a chunk that lost an entry remains reasoned, not
run.
