Study: a chunk dropped for want of a half-buffer in same_signal
===============================================================

In the project's simulator ``same_signal`` fails at simulator seed 12 (and
at no other seed of 1 to 48) on the RTL of release 1.2, and it failed the
same way on release 1.1:

.. code-block:: text

   ERROR 5531.500 ns: lane 1 AxC 3 epoch 1: 32 of 231 samples never delivered, first at 0
   lane 1: DROP_INPUT 0 CHUNK_BAD 0 DROP_NOBUF 1 DROP_BAD 0

The sign-off command's simulator passes the run at every seed tried. We
traced the case with a probe bound into chunk control in a scratch copy of
the testbench file list.

Cause
-----

The run enables all 32 AxCs at once, so their urgent first chunks of 32
samples close within 8 ns and the framer takes them at its 20-cycle pace
for 640 ns. The first AxC cycle of the run is drawn 500 to 800 ns after the
traffic starts, inside that burst. At seed 12 the testbench stops lane 1
AxC 3 at 1516.6 ns, before its first chunk has been taken. All chunks of
the burst are urgent, so the framer orders them by the words of their AxC's
open half-buffer, and the stopped AxC falls behind the others and is passed
by every remaining chunk. Its second chunk closes at the disable with 30
samples, and the AxC is enabled again 315 ns after the stop. Its new first
chunk then reaches the top while both of its half-buffers are still ready:

.. code-block:: text

   PROBE 1284.6 CLOSE lane 1 AxC 3 half 0 seq 0 words 11 samples 32 urgent 1
   PROBE 1287.6 LANDED lane 1 AxC 3 half 0
   PROBE 1311.6 OPEN lane 1 AxC 3 seq 1 ok 1 next_half 1 halves READY FREE urgent 0
   PROBE 1516.6 SEND_MASK lane 1 AxC 3 0
   PROBE 1552.6 READYSET 1.3.0u/9 1.5.0u/10 1.7.0u/10 2.0.0u/10 2.1.0u/10 ...
   PROBE 1610.6 CLOSE lane 1 AxC 3 half 1 seq 1 words 10 samples 30 urgent 1
   PROBE 1613.6 LANDED lane 1 AxC 3 half 1
   PROBE 1831.6 SEND_MASK lane 1 AxC 3 1
   PROBE 1887.6 NOBUF lane 1 AxC 3 seq 2 index 0 words 1 close 0 urgent 1 next_half 0 halves READY READY
   PROBE 1912.6 TAKE lane 1 AxC 3 half 0 urgent 1
   PROBE 1920.6 FREE lane 1 AxC 3 half 0
   PROBE 1932.6 TAKE lane 1 AxC 3 half 1 urgent 1
   PROBE 1940.6 FREE lane 1 AxC 3 half 1

The framer took 33 chunks from 1292.6 to 1932.6 ns, exactly 20 ns apart,
in this order (lane.AxC):

.. code-block:: text

   0.2 0.0 0.1 0.3 0.6 0.4 0.5 1.0 1.1 1.4 1.6 0.7 1.2 2.0 2.4 3.0 3.4
   1.5 2.1 2.5 2.6 3.6 1.7 2.3 3.5 2.2 2.7 3.1 3.3 3.2 3.7 1.3 1.3

At the other seeds the AxC is stopped later, its first chunk is taken 14th
at 1552.6 ns, and its next chunk opens 368 to 783 ns after that take.
Outside the start burst a disable does not leave the AxC's older chunk
waiting: the chunk that the disable closes is urgent, and the framer then
takes the AxC's older ready chunk first, also as urgent.

The RTL follows the framer order of the interface. Among urgent chunks it
also orders by open words, which the interface leaves open, and this puts a
disabled AxC last. The per-AxC limit of the specification is stated for a
period without enables on other lanes, and this period holds 31 of them.
The workload of the period is also far above the envelope, because of the
short first chunks. The drop is therefore allowed by the specification, and
the defect is the testbench's expectation of no drop when an AxC cycles
inside the start burst.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - seed 12
   * - steady chunks at step 0 (87), coded and padded bits per sample
     - 21.06 and 21.74
   * - first chunks of 32 samples (34), coded and padded
     - 21.59 and 64.00
   * - chunks closed from 1283 to 1888 ns (33), padded
     - 64.1
   * - lane 1 AxC 3 chunk closed by the disable (30 samples), coded and padded
     - 21.3 and 68.3
   * - envelope at rate A, padded
     - 21.3
   * - service time S of the specification (32 x 24.48 ns)
     - 783 ns
   * - service of the stopped AxC's chunk, ready to taken
     - 625 ns (1287.6 to 1912.6 ns)
   * - its chunk ready to its chunk after next opening
     - 600 ns (1287.6 to 1887.6 ns)

The steady part of the run codes 21.7 bits per sample with padding, about
2% above the envelope at line rate. The testbench's egress drains a message
in 23.04 ns, so this part holds in simulation. It does not cause the drop.

.. list-table::
   :header-rows: 1

   * - run
     - first AxC cycle at 500 to 800 ns
     - at 1,000 to 1,800 ns (scratch)
   * - ``same_signal``, simulator seeds 1 to 48
     - seed 12 fails
     - all pass
   * - ``FIGURE cycles``
     - 29,142 (seed 12)
     - 29,212 to 30,662

Not checked
-----------

- The later draw was not run in the sign-off command's simulator, and it is
  not in the testbench, which still draws the first cycle at 500 to 800 ns.
- Release 1.1 was not traced again.
- The testbench's ``+seed=N`` does not change the draws of a test in the
  project's simulator. The logs of seed 1 are equal for ``+seed=1``, 15 and
  22. Each test runs in an ``initial`` block of its own, whose random
  generator the simulator seeds, and ``$urandom(seed)`` seeds only the main
  block. In that simulator only the simulator seed moves the draws. The
  sign-off command's simulator does take ``+seed=N``, as the seeds of
  design review R3-3 showed.
