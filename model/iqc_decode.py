#!/usr/bin/env python3
import dataclasses
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import iqc_model  # noqa: E402

HEADER_BYTES = iqc_model.HEADER_BYTES
CHUNK_BITS = iqc_model.CHUNK_BITS


class DecodeError(ValueError):
    pass


@dataclasses.dataclass
class Decoded:
    lane: int
    axc: int
    seq_id: int
    first: int
    step: int
    table: int
    coef_id: int
    samples: list               # reconstructed (I, Q) in order
    sample_bits: list           # coded bits of each sample
    levels: list                # quantized (I, Q) residuals


class BitReader:
    def __init__(self, data):
        self.value = int.from_bytes(data, "big")
        self.size = len(data) * 8
        self.position = 0

    def take(self, count):
        if self.position + count > self.size:
            raise DecodeError("stream runs past the chunk")
        self.position += count
        return (self.value >> (self.size - self.position)) & ((1 << count) - 1)

    def rest(self):
        return self.value & ((1 << (self.size - self.position)) - 1)


def code_lookup(table):
    lookup = {}
    for size, (length, code) in enumerate(table):
        code &= (1 << length) - 1
        if (length, code) in lookup:
            raise DecodeError(f"categories {lookup[(length, code)]} and {size} share a code")
        lookup[(length, code)] = size
    return lookup


def read_level(reader, lookup):
    code = 0
    for length in range(1, iqc_model.CODE_LENGTH_MAX + 1):
        code = (code << 1) | reader.take(1)
        size = lookup.get((length, code))
        if size is not None:
            break
    else:
        raise DecodeError(f"no code matches {code:#x}")
    if size == 0:
        return 0
    raw = reader.take(size)
    if raw >> (size - 1):
        return raw
    return raw - (1 << size) + 1


def clip(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def read_levels(message, table):
    """Quantized levels and coded bits of each sample of a message."""
    count = message[22]
    lookup = code_lookup(table)
    reader = BitReader(message[HEADER_BYTES:])
    levels = []
    sample_bits = []
    for _ in range(count):
        start = reader.position
        levels.append((read_level(reader, lookup), read_level(reader, lookup)))
        sample_bits.append(reader.position - start)
    if reader.rest():
        raise DecodeError(f"non-zero bits after bit {reader.position} of the chunk")
    return levels, sample_bits


def stream_bits(message, table):
    return read_levels(message, table)[1]


def decode_message(message, table, coefficients, order=iqc_model.ORDER_DEFAULT):
    """Reconstructs the samples of one message. `table` is the code table
    that the header's table index stands for, and `coefficients` the
    coefficient set (c1, c2, c3) that its coefficient set index stands for."""
    if len(message) != iqc_model.MESSAGE_BYTES:
        raise DecodeError(f"message of {len(message)} bytes")
    pc_id = int.from_bytes(message[18:20], "big")
    step = message[23] >> 4
    levels, sample_bits = read_levels(message, table)

    used = list(coefficients)[:order]
    history = [[0] * order, [0] * order]
    samples = []
    for level_pair in levels:
        rebuilt = []
        for component, level in enumerate(level_pair):
            past = history[component]
            total = 0
            for weight, value in zip(used, past):
                total += weight * value
            prediction = clip((total + 8192) >> 14)
            value = clip(prediction + level * (1 << step))
            rebuilt.append(value)
            history[component] = [value] + past[:-1]
        samples.append(tuple(rebuilt))

    return Decoded(lane=(pc_id >> 4) & 3, axc=pc_id & 0xF, seq_id=message[20],
                   first=int.from_bytes(message[24:26], "big"), step=step,
                   table=(message[23] >> 3) & 1, coef_id=message[23] & 7,
                   samples=samples, sample_bits=sample_bits, levels=levels)


def decode_stream(messages, tables, coefficients, order=iqc_model.ORDER_DEFAULT):
    """Decodes the messages of several AxCs. `tables[lane][index]` gives a
    code table and `coefficients[(lane, axc, coef_id)]` a coefficient set.
    Returns {(lane, axc): [Decoded, ...]} in SEQ_ID order, taking SEQ_ID
    modulo 256 in arrival order."""
    streams = {}
    for message in messages:
        header = iqc_model.parse_header(message)
        key = (header["lane"], header["axc"])
        decoded = decode_message(message, tables[header["lane"]][header["table"]],
                                 coefficients[(header["lane"], header["axc"], header["coef_id"])],
                                 order)
        streams.setdefault(key, []).append(decoded)
    for chunks in streams.values():
        chunks.sort(key=lambda chunk: chunk.seq_id)
    return streams


def main(arguments):
    for folder in arguments:
        case = iqc_model.read_case(folder)
        lanes = iqc_model.configured_lanes(case)
        tables = [lane.tables for lane in lanes]
        coefficients = {(lane.index, axc, lane.coef_sets[axc][1]): lane.coef_sets[axc][0]
                        for lane in lanes for axc in range(iqc_model.AXC_MAX)}
        streams = decode_stream(iqc_model.read_expect(folder), tables, coefficients)
        for (lane, axc), chunks in sorted(streams.items()):
            count = sum(len(chunk.samples) for chunk in chunks)
            print(f"{case.name} lane {lane} AxC {axc}: {len(chunks)} messages, {count} samples")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
