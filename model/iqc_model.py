#!/usr/bin/env python3
import dataclasses
import os
import sys

# RATES AND LIMITS
RATE_A = 0
RATE_B = 1
AXC_MAX = 12
AXC_COUNT = (8, 12)
AXC_SPACING = (8, 12)
CHUNK_SAMPLES = (192, 96)
FIRST_CHUNK_SAMPLES = 32
LANES = 4
ORDER_DEFAULT = 1

WORD_BITS = 64
CHUNK_WORDS = 32
CHUNK_BITS = CHUNK_WORDS * WORD_BITS
CLOSE_MARGIN = 124
SAMPLE_BITS_MAX = 62
COEF_SHIFT = 14
TABLE_ENTRIES = 17
CODE_LENGTH_MAX = 15

# MESSAGE
MESSAGE_BYTES = 282
HEADER_BYTES = 26
BEAT_BYTES = 32
MESSAGE_BEATS = 9
LAST_BEAT_KEEP = 0x03FFFFFF
ETHERTYPE = 0xAEFE
ECPRI_REVISION = 0x10
ECPRI_IQ_DATA = 0x00
ECPRI_PAYLOAD = 264
SEQ_SUBSEQUENCE = 0x80

# BANKS
BANK_SETS = 3
BANKS = 12
BANK_ROWS = 256

# LANE REGISTERS
LANE_CTRL = 0x00
LANE_ENABLE = 0x01
LANE_COMMIT = 0x02
LANE_STATUS = 0x03
LANE_DROP_INPUT = 0x04
LANE_CHUNK_BAD = 0x05
LANE_STEP = 0x10
LANE_COEF_LO = 0x20
LANE_COEF_HI = 0x30
LANE_TABLE = 0x40

# TOP REGISTERS
TOP_MAC_DST_HI = 0x00
TOP_MAC_DST_LO = 0x01
TOP_MAC_SRC_HI = 0x02
TOP_MAC_SRC_LO = 0x03
TOP_PCID_BASE = 0x04
TOP_MSG_COUNT = 0x08
TOP_DROP_QUEUE = 0x09
TOP_DROP_NOBUF = 0x10
TOP_DROP_BAD = 0x14


# ARITHMETIC

def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_sample(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def unpack_sample(word):
    return signed16(word >> 16), signed16(word)


def predict(coefficients, history):
    total = sum(c * h for c, h in zip(coefficients, history))
    return sat16((total + (1 << (COEF_SHIFT - 1))) >> COEF_SHIFT)


def quantize(residual, step):
    bias = (1 << (step - 1)) if step > 0 else 0
    return sat16((residual + bias) >> step)


def reconstruct(prediction, level, step):
    return sat16(prediction + (level << step))


def category(level):
    return abs(level).bit_length()


def raw_bits(level, size):
    value = level if level > 0 else level - 1
    return value & ((1 << size) - 1)


def coefficient(value):
    """Real number to Q2.14, rounded to nearest."""
    scaled = round(value * (1 << COEF_SHIFT))
    if not -32768 <= scaled <= 32767:
        raise ValueError(f"coefficient {value} out of Q2.14 range")
    return scaled


# CODE TABLES

def default_table():
    table = [(2, 0x0), (2, 0x1), (3, 0x4), (3, 0x5), (3, 0x6), (4, 0xE),
             (5, 0x1E), (6, 0x3E), (7, 0x7E)]
    for size in range(9, 15):
        length = size - 1
        table.append((length, (1 << length) - 2))
    table += [(14, 0x3FFE), (14, 0x3FFF)]
    return table


def canonical_table(lengths):
    """Canonical prefix code for 17 code lengths, shortest codes first."""
    order = sorted(range(len(lengths)), key=lambda size: (lengths[size], size))
    table = [None] * len(lengths)
    code = 0
    previous = lengths[order[0]]
    for position, size in enumerate(order):
        length = lengths[size]
        if position:
            code = (code + 1) << (length - previous)
        previous = length
        table[size] = (length, code)
    return table


def table_word(entry):
    length, code = entry
    return (length << 16) | code


def table_entry(word):
    return (word >> 16) & 0xF, word & 0x7FFF


def table_errors(table):
    errors = []
    if len(table) != TABLE_ENTRIES:
        errors.append(f"{len(table)} entries instead of {TABLE_ENTRIES}")
    for size, (length, code) in enumerate(table):
        if not 1 <= length <= CODE_LENGTH_MAX:
            errors.append(f"category {size}: length {length} outside 1 to {CODE_LENGTH_MAX}")
        elif code >> length:
            errors.append(f"category {size}: code {code:#x} longer than {length} bits")
    for first, (length_a, code_a) in enumerate(table):
        for second, (length_b, code_b) in enumerate(table):
            if first == second or length_a > length_b or length_a < 1:
                continue
            if code_b >> (length_b - length_a) == code_a:
                errors.append(f"code of category {first} is a prefix of category {second}")
    return errors


# SAMPLE CODING

def code_sample(sample, history, coefficients, step, table):
    """Codes one (I, Q) sample and updates the history in place.

    Returns the bit fields as (value, length) pairs in stream order and the
    reconstructed sample."""
    fields = []
    reconstructed = []
    for component, value in enumerate(sample):
        past = history[component]
        prediction = predict(coefficients, past)
        level = quantize(value - prediction, step)
        rebuilt = reconstruct(prediction, level, step)
        size = category(level)
        length, code = table[size]
        fields.append((code & ((1 << length) - 1), length))
        fields.append((raw_bits(level, size), size))
        reconstructed.append(rebuilt)
        past.insert(0, rebuilt)
        past.pop()
    return fields, tuple(reconstructed)


# CHUNKS AND FIFO ENTRIES

@dataclasses.dataclass
class FifoEntry:
    axc: int
    seq: int
    index: int
    words: list
    close: bool = False
    bad: bool = False
    urgent: bool = False
    samples: int = 0
    step: int = 0
    table: int = 0
    coef_id: int = 0
    first: int = 0


@dataclasses.dataclass
class Chunk:
    lane: int
    axc: int
    count: int                  # AxC's chunk count since lane reset
    limit: int                  # sample count that forces the close
    step: int
    table_index: int
    table: list
    coefficients: tuple
    coef_id: int
    first: int
    urgent: bool
    order: int
    history: list = None
    inputs: list = dataclasses.field(default_factory=list)
    reconstructed: list = dataclasses.field(default_factory=list)
    sample_bits: list = dataclasses.field(default_factory=list)
    words: list = dataclasses.field(default_factory=list)
    partial: int = 0
    partial_bits: int = 0
    words_sent: int = 0
    bad: bool = False
    closed_by: str = ""

    def __post_init__(self):
        self.history = [[0] * self.order, [0] * self.order]

    @property
    def bits(self):
        return sum(self.sample_bits)

    @property
    def seq(self):
        return self.count & 3

    def padded_words(self):
        words = list(self.words)
        if self.partial_bits:
            words.append(self.partial << (WORD_BITS - self.partial_bits))
        return words


class Lane:
    """Register and chunk behaviour of one lane, without cycle timing.

    A rate switch is taken as instantaneous, and the FIFO never fills."""

    def __init__(self, index=0, order=ORDER_DEFAULT):
        if not 1 <= order <= 3:
            raise ValueError("ORDER must be 1 to 3")
        self.index = index
        self.order = order
        self.rate = RATE_A
        self.enable = 0
        self.steps = [0] * AXC_MAX
        self.coef_lo = [0] * AXC_MAX
        self.coef_hi = [0] * AXC_MAX
        self.coef_sets = [((0, 0, 0), 0)] * AXC_MAX
        self.tables = [default_table(), default_table()]
        self.current = 0
        self.committed_open = []
        self.drop_input = 0
        self.chunk_bad = 0
        self.open = [None] * AXC_MAX
        self.sample_number = [0] * AXC_MAX
        self.first_pending = [True] * AXC_MAX
        self.chunk_count = [0] * AXC_MAX
        self.last_cycle = [None] * AXC_MAX
        self.entries = []
        self.chunks = []

    # REGISTERS

    def active_mask(self, mask=None):
        mask = self.enable if mask is None else mask
        return mask & ((1 << AXC_COUNT[self.rate]) - 1)

    def table_busy(self):
        return any(chunk is self.open[chunk.axc] for chunk in self.committed_open)

    def write(self, address, data):
        """Applies a ring write. Returns False where the lane refuses it."""
        data &= 0xFFFFFFFF
        if address == LANE_CTRL:
            rate = data & 1
            if rate != self.rate:
                self.switch(rate)
        elif address == LANE_ENABLE:
            old = self.active_mask()
            self.enable = data & 0xFFF
            new = self.active_mask()
            for axc in range(AXC_MAX):
                bit = 1 << axc
                if new & bit and not old & bit:
                    self.restart_axc(axc)
                if old & bit and not new & bit:
                    self.close(axc, "disable")
        elif address == LANE_COMMIT:
            if self.table_busy():
                return False
            self.committed_open = [chunk for chunk in self.open if chunk is not None]
            self.current ^= 1
        elif LANE_STEP <= address < LANE_STEP + AXC_MAX:
            self.steps[address - LANE_STEP] = data & 0xF
        elif LANE_COEF_LO <= address < LANE_COEF_LO + AXC_MAX:
            self.coef_lo[address - LANE_COEF_LO] = data
        elif LANE_COEF_HI <= address < LANE_COEF_HI + AXC_MAX:
            axc = address - LANE_COEF_HI
            self.coef_hi[axc] = data & 0x7FFFF
            low = self.coef_lo[axc]
            coefficients = (signed16(low), signed16(low >> 16), signed16(data))
            self.coef_sets[axc] = (coefficients, (data >> 16) & 7)
        elif LANE_TABLE <= address < LANE_TABLE + TABLE_ENTRIES:
            if self.table_busy():
                return False
            self.tables[self.current ^ 1][address - LANE_TABLE] = table_entry(data)
        return True

    def read(self, address):
        if address == LANE_CTRL:
            return self.rate
        if address == LANE_ENABLE:
            return self.enable
        if address == LANE_STATUS:
            return self.current | (self.table_busy() << 1) | (self.rate << 3)
        if address == LANE_DROP_INPUT:
            return self.drop_input
        if address == LANE_CHUNK_BAD:
            return self.chunk_bad
        if LANE_STEP <= address < LANE_STEP + AXC_MAX:
            return self.steps[address - LANE_STEP]
        if LANE_COEF_LO <= address < LANE_COEF_LO + AXC_MAX:
            return self.coef_lo[address - LANE_COEF_LO]
        if LANE_COEF_HI <= address < LANE_COEF_HI + AXC_MAX:
            return self.coef_hi[address - LANE_COEF_HI]
        if LANE_TABLE <= address < LANE_TABLE + TABLE_ENTRIES:
            return table_word(self.tables[self.current ^ 1][address - LANE_TABLE])
        return 0

    # AXC STATE

    def restart_axc(self, axc):
        self.sample_number[axc] = 0
        self.first_pending[axc] = True

    def switch(self, rate):
        for axc in range(AXC_MAX):
            self.close(axc, "switch")
        self.rate = rate
        for axc in range(AXC_MAX):
            self.restart_axc(axc)
            self.last_cycle[axc] = None

    def sample_reset(self):
        """Reset of the sample side: open chunks are aborted without a close."""
        for axc in range(AXC_MAX):
            if self.open[axc] is not None:
                self.open[axc].closed_by = "abort"
                self.open[axc] = None
            self.restart_axc(axc)
            self.last_cycle[axc] = None

    def lose_last_entry(self):
        """Models a full FIFO at the latest entry: the entry is lost and its
        chunk is marked bad. A lost closing entry loses the close itself."""
        entry = self.entries.pop()
        chunk = self.open[entry.axc]
        if chunk is None or chunk.seq != entry.seq:
            chunk = next(closed for closed in reversed(self.chunks) if closed.axc == entry.axc)
        if not chunk.bad:
            self.chunk_bad = (self.chunk_bad + 1) & 0xFFFF
        chunk.bad = True
        return entry

    # SAMPLES

    def offer(self, axc, sample, cycle=None):
        """Presents one (I, Q) sample. Returns True if the lane accepts it."""
        enabled = axc < AXC_COUNT[self.rate] and (self.enable >> axc) & 1
        previous = self.last_cycle[axc] if axc < AXC_MAX else None
        early = cycle is not None and previous is not None and cycle - previous < AXC_SPACING[self.rate]
        if not enabled or early:
            self.drop_input = (self.drop_input + 1) & 0xFFFF
            return False
        self.last_cycle[axc] = cycle

        chunk = self.open[axc]
        if chunk is None:
            chunk = self.start_chunk(axc)
        last = bool(chunk.sample_bits) and CHUNK_BITS - chunk.bits < CLOSE_MARGIN

        fields, rebuilt = code_sample(sample, chunk.history, chunk.coefficients[:self.order],
                                      chunk.step, chunk.table)
        chunk.inputs.append(tuple(sample))
        chunk.reconstructed.append(rebuilt)
        chunk.sample_bits.append(sum(length for _, length in fields))
        self.sample_number[axc] = (self.sample_number[axc] + 1) & 0xFFFF

        completed = []
        for value, length in fields:
            chunk.partial = (chunk.partial << length) | value
            chunk.partial_bits += length
            if chunk.partial_bits >= WORD_BITS:
                spill = chunk.partial_bits - WORD_BITS
                completed.append(chunk.partial >> spill)
                chunk.partial &= (1 << spill) - 1
                chunk.partial_bits = spill
        chunk.words += completed

        if len(chunk.inputs) == chunk.limit:
            last = True
        if last:
            self.close(axc, "sample", completed)
        elif completed:
            self.push(chunk, completed, close=False)
        return True

    def start_chunk(self, axc):
        coefficients, coef_id = self.coef_sets[axc]
        first = self.first_pending[axc]
        chunk = Chunk(lane=self.index, axc=axc, count=self.chunk_count[axc],
                      limit=FIRST_CHUNK_SAMPLES if first else CHUNK_SAMPLES[self.rate],
                      step=self.steps[axc], table_index=self.current,
                      table=list(self.tables[self.current]), coefficients=coefficients,
                      coef_id=coef_id, first=self.sample_number[axc], urgent=first,
                      order=self.order)
        self.first_pending[axc] = False
        self.chunk_count[axc] += 1
        self.open[axc] = chunk
        return chunk

    def push(self, chunk, words, close):
        entry = FifoEntry(axc=chunk.axc, seq=chunk.seq, index=chunk.words_sent,
                          words=list(words), close=close, bad=chunk.bad, urgent=chunk.urgent)
        if close:
            entry.samples = len(chunk.inputs)
            entry.step = chunk.step
            entry.table = chunk.table_index
            entry.coef_id = chunk.coef_id
            entry.first = chunk.first
        chunk.words_sent += len(words)
        self.entries.append(entry)
        return entry

    def close(self, axc, reason, completed=()):
        """Closes the AxC's open chunk. The closing entry carries the word that
        the last sample completed, if any, and the padded partial word."""
        chunk = self.open[axc]
        if chunk is None:
            return None
        words = list(completed)
        if chunk.partial_bits:
            words.append(chunk.partial << (WORD_BITS - chunk.partial_bits))
        if reason in ("disable", "switch"):
            chunk.urgent = True
        chunk.closed_by = reason
        self.push(chunk, words, close=True)
        self.open[axc] = None
        self.chunks.append(chunk)
        return chunk


# BANK MAP AND FRAMER ORDER

def bank_set(lane, axc):
    return (axc + lane) % BANK_SETS


def half_buffer_row(lane, axc, half):
    return 16 * (4 * lane + axc // 3) + 8 * half


def bank_location(lane, axc, half, word):
    """Bank and row of word `word` of half-buffer `half` of the AxC."""
    bank = 4 * bank_set(lane, axc) + word % 4
    return bank, half_buffer_row(lane, axc, half) + word // 4


def framer_key(ready, open_words):
    """Sort key of a ready chunk: urgent first, then the fullest open
    half-buffer of its AxC, then the lowest 12 x L + a, then chunk order."""
    return (0 if ready.urgent else 1, -open_words.get((ready.lane, ready.axc), 0),
            AXC_MAX * ready.lane + ready.axc, ready.seq_id_count)


def framer_pick(ready_chunks, open_words):
    return min(ready_chunks, key=lambda ready: framer_key(ready, open_words)) if ready_chunks else None


# TOP

@dataclasses.dataclass
class TopChunk:
    lane: int
    axc: int
    fifo_seq: int
    seq_id: int
    seq_id_count: int
    half: int
    nobuf: bool
    received: int = 0
    urgent: bool = False
    header: FifoEntry = None


class Top:
    """Chunk control, bank store and message building of the top, without
    cycle timing. The caller decides when the framer takes a chunk."""

    def __init__(self):
        self.mac_dst = 0
        self.mac_src = 0
        self.pcid_base = 0
        self.msg_count = 0
        self.drop_queue = 0
        self.drop_nobuf = [0] * LANES
        self.drop_bad = [0] * LANES
        self.open = {}
        self.seq_count = {}
        self.next_half = {}
        self.waiting = {}
        self.ready = []
        self.banks = [[0] * BANK_ROWS for _ in range(BANKS)]

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == TOP_MAC_DST_HI:
            self.mac_dst = ((data & 0xFFFF) << 32) | (self.mac_dst & 0xFFFFFFFF)
        elif address == TOP_MAC_DST_LO:
            self.mac_dst = (self.mac_dst & ~0xFFFFFFFF) | data
        elif address == TOP_MAC_SRC_HI:
            self.mac_src = ((data & 0xFFFF) << 32) | (self.mac_src & 0xFFFFFFFF)
        elif address == TOP_MAC_SRC_LO:
            self.mac_src = (self.mac_src & ~0xFFFFFFFF) | data
        elif address == TOP_PCID_BASE:
            self.pcid_base = data & 0xFFC0
        return True

    def read(self, address):
        values = {TOP_MAC_DST_HI: self.mac_dst >> 32, TOP_MAC_DST_LO: self.mac_dst & 0xFFFFFFFF,
                  TOP_MAC_SRC_HI: self.mac_src >> 32, TOP_MAC_SRC_LO: self.mac_src & 0xFFFFFFFF,
                  TOP_PCID_BASE: self.pcid_base, TOP_MSG_COUNT: self.msg_count,
                  TOP_DROP_QUEUE: self.drop_queue}
        for lane in range(LANES):
            values[TOP_DROP_NOBUF + lane] = self.drop_nobuf[lane]
            values[TOP_DROP_BAD + lane] = self.drop_bad[lane]
        return values.get(address, 0)

    def count_bad(self, lane):
        self.drop_bad[lane] = (self.drop_bad[lane] + 1) & 0xFFFF

    def push(self, lane, entry):
        """Takes one lane FIFO entry. Returns the chunk if it became ready."""
        key = (lane, entry.axc)
        chunk = self.open.get(key)
        if chunk is not None and chunk.fifo_seq != entry.seq:
            if not chunk.nobuf:
                self.count_bad(lane)
            chunk = None
        if chunk is None:
            count = self.seq_count.get(key, 0)
            self.seq_count[key] = count + 1
            half = self.next_half.get(key, 0)
            nobuf = (lane, entry.axc, half) in self.waiting
            if nobuf:
                self.drop_nobuf[lane] = (self.drop_nobuf[lane] + 1) & 0xFFFF
            chunk = TopChunk(lane=lane, axc=entry.axc, fifo_seq=entry.seq, seq_id=count & 0xFF,
                             seq_id_count=count, half=half, nobuf=nobuf)
            self.open[key] = chunk

        if not chunk.nobuf:
            for offset, word in enumerate(entry.words):
                bank, row = bank_location(lane, entry.axc, chunk.half, entry.index + offset)
                self.banks[bank][row] = word
            chunk.received += len(entry.words)
        if not entry.close:
            return None

        del self.open[key]
        if chunk.nobuf:
            return None
        if entry.bad or chunk.received != entry.index + len(entry.words):
            self.count_bad(lane)
            return None
        chunk.urgent = entry.urgent
        chunk.header = entry
        self.waiting[(lane, entry.axc, chunk.half)] = chunk
        self.next_half[key] = chunk.half ^ 1
        self.ready.append(chunk)
        return chunk

    def restart(self, lane):
        """fifo_restart of a lane: every open chunk of the lane is dropped."""
        for key in [key for key in self.open if key[0] == lane]:
            if not self.open[key].nobuf:
                self.count_bad(lane)
            del self.open[key]

    def open_words(self):
        return {key: chunk.received for key, chunk in self.open.items() if not chunk.nobuf}

    def pick(self):
        return framer_pick(self.ready, self.open_words())

    def frame(self, chunk=None):
        """Frames a ready chunk (the framer's choice if none is given) and
        frees its half-buffer. Returns the message bytes."""
        chunk = self.pick() if chunk is None else chunk
        if chunk is None:
            return None
        self.ready.remove(chunk)
        del self.waiting[(chunk.lane, chunk.axc, chunk.half)]
        header = chunk.header
        used = header.index + len(header.words)
        words = []
        for word in range(CHUNK_WORDS):
            bank, row = bank_location(chunk.lane, chunk.axc, chunk.half, word)
            words.append(self.banks[bank][row] if word < used else 0)
        self.msg_count = (self.msg_count + 1) & 0xFFFFFFFF
        return build_message(self.mac_dst, self.mac_src, self.pcid_base, chunk.lane, chunk.axc,
                             chunk.seq_id, header.samples, header.step, header.table,
                             header.coef_id, header.first, words)


# MESSAGE

def build_message(mac_dst, mac_src, pcid_base, lane, axc, seq_id, samples, step, table,
                  coef_id, first, words):
    message = bytearray()
    message += mac_dst.to_bytes(6, "big")
    message += mac_src.to_bytes(6, "big")
    message += ETHERTYPE.to_bytes(2, "big")
    message += bytes([ECPRI_REVISION, ECPRI_IQ_DATA])
    message += ECPRI_PAYLOAD.to_bytes(2, "big")
    pc_id = (pcid_base & 0xFFC0) | (lane << 4) | axc
    message += pc_id.to_bytes(2, "big")
    message += bytes([seq_id & 0xFF, SEQ_SUBSEQUENCE, samples])
    message += bytes([(step << 4) | (table << 3) | coef_id])
    message += (first & 0xFFFF).to_bytes(2, "big")
    padded = list(words) + [0] * (CHUNK_WORDS - len(words))
    for word in padded:
        message += word.to_bytes(8, "big")
    assert len(message) == MESSAGE_BYTES
    return bytes(message)


def message_beats(message):
    """The 9 eth_tdata beats of a message, byte 0 of a beat in bits 7:0."""
    padded = message + bytes(MESSAGE_BEATS * BEAT_BYTES - len(message))
    return [int.from_bytes(padded[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)], "little")
            for beat in range(MESSAGE_BEATS)]


def beats_message(beats):
    data = b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)
    return data[:MESSAGE_BYTES]


def beat_keep(beat):
    return LAST_BEAT_KEEP if beat == MESSAGE_BEATS - 1 else 0xFFFFFFFF


def parse_header(message):
    if len(message) != MESSAGE_BYTES:
        raise ValueError(f"message of {len(message)} bytes")
    pc_id = int.from_bytes(message[18:20], "big")
    return {
        "mac_dst": int.from_bytes(message[0:6], "big"),
        "mac_src": int.from_bytes(message[6:12], "big"),
        "ethertype": int.from_bytes(message[12:14], "big"),
        "revision": message[14],
        "message_type": message[15],
        "payload": int.from_bytes(message[16:18], "big"),
        "pcid_base": pc_id & 0xFFC0,
        "lane": (pc_id >> 4) & 3,
        "axc": pc_id & 0xF,
        "seq_id": message[20],
        "subsequence": message[21],
        "samples": message[22],
        "step": message[23] >> 4,
        "table": (message[23] >> 3) & 1,
        "coef_id": message[23] & 7,
        "first": int.from_bytes(message[24:26], "big"),
    }


def header_errors(message, rate=None):
    header = parse_header(message)
    errors = []
    fixed = (("ethertype", ETHERTYPE), ("revision", ECPRI_REVISION),
             ("message_type", ECPRI_IQ_DATA), ("payload", ECPRI_PAYLOAD),
             ("subsequence", SEQ_SUBSEQUENCE))
    for name, value in fixed:
        if header[name] != value:
            errors.append(f"{name} {header[name]:#x} instead of {value:#x}")
    limit = CHUNK_SAMPLES[rate] if rate is not None else max(CHUNK_SAMPLES)
    if not 1 <= header["samples"] <= limit:
        errors.append(f"sample count {header['samples']} outside 1 to {limit}")
    if rate is not None and header["axc"] >= AXC_COUNT[rate]:
        errors.append(f"AxC {header['axc']} out of range for the rate")
    return errors


# CASES

@dataclasses.dataclass
class Case:
    name: str
    rate: int
    samples_per_axc: int
    enables: list                           # ENABLE mask of each lane
    ring_writes: list                       # (hop, address, data) in order
    samples: dict                           # (lane, axc) -> list of (I, Q)

    def enabled(self, lane):
        mask = self.enables[lane] & ((1 << AXC_COUNT[self.rate]) - 1)
        return [axc for axc in range(AXC_MAX) if mask >> axc & 1]


def run_case(case, order=ORDER_DEFAULT):
    """Runs a case under the stimulus rule of the case files, with a framer
    that takes every chunk as soon as it is ready. Returns the top, the
    lanes and the messages in framing order."""
    top = Top()
    lanes = [Lane(index, order) for index in range(LANES)]
    for hop, address, data in case.ring_writes:
        done = top.write(address, data) if hop == 0 else lanes[hop - 1].write(address, data)
        if not done:
            raise ValueError(f"ring write {hop}:{address:#x} refused")

    messages = []
    consumed = [0] * LANES

    def drain():
        for lane in lanes:
            while consumed[lane.index] < len(lane.entries):
                top.push(lane.index, lane.entries[consumed[lane.index]])
                consumed[lane.index] += 1
                while top.ready:
                    messages.append(top.frame())

    for lane in lanes:
        enabled = case.enabled(lane.index)
        rotation = max(len(enabled), AXC_SPACING[case.rate])
        for number in range(case.samples_per_axc):
            for position, axc in enumerate(enabled):
                sample = case.samples[(lane.index, axc)][number]
                if not lane.offer(axc, sample, number * rotation + position):
                    raise ValueError(f"lane {lane.index} dropped a sample of AxC {axc}")
        drain()
    for lane in lanes:
        lane.write(LANE_ENABLE, 0)
    drain()
    return top, lanes, messages


def expected_messages(case, order=ORDER_DEFAULT):
    """Every message of the case, ordered by lane, AxC and SEQ_ID."""
    _, _, messages = run_case(case, order)
    return sorted(messages, key=message_order)


def message_order(message):
    header = parse_header(message)
    return header["lane"], header["axc"], header["seq_id"], header["first"]


# FIGURES AND CHECKS

def bits_per_sample(messages, tables=None):
    """Figures of a stream of messages.

    coded: Huffman bits per sample; words: bits of the chunk words sent;
    message: 2,048 bits per message, the figure that the egress envelope
    (21.3 bits per sample at rate A) is stated in. `tables[lane][index]` is
    the code table of each lane and table index (all default if None)."""
    import iqc_decode
    chunks = []
    for message in messages:
        header = parse_header(message)
        table = tables[header["lane"]][header["table"]] if tables else default_table()
        chunks.append(iqc_decode.stream_bits(message, table))
    return stream_figures(chunks)


def stream_figures(chunks):
    """Figures of a stream given the coded bits of each sample of each chunk."""
    samples = sum(len(bits) for bits in chunks)
    figures = {"samples": samples, "messages": len(chunks), "coded": 0.0, "words": 0.0,
               "message": 0.0}
    if samples:
        words = sum(-(-sum(bits) // WORD_BITS) for bits in chunks)
        figures.update(coded=sum(map(sum, chunks)) / samples, words=words * WORD_BITS / samples,
                       message=len(chunks) * CHUNK_BITS / samples)
    return figures


def close_errors(chunks, rate, last_open=True):
    """Checks the close rules on the chunks of one AxC since its enable, in
    order. A chunk is any object with `first` and `sample_bits`. With
    `last_open` the last chunk may have closed early (by a disable)."""
    errors = []
    expected_first = 0
    for position, chunk in enumerate(chunks):
        bits = list(chunk.sample_bits)
        name = f"chunk {position}"
        if chunk.first != expected_first:
            errors.append(f"{name}: first sample {chunk.first}, expected {expected_first}")
        expected_first = (chunk.first + len(bits)) & 0xFFFF
        if not bits:
            errors.append(f"{name}: no samples")
            continue
        if max(bits) > SAMPLE_BITS_MAX:
            errors.append(f"{name}: a sample of {max(bits)} bits")
        if sum(bits) > CHUNK_BITS:
            errors.append(f"{name}: {sum(bits)} bits")
        limit = FIRST_CHUNK_SAMPLES if position == 0 else CHUNK_SAMPLES[rate]
        due = limit
        used = 0
        for number, size in enumerate(bits):
            if number and CHUNK_BITS - used < CLOSE_MARGIN:
                due = min(number + 1, limit)
                break
            used += size
        final = position == len(chunks) - 1
        if len(bits) > due:
            errors.append(f"{name}: {len(bits)} samples, must close after {due}")
        elif len(bits) < due and not (final and last_open):
            left = CHUNK_BITS - sum(bits[:-1])
            errors.append(f"{name}: closed after {len(bits)} samples with {left} bits left "
                          f"before the last")
    return errors


def fifo_errors(entries):
    """Checks the entry stream of one lane for word order and field ranges."""
    errors = []
    sent = {}
    for number, entry in enumerate(entries):
        expected = sent.get(entry.axc, 0)
        if entry.index != expected:
            errors.append(f"entry {number}: index {entry.index}, expected {expected}")
        if not 0 <= len(entry.words) <= 2 or entry.index > CHUNK_WORDS - 1:
            errors.append(f"entry {number}: index {entry.index} with {len(entry.words)} words")
        if entry.index + len(entry.words) > CHUNK_WORDS:
            errors.append(f"entry {number}: past word {CHUNK_WORDS - 1}")
        if not entry.close and len(entry.words) != 1:
            errors.append(f"entry {number}: {len(entry.words)} words without a close")
        sent[entry.axc] = 0 if entry.close else expected + len(entry.words)
    return errors


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def read_case(folder):
    name = os.path.basename(os.path.normpath(folder))
    params = read_hex(os.path.join(folder, "params.hex"))
    ring = read_hex(os.path.join(folder, "ring.hex"))
    words = read_hex(os.path.join(folder, "samples.hex"))
    rate, count = params[0], params[1]
    writes = [(word >> 40, (word >> 32) & 0xFF, word & 0xFFFFFFFF) for word in ring[1:1 + ring[0]]]
    samples = {}
    for lane in range(LANES):
        for axc in range(AXC_MAX):
            base = (lane * AXC_MAX + axc) * 1024
            samples[(lane, axc)] = [unpack_sample(word) for word in words[base:base + count]]
    return Case(name, rate, count, params[2:6], writes, samples)


def read_expect(folder):
    lines = read_hex(os.path.join(folder, "expect.hex"))
    count = lines[0]
    return [beats_message(lines[1 + MESSAGE_BEATS * index:1 + MESSAGE_BEATS * (index + 1)])
            for index in range(count)]


def configured_lanes(case, order=ORDER_DEFAULT):
    """Lanes as the case's ring writes leave them, before any sample."""
    lanes = [Lane(index, order) for index in range(LANES)]
    for hop, address, data in case.ring_writes:
        if hop:
            lanes[hop - 1].write(address, data)
    return lanes


def check_case(folder, order=ORDER_DEFAULT):
    """Checks a case folder against the model. Returns its figures and a list
    of problems."""
    import iqc_decode
    case = read_case(folder)
    messages = read_expect(folder)
    lanes = configured_lanes(case, order)
    tables = [lane.tables for lane in lanes]
    problems = []
    streams = {}
    for message in messages:
        header = parse_header(message)
        problems += header_errors(message, case.rate)
        lane = lanes[header["lane"]]
        coefficients, _ = lane.coef_sets[header["axc"]]
        try:
            decoded = iqc_decode.decode_message(message, tables[header["lane"]][header["table"]],
                                                coefficients, order)
        except iqc_decode.DecodeError as error:
            problems.append(f"lane {header['lane']} AxC {header['axc']} SEQ_ID "
                            f"{header['seq_id']}: {error}")
            continue
        streams.setdefault((header["lane"], header["axc"]), []).append(decoded)
    for key, chunks in sorted(streams.items()):
        chunks.sort(key=lambda chunk: chunk.seq_id)
        problems += [f"lane {key[0]} AxC {key[1]} {error}" for error in close_errors(chunks, case.rate)]
        decoded = [sample for chunk in chunks for sample in chunk.samples]
        if len(decoded) != case.samples_per_axc:
            problems.append(f"lane {key[0]} AxC {key[1]}: {len(decoded)} samples decoded")
    expected_keys = {(lane, axc) for lane in range(LANES) for axc in case.enabled(lane)}
    if set(streams) != expected_keys:
        problems.append("the messages do not cover exactly the enabled AxCs")
    if messages != expected_messages(case, order):
        problems.append("expect.hex differs from the model")
    figures = stream_figures([chunk.sample_bits for chunks in streams.values() for chunk in chunks])
    return figures, problems


def main(arguments):
    status = 0
    for folder in arguments:
        figures, problems = check_case(folder)
        print(f"{os.path.basename(os.path.normpath(folder))}: {figures['messages']} messages, "
              f"{figures['coded']:.2f} coded bits per sample, "
              f"{figures['message']:.2f} bits per sample in messages")
        for problem in problems:
            print(f"  {problem}")
        status |= bool(problems)
    return status


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    sys.exit(main(sys.argv[1:]))
