Interface
=========

This note defines what is seen at the ports and registers of ``iqc_top``
and of the hardened lane ``iqc_lane``. A testbench can be written from it
alone. Clocking, resets and the internal pipeline are in the specification.

Top ports
---------

Every data port is synchronous to the clock named in its row. The reset
and test inputs are asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``smpL_tdata`` (L = 0 to 3)
     - in
     - 32
     - ``clk_sa`` or ``clk_sb``
     - west
     - sample: I in [31:16], Q in [15:0], two's complement
   * - ``smpL_tuser``
     - in
     - 4
     - as above
     - west
     - AxC number of the sample
   * - ``smpL_tvalid``
     - in
     - 1
     - as above
     - west
     - sample present; there is no TREADY
   * - ``eth_tdata``
     - out
     - 256
     - ``clk_eth``
     - east
     - message bytes, byte 0 of a beat in [7:0]
   * - ``eth_tkeep``
     - out
     - 32
     - ``clk_eth``
     - east
     - one bit per byte
   * - ``eth_tlast``
     - out
     - 1
     - ``clk_eth``
     - east
     - last beat of a message
   * - ``eth_tvalid``
     - out
     - 1
     - ``clk_eth``
     - east
     - beat present
   * - ``eth_tready``
     - in
     - 1
     - ``clk_eth``
     - east
     - MAC takes the beat
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_hop[2:0]``,
       ``ring_in_addr[7:0]``, ``ring_in_data[31:0]``, ``ring_in_done``
     - in
     - 46
     - ``clk_ring``
     - north
     - ring word into the top's node
   * - ``ring_out_valid`` and the same fields
     - out
     - 46
     - ``clk_ring``
     - north
     - ring word after lane 3
   * - ``clk_core``, ``clk_sa``, ``clk_sb``, ``clk_eth``, ``clk_ring``,
       ``clk_scan``
     - in
     - 1 each
     -
     - by first load
     - clocks
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_eth_n``, ``rst_ring_n``
     - in
     - 1 each
     -
     - south
     - asynchronous resets, active low
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
     - south
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 144 each
     - ``clk_scan``
     - south
     - chains 0 to 95 belong to the lanes (24 each, lane L from 24 x L),
       96 to 143 to the top

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_smp``, ``clk_core``, ``clk_ring``
     - in
     - 1 each
     -
     - west, east, north
     - gated sample clock, gated core clock, ring clock
   * - ``rst_smp_n``, ``rst_core_n``, ``rst_ring_n``
     - in
     - 1 each
     -
     - south
     - raw resets, synchronized inside the lane
   * - ``smp_tdata``, ``smp_tuser``, ``smp_tvalid``
     - in
     - 32, 4, 1
     - ``clk_smp``
     - west
     - samples from the top's input registers
   * - ``fifo_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - an entry is at the head of the lane FIFO
   * - ``fifo_pop``
     - in
     - 1
     - ``clk_core``
     - east
     - the top takes the head entry in this cycle
   * - ``fifo_axc``, ``fifo_seq``, ``fifo_index``, ``fifo_words``
     - out
     - 4, 2, 5, 2
     - ``clk_core``
     - east
     - AxC, chunk sequence, word index of ``fifo_word0``, words held (0 to 2)
   * - ``fifo_word0``, ``fifo_word1``
     - out
     - 64 each
     - ``clk_core``
     - east
     - chunk words; ``fifo_word1`` is word index + 1
   * - ``fifo_close``, ``fifo_bad``, ``fifo_urgent``
     - out
     - 1 each
     - ``clk_core``
     - east
     - the entry closes the chunk; the chunk lost words; serve first
   * - ``fifo_samples``, ``fifo_step``, ``fifo_table``, ``fifo_coef_id``,
       ``fifo_first``
     - out
     - 8, 4, 1, 3, 16
     - ``clk_core``
     - east
     - chunk header fields, valid with ``fifo_close``
   * - ``fifo_restart``
     - out
     - 1
     - ``clk_core``
     - east
     - one-cycle pulse when the FIFO restarts empty after a reset
   * - ``ring_in_*``
     - in
     - 46
     - ``clk_ring``
     - north
     - ring word in
   * - ``ring_out_*``
     - out
     - 46
     - ``clk_ring``
     - south
     - ring word out
   * - ``clk_sel_b``
     - out
     - 1
     - ``clk_ring``
     - west
     - requested sample clock: 0 selects ``clk_sa``, 1 ``clk_sb``
   * - ``smp_active``
     - out
     - 1
     - none
     - west
     - the sample clock must run; an OR of flop outputs of several domains
   * - ``core_active``
     - out
     - 1
     - none
     - east
     - the lane's core clock must run; an OR of flop outputs of several domains
   * - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, in, out
     -
     - ``clk_scan``
     - south
     - scan; outputs are tied low in the RTL and stitched in the layout

The FIFO outputs come from flops. An entry is shown while ``fifo_valid``
is high and is removed by ``fifo_pop`` in a cycle in which ``fifo_valid``
is high. ``fifo_pop`` without ``fifo_valid`` has no effect.

Samples
-------

A lane takes a sample in every ``clk_smp`` cycle in which ``smp_tvalid`` is
high. At rate A the AxC numbers 0 to 7 are valid and each AxC can appear
once in 8 cycles. At rate B the numbers 0 to 11 are valid and each AxC can
appear once in 12 cycles. A sample is dropped and counted in
``DROP_INPUT`` when:

- its AxC is disabled,
- its AxC number is out of range for the rate,
- the same AxC was accepted fewer than 8 (A) or 12 (B) cycles before,
- the AxC's chunk close is still pending, or was issued fewer than 8 (A) or
  12 (B) cycles before (a re-enable right after a disable),
- the lane is in a switch, a reset or a reload.

The order of AxCs is free. An AxC's accepted samples are numbered from 0
by a 16-bit counter that restarts at 0 when the AxC is enabled, after a
switch, and after a reset of the sample side.

Coding
------

Each accepted sample is coded in the lane as follows, for I and Q
alike, with arithmetic on signed integers.

Prediction from the AxC's history ``h1`` (latest) to ``hN`` and its
coefficients ``c1`` to ``cN``, N = ``ORDER``, in Q2.14::

    p = sat16((c1*h1 + ... + cN*hN + 8192) >> 14)

Residual, quantizer with step s (0 to 15), and reconstruction::

    r  = x - p
    q  = sat16((r + (s > 0 ? 1 << (s - 1) : 0)) >> s)
    xr = sat16(p + (q << s))

``>>`` is an arithmetic shift and ``sat16`` clips to -32768 to 32767.
``xr`` enters the history. A chunk starts from a history of zeros.

The category of q is 0 for q = 0, else the bit length of ``|q|`` (1 to 16).
The raw bits are the low ``cat`` bits of q if q > 0, and of q - 1 if q < 0.
The code of the category comes from the code table in use. A sample is
written as code(I), raw(I), code(Q), raw(Q), each most significant bit
first, at most 62 bits.

The bits of a chunk fill 64-bit words from bit 63 down. The last word is
padded with zeros. A chunk holds at most 32 words (2,048 bits).

Code tables
-----------

There are two tables of 17 entries, one for each category. An entry holds
a code length of 1 to 15 and the code, right-aligned. Code bits above the
length are not sent, and ``TABLE[e]`` reads back as written. One table is
current and the other is the staging table, which ``TABLE[e]`` reads and
writes. A write to ``COMMIT`` makes the staging table current. Chunks that
are open at the commit keep their table to their close. Until they have
all closed, ``STATUS.TABLE_BUSY`` is set, and writes to ``TABLE[e]`` and
``COMMIT`` are refused. Both tables reset to this table:

.. list-table::
   :header-rows: 1

   * - category
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9 to 14
     - 15
     - 16
   * - length
     - 2
     - 2
     - 3
     - 3
     - 3
     - 4
     - 5
     - 6
     - 7
     - category - 1
     - 14
     - 14
   * - code
     - 0x0
     - 0x1
     - 0x4
     - 0x5
     - 0x6
     - 0xe
     - 0x1e
     - 0x3e
     - 0x7e
     - ones, then a zero
     - 0x3ffe
     - 0x3fff

The hardware does not check that a table is a prefix code.

Chunks
------

A chunk of an AxC starts with the first sample accepted while the AxC has
no open chunk. At its start the chunk takes the AxC's step, coefficient
set and coefficient set index, the current table, and the AxC's sample
number as its first sample number. These stay fixed to its close.

A sample is the last of its chunk when:

- after the AxC's previous sample fewer than 124 bits remained in the chunk,
- it is the 192nd (A) or 96th (B) sample of the chunk,
- it is the 32nd sample of the first chunk after an enable, a switch or a
  reset of the sample side, or of the first chunk after a first chunk that
  a lane FIFO restart aborted or whose first sample it dropped (its first
  sample number is then above 0).

A chunk also closes without a sample when its AxC is disabled, when the
lane switches rate, and when the sample side stops for a reload. Its
chunk sequence ``fifo_seq`` counts the AxC's chunks modulo 4.

A chunk closes only in these ways. The open chunk of an enabled AxC whose
samples stop therefore stays open until they resume or the AxC is
disabled (or the lane switches or reloads), and if it was begun before a
commit, ``TABLE_BUSY`` stays set as long.

The closing entry carries the number of samples, step, table, coefficient
set index and first sample number. ``fifo_urgent`` is set on a chunk that
a disable or switch closed, on the first chunk after an enable, a switch
or a reset of the sample side, and on the first chunk after a first chunk
that a lane FIFO restart aborted or whose first sample it dropped.

When an entry finds the FIFO full it is lost, and the AxC's open chunk is
marked bad (``fifo_bad`` at its close). A lost closing entry loses the
close itself. The top then sees the next chunk's sequence number and drops
the chunk that never closed.

Lane to top
-----------

The top keeps, for every lane and AxC, an open chunk with its sequence
number and a count of words received. An entry of a new sequence number
opens a chunk. If a chunk of that AxC was still open it is dropped and
counted in ``DROP_BAD``. A word with index w goes to its half-buffer at
word w, whatever arrived before. At the close the chunk is kept only if it
is not bad and exactly ``fifo_index + fifo_words`` words were received.
Otherwise it is dropped and counted in ``DROP_BAD``. ``fifo_restart``
drops every open chunk of the lane in the same way.

Each AxC has two half-buffers of 256 bytes, used in turn. A chunk that
opens while the AxC's next half-buffer still waits for the framer is
dropped with all its entries and counted in ``DROP_NOBUF``. The AxC tries
the same half-buffer again with its next chunk.

AxC a of lane L is stored in set (a + L) mod 3 of the banks. Its
half-buffer h starts at row 16 x (4 x L + a div 3) + 8 x h. Word w of a
chunk is in bank 4 x set + ((w + 2 x (L mod 2)) mod 4), at the
half-buffer's row plus w div 4. A framer read takes one row of all four banks of a set.

Bank access
~~~~~~~~~~~

A bank does one access a cycle. A framer read wins over every lane write.
Each lane queues its words in two queues of eight words, one for the even
and one for the odd bank positions (bank mod 2), and an entry leaves the
lane's FIFO once the queues of its words have room. The two words of an
entry go to the two queues and are written independently. Each queue offers
its oldest word of each set to that word's bank, so a read of one set holds
none of the lane's words for the other sets. The lanes that want the same
bank in a cycle are served round robin. A chunk is ready for the framer once every
word of its set queued up to its closing entry has been written.

Framer order
~~~~~~~~~~~~

The framer takes ready chunks one at a time, urgent chunks first. Among
the urgent chunks, and among the rest, it takes the chunk whose AxC's open
half-buffer holds the most words, an AxC without an open chunk, or whose
open chunk is being dropped for want of a half-buffer, counting as zero.
Ties go to the lowest 12 x L + a. An AxC's chunks are framed in the
order in which they closed, and an AxC counts as urgent while either of
its ready chunks is.

The framer starts a message only while the egress queue holds fewer than
14 messages (it counts whole messages, not rows), so it waits for room,
and the chunk's half-buffer is freed when its last row has been read. With
the MAC stalled, up to 15 messages are framed and not yet taken: 14 in the
queue and one whose last beat waits in the output registers. A message
starts at least 20 ``clk_core`` cycles after the one before it.

Message
-------

A message has 282 bytes in 9 beats of 32 bytes. The last beat holds 26
bytes, ``eth_tkeep`` = 0x03ffffff, and ``eth_tlast`` is high. Every other
beat has all 32 bytes. ``eth_tvalid`` never falls inside a message, and a
beat is taken in each cycle in which ``eth_tvalid`` and ``eth_tready`` are
high. Multibyte fields are big-endian.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - value
   * - 0 to 5
     - destination MAC
     - ``MAC_DST_HI[15:0]``, ``MAC_DST_LO[31:0]``
   * - 6 to 11
     - source MAC
     - ``MAC_SRC_HI[15:0]``, ``MAC_SRC_LO[31:0]``
   * - 12, 13
     - EtherType
     - 0xAE, 0xFE
   * - 14
     - eCPRI revision and flags
     - 0x10
   * - 15
     - eCPRI message type
     - 0x00 (IQ data)
   * - 16, 17
     - eCPRI payload size
     - 264
   * - 18, 19
     - PC_ID
     - ``{PCID_BASE[15:6], L[1:0], a[3:0]}``
   * - 20
     - SEQ_ID sequence number
     - AxC's chunk count at the top, modulo 256
   * - 21
     - SEQ_ID E bit and subsequence
     - 0x80
   * - 22
     - sample count
     - 1 to 192
   * - 23
     - step, table, coefficient set index
     - ``{step[3:0], table, coef_id[2:0]}``
   * - 24, 25
     - first sample number
     - 0 to 65535
   * - 26 to 281
     - chunk
     - word w, bits 63:56 first, at byte 26 + 8 x w; zero past the last word

The SEQ_ID count of an AxC advances for every chunk that the top opens,
so a dropped chunk leaves a gap. It restarts at 0 with the core reset.

Configuration ring
------------------

A ring word is ``valid``, ``write``, ``hop[2:0]``, ``addr[7:0]``,
``data[31:0]`` and ``done``. The ring runs from ``ring_in_*`` through the
top's node (hop 0), lanes 0 to 3 (hop 1 to 4), and a register to
``ring_out_*``, six ``clk_ring`` cycles in all. A node registers every
word, acts on a valid word whose hop is 0 and whose done is 0, and passes
every word on one cycle later with hop decremented modulo 8.

A node that acts on a read returns the register's value in ``data`` with
done set. A write stores ``data`` and returns with done set. A refused
write returns with done clear and changes nothing. Bits outside the listed
fields are ignored on write and read 0. A write to a read-only register
changes nothing and returns with done set. Reserved addresses read 0 and
ignore writes, with done set. A word that finds the node's ring side
in reset is lost, and ``ring_out_valid`` stays low during a ring reset.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ``RATE_B``: 0 for rate A, 1 for rate B. A change starts a switch.
       Refused while ``SWITCH_BUSY``.
   * - 0x01
     - ``ENABLE``
     - RW
     - 0
     - [11:0] one bit per AxC. Bits 8 to 11 act only at rate B. Refused
       where it would change a bit that has fallen and risen, or risen and
       fallen, in writes that reach the sample side together (below).
   * - 0x02
     - ``COMMIT``
     - W
     -
     - any write makes the staging table current. Refused while
       ``TABLE_BUSY``. Reads 0.
   * - 0x03
     - ``STATUS``
     - R
     -
     - [0] ``TABLE_CURRENT``, [1] ``TABLE_BUSY``, [2] ``SWITCH_BUSY``,
       [3] ``RATE_B_RUNNING``. A ring reset clears ``TABLE_CURRENT`` and
       sets ``TABLE_BUSY`` and ``SWITCH_BUSY``. ``RATE_B_RUNNING`` shows
       the rate that the sample side runs at.
   * - 0x04
     - ``DROP_INPUT``
     - R
     - 0
     - [15:0] samples dropped at the input, wrapping
   * - 0x05
     - ``CHUNK_BAD``
     - R
     - 0
     - [15:0] chunks marked bad for a full FIFO, wrapping
   * - 0x10 + a
     - ``STEP[a]``
     - RW
     - 0
     - [3:0] quantizer step of AxC a
   * - 0x20 + a
     - ``COEF_LO[a]``
     - RW
     - 0
     - [15:0] c1, [31:16] c2, staged
   * - 0x30 + a
     - ``COEF_HI[a]``
     - RW
     - 0
     - [15:0] c3 (used when ``ORDER`` is 3), [18:16] coefficient set index.
       A write loads ``COEF_LO[a]`` and ``COEF_HI[a]`` into the AxC's
       coefficient set together.
   * - 0x40 + e
     - ``TABLE[e]``
     - RW
     - default table
     - staging table entry e (0 to 16): [14:0] code, [19:16] length.
       Refused while ``TABLE_BUSY``.

Step, coefficient set and table take effect at the AxC's next chunk. A
write reaches the sample side within 7 ``clk_ring`` cycles after its word
returns, or, while ``SWITCH_BUSY`` is set, with the reload that ends the
switch or reset sequence. A chunk that starts later takes it. An
``ENABLE`` bit that rises starts the AxC afresh: its sample number is 0
and its first chunk holds 32 samples. An ``ENABLE`` bit that falls closes
the AxC's open chunk. Every accepted ``ENABLE`` write acts in the order
written, also in consecutive ring cycles. Writes that follow each other
within 4 ring cycles, or land during a switch or a reload, can reach the
sample side together. Of several writes to one ``STEP[a]`` or
``COEF_HI[a]`` among them only the last acts, and a chunk then never
starts with the earlier value.

After a ring reset, and so at power-up, ``TABLE`` and ``COMMIT`` writes
are refused until ``TABLE_BUSY`` clears, and ``CTRL`` writes until
``SWITCH_BUSY`` clears. ``TABLE_BUSY`` clears once no chunk on the
sample side uses table 1, but never for the first word that the lane acts
on after the reset. Where the sample side used table 1 before the reset,
this waits until it has taken the reset configuration and every chunk
begun with table 1 has closed. ``SWITCH_BUSY`` clears after that reload
(specification, Each reset alone).

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``MAC_DST_HI``
     - RW
     - 0
     - [15:0] bytes 0 and 1 of the message
   * - 0x01
     - ``MAC_DST_LO``
     - RW
     - 0
     - [31:0] bytes 2 to 5
   * - 0x02
     - ``MAC_SRC_HI``
     - RW
     - 0
     - [15:0] bytes 6 and 7
   * - 0x03
     - ``MAC_SRC_LO``
     - RW
     - 0
     - [31:0] bytes 8 to 11
   * - 0x04
     - ``PCID_BASE``
     - RW
     - 0
     - [15:6] upper PC_ID bits
   * - 0x08
     - ``MSG_COUNT``
     - R
     - 0
     - [31:0] messages whose last row the framer has passed to the egress
       queue, whether or not the queue kept it, wrapping
   * - 0x09
     - ``DROP_QUEUE``
     - R
     - 0
     - [15:0] messages lost to an egress queue restart that an Ethernet
       reset began, wrapping
   * - 0x10 + L
     - ``DROP_NOBUF[L]``
     - R
     - 0
     - [15:0] chunks of lane L dropped for want of a half-buffer
   * - 0x14 + L
     - ``DROP_BAD[L]``
     - R
     - 0
     - [15:0] chunks of lane L dropped as bad, unclosed, short or aborted

Counters are read from a copy that is at most 8 ``clk_ring`` cycles old.
``MSG_COUNT`` and ``DROP_QUEUE`` are cleared by ``rst_core_n`` alone, and an
Ethernet reset leaves them as they are. A message that an Ethernet reset
discards from the queue stays counted in ``MSG_COUNT`` and is also counted
in ``DROP_QUEUE``. The specification, Drops and counters, lists every case.
The MAC addresses and ``PCID_BASE`` reach the framer within 8 ``clk_ring``
cycles of their write, and a message takes them as they stand when its
first beat is built.
