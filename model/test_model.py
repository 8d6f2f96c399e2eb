#!/usr/bin/env python3
import dataclasses
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import iqc_decode  # noqa: E402
import iqc_model  # noqa: E402
from iqc_model import RATE_A, RATE_B, Lane, Top  # noqa: E402

CASES_FOLDER = os.path.normpath(gen_cases.CASES_FOLDER)


def configured_lane(rate=RATE_A, enable=0xFF, step=0, coefficients=(0, 0, 0), coef_id=0,
                    order=iqc_model.ORDER_DEFAULT, table=None):
    lane = Lane(0, order)
    lane.write(iqc_model.LANE_CTRL, rate)
    if table is not None:
        for size, entry in enumerate(table):
            lane.write(iqc_model.LANE_TABLE + size, iqc_model.table_word(entry))
        lane.write(iqc_model.LANE_COMMIT, 1)
    for axc in range(iqc_model.AXC_MAX):
        c1, c2, c3 = coefficients
        lane.write(iqc_model.LANE_STEP + axc, step)
        lane.write(iqc_model.LANE_COEF_LO + axc, (c1 & 0xFFFF) | ((c2 & 0xFFFF) << 16))
        lane.write(iqc_model.LANE_COEF_HI + axc, (c3 & 0xFFFF) | (coef_id << 16))
    lane.write(iqc_model.LANE_ENABLE, enable)
    return lane


def noise(count, amplitude, seed):
    generator = random.Random(seed)
    return [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
            for _ in range(count)]


def feed(lane, axc, samples):
    for sample in samples:
        lane.offer(axc, sample)


def frame_all(lanes):
    top = Top()
    messages = []
    for lane in lanes:
        for entry in lane.entries:
            top.push(lane.index, entry)
            while top.ready:
                messages.append(top.frame())
    return top, messages


# ARITHMETIC

class Arithmetic(unittest.TestCase):

    def test_saturation(self):
        self.assertEqual(iqc_model.sat16(40000), 32767)
        self.assertEqual(iqc_model.sat16(-40000), -32768)
        self.assertEqual(iqc_model.sat16(-5), -5)

    def test_prediction(self):
        # (28672 * 1000 - 13107 * 900 + 8192) >> 14 = 16883892 >> 14
        self.assertEqual(iqc_model.predict((28672, -13107), (1000, 900)), 1030)
        self.assertEqual(iqc_model.predict((16384,), (-3,)), -3)
        self.assertEqual(iqc_model.predict((8192,), (-1,)), 0)
        self.assertEqual(iqc_model.predict((8192,), (-3,)), -1)
        self.assertEqual(iqc_model.predict((32767, 32767), (32767, 32767)), 32767)

    def test_quantizer(self):
        self.assertEqual(iqc_model.quantize(5, 1), 3)
        self.assertEqual(iqc_model.quantize(-5, 1), -2)
        self.assertEqual(iqc_model.quantize(-6, 2), -1)
        self.assertEqual(iqc_model.quantize(-2, 2), 0)
        self.assertEqual(iqc_model.quantize(70000, 0), 32767)
        self.assertEqual(iqc_model.quantize(-65535, 0), -32768)
        self.assertEqual(iqc_model.reconstruct(30000, 2, 13), 32767)
        self.assertEqual(iqc_model.reconstruct(-100, -3, 4), -148)

    def test_category_and_raw_bits(self):
        cases = [(0, 0, 0), (1, 1, 1), (-1, 1, 0), (-2, 2, 1), (3, 2, 3), (5, 3, 5),
                 (-5, 3, 2), (255, 8, 255), (-32768, 16, 0x7FFF), (32767, 15, 0x7FFF)]
        for level, size, raw in cases:
            self.assertEqual(iqc_model.category(level), size, level)
            self.assertEqual(iqc_model.raw_bits(level, size), raw, level)

    def test_coefficient(self):
        self.assertEqual(iqc_model.coefficient(1.75), 28672)
        self.assertEqual(iqc_model.coefficient(-0.8), -13107)
        self.assertEqual(iqc_model.coefficient(0.95), 15565)
        with self.assertRaises(ValueError):
            iqc_model.coefficient(2.0)


# CODE TABLES

class Tables(unittest.TestCase):

    def test_default_table(self):
        lengths = [2, 2, 3, 3, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 14]
        codes = [0x0, 0x1, 0x4, 0x5, 0x6, 0xE, 0x1E, 0x3E, 0x7E, 0xFE, 0x1FE, 0x3FE, 0x7FE,
                 0xFFE, 0x1FFE, 0x3FFE, 0x3FFF]
        self.assertEqual(iqc_model.default_table(), list(zip(lengths, codes)))
        self.assertEqual(iqc_model.table_errors(iqc_model.default_table()), [])

    def test_table_errors(self):
        table = iqc_model.default_table()
        table[3] = (2, 0x1)
        self.assertTrue(iqc_model.table_errors(table))
        table = iqc_model.default_table()
        table[16] = (16, 0xFFFF)
        self.assertTrue(iqc_model.table_errors(table))
        table = iqc_model.default_table()
        table[16] = (0, 0)
        self.assertTrue(iqc_model.table_errors(table))
        table = iqc_model.default_table()
        table[5] = (3, 0xE)
        self.assertTrue(iqc_model.table_errors(table))

    def test_canonical_table(self):
        table = gen_cases.custom_table()
        self.assertEqual(iqc_model.table_errors(table), [])
        self.assertEqual(max(length for length, _ in table), iqc_model.CODE_LENGTH_MAX)
        self.assertNotEqual(table, iqc_model.default_table())
        kraft = sum(2.0 ** -length for length, _ in table)
        self.assertLessEqual(kraft, 1.0)

    def test_register_format(self):
        self.assertEqual(iqc_model.table_word((14, 0x3FFE)), 0xE3FFE)
        self.assertEqual(iqc_model.table_entry(0xE3FFE), (14, 0x3FFE))


# CODING AND DECODING

class Coding(unittest.TestCase):

    def test_hand_coded_chunk(self):
        lane = configured_lane(enable=1)
        feed(lane, 0, [(1, -1), (0, 5)])
        lane.write(iqc_model.LANE_ENABLE, 0)
        # 01 1 | 01 0 | 00 | 101 101 = 14 bits
        self.assertEqual(lane.chunks[0].padded_words(), [0x68B4000000000000])
        _, messages = frame_all([lane])
        self.assertEqual(messages[0][26:34], bytes.fromhex("68b4000000000000"))
        self.assertEqual(messages[0][34:], bytes(248))

    def test_round_trip(self):
        generator = random.Random(7)
        tables = (iqc_model.default_table(), gen_cases.custom_table())
        for order in (1, 2, 3):
            for step in range(16):
                coefficients = tuple(generator.randint(-32768, 32767) for _ in range(3))
                table = tables[step % 2]
                lane = configured_lane(enable=1, step=step, coefficients=coefficients,
                                       order=order, table=table if step % 2 else None)
                amplitude = generator.choice((3, 300, 32767))
                feed(lane, 0, noise(300, amplitude, step + 16 * order))
                lane.write(iqc_model.LANE_ENABLE, 0)
                _, messages = frame_all([lane])
                for chunk, message in zip(lane.chunks, messages):
                    decoded = iqc_decode.decode_message(message, table, coefficients, order)
                    self.assertEqual(decoded.samples, chunk.reconstructed, (order, step))
                    self.assertEqual(decoded.sample_bits, chunk.sample_bits)
                    self.assertEqual(decoded.first, chunk.first)
                    self.assertEqual(decoded.step, step)

    def test_lossless_and_error_bound(self):
        for step in (0, 3, 7):
            coefficients = (iqc_model.coefficient(1.75), iqc_model.coefficient(-0.8), 0)
            lane = configured_lane(enable=1, step=step, coefficients=coefficients)
            samples = gen_cases.lane_signal(gen_cases.resonance(1.75, -0.8, 200), 0, 0, 400)
            feed(lane, 0, samples)
            for chunk in lane.chunks:
                for original, rebuilt in zip(chunk.inputs, chunk.reconstructed):
                    for x, xr in zip(original, rebuilt):
                        self.assertLessEqual(abs(x - xr), (1 << step) >> 1)

    def test_order_three_uses_c3(self):
        samples = noise(100, 2000, 3)
        results = []
        for c3 in (0, 4096):
            lane = configured_lane(enable=1, step=2, coefficients=(8192, 4096, c3), order=3)
            feed(lane, 0, samples)
            results.append(lane.chunks[0].reconstructed)
        self.assertNotEqual(results[0], results[1])
        lane = configured_lane(enable=1, step=2, coefficients=(8192, 4096, 4096), order=2)
        feed(lane, 0, samples)
        self.assertEqual(lane.chunks[0].reconstructed, results[0])

    def test_corrupt_message_is_caught(self):
        lane = configured_lane(enable=1, step=2)
        feed(lane, 0, noise(32, 100, 5))
        _, messages = frame_all([lane])
        damaged = bytearray(messages[0])
        damaged[-1] = 1
        with self.assertRaises(iqc_decode.DecodeError):
            iqc_decode.decode_message(bytes(damaged), iqc_model.default_table(), (0, 0, 0))


# CHUNK RULES

class Chunks(unittest.TestCase):

    def test_first_and_full_chunks(self):
        for rate, limit in ((RATE_A, 192), (RATE_B, 96)):
            lane = configured_lane(rate=rate, enable=1)
            feed(lane, 0, [(0, 0)] * 500)
            lane.write(iqc_model.LANE_ENABLE, 0)
            counts = [len(chunk.inputs) for chunk in lane.chunks]
            rest = 500 - 32 - limit * ((500 - 32) // limit)
            self.assertEqual(counts, [32] + [limit] * ((500 - 32) // limit) + [rest])
            self.assertEqual([chunk.first for chunk in lane.chunks][:3], [0, 32, 32 + limit])
            self.assertEqual(lane.chunks[-1].closed_by, "disable")
            self.assertEqual(iqc_model.close_errors(lane.chunks, rate), [])

    def test_bit_rule(self):
        lane = configured_lane(enable=1, table=gen_cases.custom_table())
        samples = noise(400, 32767, 11)
        samples[100:120] = [(-32768, -32768)] * 20
        feed(lane, 0, samples)
        closed = [chunk for chunk in lane.chunks if chunk.closed_by == "sample"][1:]
        self.assertTrue(closed)
        for chunk in closed:
            self.assertLess(len(chunk.inputs), 192)
            self.assertLess(2048 - sum(chunk.sample_bits[:-1]), 124)
            self.assertGreaterEqual(2048 - sum(chunk.sample_bits[:-2]), 124)
            self.assertLessEqual(chunk.bits, 2048)
        self.assertEqual(max(max(chunk.sample_bits) for chunk in lane.chunks), 62)
        self.assertEqual(iqc_model.close_errors(lane.chunks, RATE_A, last_open=False), [])

    def test_close_errors_catch_faults(self):
        lane = configured_lane(enable=1, step=1)
        feed(lane, 0, noise(600, 400, 2))
        chunks = lane.chunks
        self.assertEqual(iqc_model.close_errors(chunks, RATE_A), [])

        @dataclasses.dataclass
        class Summary:
            first: int
            sample_bits: list

        summaries = [Summary(chunk.first, list(chunk.sample_bits)) for chunk in chunks]
        late = [Summary(s.first, list(s.sample_bits)) for s in summaries]
        late[1].sample_bits.append(late[2].sample_bits.pop(0))
        late[2].first += 1
        self.assertTrue(iqc_model.close_errors(late, RATE_A))
        early = [Summary(s.first, list(s.sample_bits)) for s in summaries]
        early[2].sample_bits.insert(0, early[1].sample_bits.pop())
        early[2].first -= 1
        self.assertTrue(iqc_model.close_errors(early, RATE_A))
        gap = [Summary(s.first, list(s.sample_bits)) for s in summaries]
        gap[3].first += 1
        self.assertTrue(iqc_model.close_errors(gap, RATE_A))
        self.assertTrue(iqc_model.close_errors(summaries[1:], RATE_A))
        longer = [Summary(s.first, list(s.sample_bits)) for s in summaries[:2]]
        longer[1].sample_bits.append(4)
        self.assertTrue(iqc_model.close_errors(longer, RATE_A, last_open=False))
        shorter = [Summary(s.first, list(s.sample_bits)) for s in summaries[:2]]
        shorter[1].sample_bits.pop()
        self.assertTrue(iqc_model.close_errors(shorter, RATE_A, last_open=False))
        self.assertEqual(iqc_model.close_errors(summaries[:2], RATE_A, last_open=False), [])
        self.assertEqual(len(summaries[0].sample_bits), 32)
        self.assertTrue(iqc_model.close_errors([Summary(0, summaries[0].sample_bits[:-1])], RATE_A,
                                               last_open=False))

    def test_fifo_entries(self):
        lane = configured_lane(enable=0x3, table=gen_cases.custom_table())
        wild = noise(300, 32767, 4)
        calm = noise(300, 3, 4)
        for number in range(300):
            lane.offer(0, wild[number])
            lane.offer(1, calm[number])
        lane.write(iqc_model.LANE_ENABLE, 0)
        self.assertEqual(iqc_model.fifo_errors(lane.entries), [])
        closes = [entry for entry in lane.entries if entry.close]
        self.assertEqual(len(closes), len(lane.chunks))
        self.assertIn(2, [len(entry.words) for entry in closes])
        for entry in lane.entries:
            self.assertLessEqual(entry.index, iqc_model.CHUNK_WORDS - 1)
        for chunk in lane.chunks:
            words = [word for entry in lane.entries
                     if entry.axc == chunk.axc and entry.seq == chunk.seq for word in entry.words]
            self.assertIn(chunk.padded_words(), [words[start:start + len(chunk.padded_words())]
                                                 for start in range(len(words))])
        skipped = list(lane.entries)
        del skipped[0]
        self.assertTrue(iqc_model.fifo_errors(skipped))
        entry = iqc_model.FifoEntry
        doubled = [entry(axc=0, seq=0, index=0, words=[1, 2]),
                   entry(axc=0, seq=0, index=2, words=[3], close=True)]
        self.assertTrue(iqc_model.fifo_errors(doubled))
        self.assertEqual(iqc_model.fifo_errors(doubled[1:]), ["entry 0: index 2, expected 0"])

    def test_empty_closing_entry(self):
        lane = configured_lane(enable=1)
        feed(lane, 0, [(0, 0)] * 16)
        lane.write(iqc_model.LANE_ENABLE, 0)
        self.assertEqual(lane.entries[-1].index, 1)
        self.assertEqual(lane.entries[-1].words, [])
        self.assertTrue(lane.entries[-1].close)
        self.assertTrue(lane.entries[-1].urgent)


# REGISTERS AND INPUT

class Registers(unittest.TestCase):

    def test_input_checks(self):
        lane = configured_lane(enable=0x0F)
        self.assertTrue(lane.offer(0, (1, 1), 0))
        self.assertFalse(lane.offer(0, (1, 1), 7))
        self.assertTrue(lane.offer(0, (1, 1), 8))
        self.assertFalse(lane.offer(4, (1, 1), 9))
        self.assertFalse(lane.offer(8, (1, 1), 10))
        self.assertFalse(lane.offer(13, (1, 1), 11))
        self.assertEqual(lane.read(iqc_model.LANE_DROP_INPUT), 4)
        lane.write(iqc_model.LANE_ENABLE, 0x10F)
        self.assertFalse(lane.offer(8, (1, 1), 20))
        lane.write(iqc_model.LANE_CTRL, RATE_B)
        self.assertTrue(lane.offer(8, (1, 1), 30))
        self.assertTrue(lane.offer(0, (1, 1), 31))
        self.assertFalse(lane.offer(0, (1, 1), 42))
        self.assertTrue(lane.offer(0, (1, 1), 43))

    def test_commit_and_busy(self):
        lane = configured_lane(enable=1)
        self.assertEqual(lane.read(iqc_model.LANE_STATUS) & 3, 0)
        lane.offer(0, (5, 5))
        self.assertTrue(lane.write(iqc_model.LANE_TABLE + 3, iqc_model.table_word((4, 0x9))))
        self.assertTrue(lane.write(iqc_model.LANE_COMMIT, 1))
        self.assertEqual(lane.read(iqc_model.LANE_STATUS) & 3, 3)
        self.assertFalse(lane.write(iqc_model.LANE_COMMIT, 1))
        self.assertFalse(lane.write(iqc_model.LANE_TABLE + 3, 0))
        feed(lane, 0, [(5, 5)] * 31)
        self.assertEqual(lane.chunks[0].table_index, 0)
        self.assertEqual(lane.read(iqc_model.LANE_STATUS) & 3, 1)
        lane.offer(0, (5, 5))
        self.assertEqual(lane.open[0].table_index, 1)
        self.assertEqual(lane.open[0].table[3], (4, 0x9))
        self.assertTrue(lane.write(iqc_model.LANE_COMMIT, 1))
        self.assertEqual(lane.read(iqc_model.LANE_STATUS) & 1, 0)

    def test_settings_taken_at_chunk_start(self):
        lane = configured_lane(enable=1, step=1, coef_id=2)
        feed(lane, 0, [(100, 100)] * 10)
        lane.write(iqc_model.LANE_STEP, 4)
        lane.write(iqc_model.LANE_COEF_LO, 0x1000)
        self.assertEqual(lane.coef_sets[0], ((0, 0, 0), 2))
        lane.write(iqc_model.LANE_COEF_HI, 5 << 16)
        self.assertEqual(lane.coef_sets[0], ((0x1000, 0, 0), 5))
        feed(lane, 0, [(100, 100)] * 30)
        first, second = lane.chunks[0], lane.open[0]
        self.assertEqual((first.step, first.coef_id, first.coefficients), (1, 2, (0, 0, 0)))
        self.assertEqual((second.step, second.coef_id, second.coefficients), (4, 5, (0x1000, 0, 0)))
        self.assertEqual([entry.step for entry in lane.entries if entry.close], [1])

    def test_enable_restarts_numbering(self):
        lane = configured_lane(enable=1)
        feed(lane, 0, [(0, 0)] * 40)
        lane.write(iqc_model.LANE_ENABLE, 0)
        lane.write(iqc_model.LANE_ENABLE, 1)
        feed(lane, 0, [(0, 0)] * 40)
        self.assertEqual([len(chunk.inputs) for chunk in lane.chunks], [32, 8, 32])
        self.assertEqual([chunk.first for chunk in lane.chunks], [0, 32, 0])
        self.assertEqual(lane.open[0].first, 32)
        self.assertEqual([chunk.urgent for chunk in lane.chunks], [True, True, True])
        self.assertFalse(lane.open[0].urgent)
        self.assertEqual([chunk.seq for chunk in lane.chunks] + [lane.open[0].seq], [0, 1, 2, 3])

    def test_switch_closes_and_restarts(self):
        lane = configured_lane(enable=0xFFF)
        feed(lane, 1, [(0, 0)] * 40)
        lane.write(iqc_model.LANE_CTRL, RATE_B)
        self.assertEqual(lane.chunks[-1].closed_by, "switch")
        self.assertTrue(lane.entries[-1].urgent)
        feed(lane, 9, [(0, 0)] * 33)
        self.assertEqual([len(chunk.inputs) for chunk in lane.chunks], [32, 8, 32])
        self.assertEqual(lane.read(iqc_model.LANE_STATUS) >> 3, 1)


# TOP

class TopModel(unittest.TestCase):

    def test_bank_map(self):
        seen = set()
        for lane in range(4):
            for axc in range(12):
                for half in range(2):
                    for word in range(32):
                        bank, row = iqc_model.bank_location(lane, axc, half, word)
                        self.assertLess(bank, iqc_model.BANKS)
                        self.assertLess(row, iqc_model.BANK_ROWS)
                        seen.add((bank, row))
                        if word % 4:
                            previous = iqc_model.bank_location(lane, axc, half, word - 1)
                            self.assertEqual(previous, (bank - 1, row))
        self.assertEqual(len(seen), iqc_model.BANKS * iqc_model.BANK_ROWS)
        self.assertEqual(iqc_model.bank_location(3, 11, 1, 31), (4 * 2 + 3, 16 * 15 + 8 + 7))
        self.assertEqual({iqc_model.bank_set(lane, 5) for lane in range(3)}, {0, 1, 2})

    def test_framer_order(self):
        def ready(lane, axc, urgent=False, count=0):
            return iqc_model.TopChunk(lane, axc, 0, count, count, 0, False, urgent=urgent)
        chunks = [ready(0, 3), ready(1, 2), ready(2, 0, True), ready(0, 1)]
        self.assertIs(iqc_model.framer_pick(chunks, {}), chunks[2])
        chunks[2].urgent = False
        self.assertIs(iqc_model.framer_pick(chunks, {}), chunks[3])
        self.assertIs(iqc_model.framer_pick(chunks, {(1, 2): 5, (0, 3): 4}), chunks[1])
        older, newer = ready(1, 1, count=4), ready(1, 1, count=5)
        self.assertIs(iqc_model.framer_pick([newer, older], {}), older)

    def test_drops(self):
        entry = iqc_model.FifoEntry
        top = Top()
        top.push(0, entry(axc=1, seq=0, index=0, words=[1]))
        top.push(0, entry(axc=1, seq=1, index=0, words=[2]))
        self.assertEqual(top.read(iqc_model.TOP_DROP_BAD), 1)
        top.push(0, entry(axc=1, seq=1, index=2, words=[3], close=True, samples=3))
        self.assertEqual(top.read(iqc_model.TOP_DROP_BAD), 2)
        top.push(0, entry(axc=1, seq=2, index=0, words=[4], close=True, bad=True, samples=1))
        self.assertEqual(top.read(iqc_model.TOP_DROP_BAD), 3)
        kept = top.push(0, entry(axc=1, seq=3, index=0, words=[5, 6], close=True, samples=4))
        self.assertEqual((kept.seq_id, kept.half), (3, 0))
        self.assertTrue(top.push(0, entry(axc=1, seq=0, index=0, words=[7], close=True, samples=1)))
        top.push(0, entry(axc=1, seq=1, index=0, words=[8]))
        self.assertEqual(top.read(iqc_model.TOP_DROP_NOBUF), 1)
        self.assertIsNone(top.push(0, entry(axc=1, seq=1, index=1, words=[9], close=True, samples=2)))
        self.assertEqual(top.read(iqc_model.TOP_DROP_BAD), 3)
        message = top.frame()
        self.assertEqual(iqc_model.parse_header(message)["seq_id"], 3)
        self.assertEqual(message[26:42], (5).to_bytes(8, "big") + (6).to_bytes(8, "big"))
        top.push(0, entry(axc=1, seq=2, index=0, words=[10]))
        self.assertEqual(top.open[(0, 1)].seq_id, 6)
        self.assertEqual(top.open[(0, 1)].half, 0)
        top.restart(0)
        self.assertEqual(top.read(iqc_model.TOP_DROP_BAD), 4)
        self.assertEqual(top.open, {})

    def test_registers(self):
        top = Top()
        top.write(iqc_model.TOP_PCID_BASE, 0xC37F)
        top.write(iqc_model.TOP_MAC_DST_HI, 0x12345678)
        top.write(iqc_model.TOP_MAC_DST_LO, 0x9ABCDEF0)
        self.assertEqual(top.read(iqc_model.TOP_PCID_BASE), 0xC340)
        self.assertEqual(top.read(iqc_model.TOP_MAC_DST_HI), 0x5678)
        self.assertEqual(top.mac_dst, 0x56789ABCDEF0)
        self.assertEqual(top.read(0x3F), 0)

    def test_full_fifo(self):
        lane = configured_lane(enable=1, step=1)
        samples = noise(300, 400, 9)
        while len(lane.entries) < 3:
            lane.offer(0, samples.pop(0))
        lane.lose_last_entry()
        while len(lane.chunks) < 2:
            lane.offer(0, samples.pop(0))
        lane.lose_last_entry()
        feed(lane, 0, samples[:5])
        self.assertEqual(lane.read(iqc_model.LANE_CHUNK_BAD), 2)
        self.assertTrue([entry for entry in lane.entries if entry.close][0].bad)
        top, messages = frame_all([lane])
        self.assertEqual(messages, [])
        self.assertEqual(top.read(iqc_model.TOP_DROP_BAD), 2)
        self.assertEqual(top.open[(0, 0)].seq_id, 2)

    def test_stale_words_not_sent(self):
        entry = iqc_model.FifoEntry
        top = Top()
        top.push(2, entry(axc=0, seq=0, index=0, words=[11, 12], close=True, samples=5))
        top.frame()
        top.push(2, entry(axc=0, seq=1, index=0, words=[13], close=True, samples=5))
        top.frame()
        top.push(2, entry(axc=0, seq=2, index=0, words=[14], close=True, samples=5))
        message = top.frame()
        self.assertEqual(message[26:34], (14).to_bytes(8, "big"))
        self.assertEqual(message[34:], bytes(248))


# MESSAGE

class Message(unittest.TestCase):

    def test_layout(self):
        words = [0x0102030405060708, 0xFFFFFFFFFFFFFFFF]
        message = iqc_model.build_message(0x0A0B0C0D0E0F, 0x112233445566, 0xC37F, 3, 9, 300,
                                          96, 15, 1, 6, 0xBEEF, words)
        self.assertEqual(len(message), 282)
        expected = bytes.fromhex("0a0b0c0d0e0f" "112233445566" "aefe" "10" "00" "0108"
                                 "c379" "2c" "80" "60" "fe" "beef")
        self.assertEqual(message[:26], expected)
        self.assertEqual(message[26:42], bytes.fromhex("0102030405060708ffffffffffffffff"))
        self.assertEqual(message[42:], bytes(240))
        header = iqc_model.parse_header(message)
        self.assertEqual((header["lane"], header["axc"], header["step"], header["table"],
                          header["coef_id"], header["first"], header["seq_id"]),
                         (3, 9, 15, 1, 6, 0xBEEF, 0x2C))
        self.assertEqual(iqc_model.header_errors(message, RATE_B), [])
        self.assertTrue(iqc_model.header_errors(message, RATE_A))
        empty = bytearray(message)
        empty[22] = 0
        self.assertTrue(iqc_model.header_errors(bytes(empty)))
        long = bytearray(message)
        long[22] = 97
        self.assertTrue(iqc_model.header_errors(bytes(long), RATE_B))
        wrong = bytearray(message)
        wrong[13] = 0xFF
        self.assertTrue(iqc_model.header_errors(bytes(wrong)))

    def test_beats(self):
        message = bytes(range(256)) + bytes(range(26))
        beats = iqc_model.message_beats(message)
        self.assertEqual(len(beats), 9)
        self.assertEqual(beats[0] & 0xFF, 0)
        self.assertEqual(beats[0] >> 248, 31)
        self.assertEqual(beats[8] >> 208, 0)
        self.assertEqual((beats[8] >> 200) & 0xFF, 25)
        self.assertEqual(iqc_model.beats_message(beats), message)
        self.assertEqual(iqc_model.beat_keep(8), 0x03FFFFFF)
        self.assertEqual(iqc_model.beat_keep(0), 0xFFFFFFFF)


# CASES

class Cases(unittest.TestCase):

    def test_signal_generator(self):
        self.assertEqual(gen_cases.xorshift32(1), 270369)
        samples = gen_cases.lane_signal(gen_cases.quiet(2), 0, 2, 100)
        swapped = gen_cases.lane_signal(gen_cases.quiet(2), 1, 2, 100)
        self.assertEqual(swapped, [(q, i) for i, q in samples])
        self.assertNotEqual(samples, gen_cases.lane_signal(gen_cases.quiet(2), 2, 2, 100))
        self.assertLessEqual(max(abs(value) for pair in samples for value in pair), 4)

    def test_case_files_current(self):
        names = sorted(os.listdir(CASES_FOLDER))
        generated = {case.name: case for case in gen_cases.cases()}
        for name in generated:
            self.assertIn(name, names)
        with tempfile.TemporaryDirectory() as scratch:
            for case in generated.values():
                gen_cases.write_case(case, iqc_model.expected_messages(case),
                                     os.path.join(scratch, case.name))
                for file_name in ("ring.hex", "samples.hex", "expect.hex", "params.hex"):
                    with open(os.path.join(scratch, case.name, file_name)) as fresh, \
                            open(os.path.join(CASES_FOLDER, case.name, file_name)) as stored:
                        self.assertTrue(fresh.read() == stored.read(), f"{case.name}/{file_name}")

    def test_case_contents(self):
        for name in ("workload_a", "workload_b", "tables", "lowlevel"):
            folder = os.path.join(CASES_FOLDER, name)
            figures, problems = iqc_model.check_case(folder)
            self.assertEqual(problems, [], name)
            if name == "workload_a":
                self.assertLessEqual(figures["coded"], 20.0)
            case = iqc_model.read_case(folder)
            writes = case.ring_writes
            self.assertEqual([write[1] for write in writes[-4:]], [iqc_model.LANE_ENABLE] * 4)
            if case.rate == RATE_B:
                self.assertEqual(writes[0][1:], (iqc_model.LANE_CTRL, 1))

    def test_check_case_catches_faults(self):
        case = next(case for case in gen_cases.cases() if case.name == "tables")
        messages = iqc_model.expected_messages(case)
        with tempfile.TemporaryDirectory() as scratch:
            folder = os.path.join(scratch, case.name)
            gen_cases.write_case(case, messages[:-1], folder)
            self.assertTrue(iqc_model.check_case(folder)[1])
            damaged = list(messages)
            damaged[5] = b"\x03" + damaged[5][1:]
            gen_cases.write_case(case, damaged, folder)
            self.assertEqual(iqc_model.check_case(folder)[1], ["expect.hex differs from the model"])
            damaged = list(messages)
            damaged[3] = damaged[3][:30] + bytes([damaged[3][30] ^ 0x40]) + damaged[3][31:]
            gen_cases.write_case(case, damaged, folder)
            self.assertTrue(iqc_model.check_case(folder)[1])


if __name__ == "__main__":
    unittest.main()
