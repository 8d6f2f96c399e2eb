Bench record: settings at a chunk's end
=======================================

The top's mutant draw of run r16 left mutant 6 standing: in the predictor
of lane 1, bit 7 of the close flag held at 1 in the term
``sample[7] | close[7]`` of the settings tracker (``rtl/iqc_pred.sv``,
line 254). Release 1.0's draw proved it equivalent, but run r16's proof
ran out of time and it counted as a survivor.

In AxC 0's copy of the term the change is not equivalent. The packer's
notice that an AxC's next sample closes its chunk sets ``end_pending``. With the mutant, any later cycle in which
stage 7 holds an idle slot tagged with that AxC (idle slots carry AxC 0)
copies the configuration into the chunk's settings. The closing sample
then reads the new step, coefficients or table, while the header names
those of the chunk's start. At full rate the closing sample enters stage
0 one cycle after the notice and reads the old settings first, so none of
the existing runs could see the difference.

The new ``config_sparse`` part of the ``config`` run sends AxC 0 alone on
every lane, in every other slot (16 cycles apart), and writes ``STEP``
six times, three coefficient sets and one ``COMMIT`` inside its chunks.

Results
-------

Both builds use the testbench of this commit and the simulator of the
sign-off bench (seed 1). The change was applied to lane 1 only, in a
scratch copy of ``rtl/`` that was not committed.

.. list-table::
   :header-rows: 1

   * - RTL
     - run
     - result
     - simulated time
   * - as committed
     - ``config``
     - BENCH PASS
     - 32 us
   * - as committed
     - ``config_sparse``
     - BENCH PASS, 28 messages, 1,516 samples
     - 10 us
   * - term held at 1 in every AxC's copy, lane 1 only
     - ``config``
     - BENCH FAIL, six errors on lane 1
     - 30 us

Lines of the failing run::

  ERROR 24999.177 ns: lane 1 AxC 0 SEQ_ID 1 first sample 32 count 57 step 0 table 0 coef 0: decoded samples match none sent
  ERROR 25861.897 ns: lane 1 AxC 0 SEQ_ID 2 first sample 89 count 53 step 2 table 0 coef 1: decoded samples match none sent
  ERROR 26921.737 ns: lane 1 AxC 0 SEQ_ID 3 first sample 142 count 65 step 4 table 1 coef 1: sample 0 I: no code of the table at bit 0
  ERROR 28240.137 ns: lane 1 AxC 0 SEQ_ID 4 first sample 207 count 81 step 1 table 1 coef 2: decoded samples match none sent
  ERROR 29136.137 ns: lane 1 AxC 0 SEQ_ID 5 first sample 288 count 55 step 3 table 1 coef 2: decoded samples match none sent
  ERROR 30471.500 ns: lane 1 AxC 0 epoch 0: 311 of 385 samples never delivered, first at 32
  BENCH FAIL

The ``config`` run now ends at 32 us of simulated time, so the watchdog of
the runs other than ``framer`` moved from 40 us to 60 us. The other eleven
runs were repeated on the committed RTL and pass with their old simulated
times. The runs other than ``resets``, whose seeds 2 and 3 are in the
design description, also pass with bench seeds 2, 3 and 4.

The sign-off command's draw in run r19 still lists mutant 6 as a survivor.
The tracker's term is built once per AxC, twelve copies, and the mutant
holds one of them. The scratch copy above held the term in every copy, so
AxC 0's copy was among them, while the draw's mutant passes ``config`` in
the command's own run of it::

  run config, seed 1
  ...
  BENCH PASS

So the draw's mutant sits in the copy of another AxC. A slot with neither
a sample nor a close is tagged with AxC 0 by the input stage, except in
the first cycle of a sample reset, which also clears the pending end
notices, so for any AxC other than 0 the held term changes no reachable
cycle. Release 1.0's draw proved the mutant equivalent; in runs r16 and
r19 the proof ran out of time. The new part still closes a gap of the bench
for AxC 0, which no run had reached before.
