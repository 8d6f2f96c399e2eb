#!/usr/bin/env python3
import argparse
import dataclasses
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import iqc_model  # noqa: E402
from iqc_model import AXC_MAX, LANES, RATE_A, RATE_B, coefficient  # noqa: E402

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SAMPLE_SLOTS = 1024
WARM_UP = 64
SEED_SPREAD = 0x9E3779B9

MAC_DST = 0x02_1C_0A_00_00_01
MAC_SRC = 0x02_1C_0A_00_01_00


# SIGNAL

@dataclasses.dataclass
class Signal:
    """Second-order recursive signal driven by uniform noise, coefficients in Q2.14."""
    a1: int
    a2: int
    noise: int


@dataclasses.dataclass
class AxcSetup:
    signal: Signal
    step: int
    c1: int
    c2: int
    c3: int = 0
    coef_id: int = 0


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def seed(group, axc, component):
    return (SEED_SPREAD * (1 + 2 * AXC_MAX * group + 2 * axc + component)) & 0xFFFFFFFF


def component_signal(signal, state, count):
    values = []
    past1 = past2 = 0
    span = 2 * signal.noise + 1
    for number in range(WARM_UP + count):
        state = xorshift32(state)
        noise = state % span - signal.noise
        value = iqc_model.sat16(((signal.a1 * past1 + signal.a2 * past2 + 8192) >> 14) + noise)
        past2, past1 = past1, value
        if number >= WARM_UP:
            values.append(value)
    return values


def lane_signal(signal, lane, axc, count):
    """Lanes 0 and 1 share the noise of seed group 0, lanes 2 and 3 that of
    group 1, and odd lanes swap I and Q. Paired lanes then code every sample
    in the same number of bits and close their chunks together."""
    group = lane // 2
    first = component_signal(signal, seed(group, axc, 0), count)
    second = component_signal(signal, seed(group, axc, 1), count)
    if lane % 2:
        first, second = second, first
    return list(zip(first, second))


# CASE CONTENTS

def resonance(c1, c2, noise):
    return Signal(coefficient(c1), coefficient(c2), noise)


def matched(a1, a2):
    """Predictor coefficients for a resonance at the lane's order: the
    resonance itself from order 2 on, else the best single tap a1 / (1 - a2)."""
    if iqc_model.ORDER_DEFAULT >= 2:
        return coefficient(a1), coefficient(a2)
    return coefficient(a1 / (1.0 - a2)), coefficient(a2)


def quiet(noise):
    return Signal(coefficient(0.5), 0, noise)


WORKLOAD = [
    AxcSetup(resonance(1.75, -0.8, 700), 3, *matched(1.75, -0.8)),
    AxcSetup(resonance(1.5, -0.6, 1900), 5, *matched(1.5, -0.6)),
    AxcSetup(quiet(2), 2, coefficient(0.5), 0),
    AxcSetup(resonance(1.9, -0.95, 2200), 5, *matched(1.9, -0.95)),
    AxcSetup(resonance(1.2, -0.4, 55), 0, *matched(1.2, -0.4)),
    AxcSetup(resonance(0.95, 0.0, 180), 1, coefficient(1.0), 0),
    AxcSetup(quiet(12), 6, 0, 0),
    AxcSetup(resonance(1.8, -0.9, 450), 4, *matched(1.75, -0.8)),
]

WORKLOAD_B_EXTRA = [
    AxcSetup(resonance(1.6, -0.7, 500), 3, *matched(1.6, -0.7)),
    AxcSetup(quiet(1), 1, coefficient(0.5), 0),
    AxcSetup(resonance(1.0, -0.3, 900), 5, *matched(1.0, -0.3)),
    AxcSetup(resonance(1.85, -0.9, 260), 4, *matched(1.85, -0.9)),
]


def custom_table():
    lengths = [3, 3, 3, 3, 3, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 15]
    return iqc_model.canonical_table(lengths)


TABLES_AXCS = [(0, 1, 2, 3), (4, 5, 6, 7), (0, 2, 5, 7), (1, 3, 4, 6)]

# full-scale noise at step 0 saturates the residual and reaches categories 15 and 16
WILD = AxcSetup(Signal(0, 0, 32767), 0, coefficient(1.75), coefficient(-0.8))


def top_writes(pcid_base):
    return [(0, iqc_model.TOP_MAC_DST_HI, MAC_DST >> 32),
            (0, iqc_model.TOP_MAC_DST_LO, MAC_DST & 0xFFFFFFFF),
            (0, iqc_model.TOP_MAC_SRC_HI, MAC_SRC >> 32),
            (0, iqc_model.TOP_MAC_SRC_LO, MAC_SRC & 0xFFFFFFFF),
            (0, iqc_model.TOP_PCID_BASE, pcid_base)]


def axc_writes(lane, axc, setup):
    hop = lane + 1
    low = (setup.c1 & 0xFFFF) | ((setup.c2 & 0xFFFF) << 16)
    high = (setup.c3 & 0xFFFF) | (setup.coef_id << 16)
    return [(hop, iqc_model.LANE_STEP + axc, setup.step),
            (hop, iqc_model.LANE_COEF_LO + axc, low),
            (hop, iqc_model.LANE_COEF_HI + axc, high)]


def build_case(name, rate, count, setups, pcid_base, table=None):
    """setups[lane] maps AxC to AxcSetup for every enabled AxC of the lane."""
    writes = []
    if rate == RATE_B:
        writes += [(lane + 1, iqc_model.LANE_CTRL, 1) for lane in range(LANES)]
    writes += top_writes(pcid_base)
    enables = []
    samples = {}
    for lane in range(LANES):
        hop = lane + 1
        if table is not None:
            for size, entry in enumerate(table):
                writes.append((hop, iqc_model.LANE_TABLE + size, iqc_model.table_word(entry)))
            writes.append((hop, iqc_model.LANE_COMMIT, 1))
        mask = 0
        for axc, setup in sorted(setups[lane].items()):
            writes += axc_writes(lane, axc, setup)
            samples[(lane, axc)] = lane_signal(setup.signal, lane, axc, count)
            mask |= 1 << axc
        enables.append(mask)
    for lane in range(LANES):
        writes.append((lane + 1, iqc_model.LANE_ENABLE, enables[lane]))
    for lane in range(LANES):
        for axc in range(AXC_MAX):
            samples.setdefault((lane, axc), [])
    return iqc_model.Case(name, rate, count, enables, writes, samples)


def workload_setups(axcs):
    table = WORKLOAD + WORKLOAD_B_EXTRA
    return {axc: table[axc] for axc in range(axcs)}


def cases():
    result = []
    everywhere = [workload_setups(8)] * LANES
    result.append(build_case("workload_a", RATE_A, 512, everywhere, 0x5A40))

    result.append(build_case("workload_b", RATE_B, 256, [workload_setups(12)] * LANES, 0x5A40))

    setups = []
    for lane, axcs in enumerate(TABLES_AXCS):
        lane_setups = {}
        for position, axc in enumerate(axcs):
            base = WORKLOAD[(axc + lane) % len(WORKLOAD)]
            lane_setups[axc] = dataclasses.replace(base, coef_id=1 + (lane + position) % 7)
        setups.append(lane_setups)
    setups[2][5] = dataclasses.replace(WILD, coef_id=7)
    result.append(build_case("tables", RATE_A, 256, setups, 0xC37F, custom_table()))

    silent = {axc: AxcSetup(quiet(1 + axc % 3), 2 + axc % 4, coefficient(0.5), 0, 0, axc % 8)
              for axc in range(8)}
    result.append(build_case("lowlevel", RATE_A, 256, [silent] + [workload_setups(8)] * 3, 0x5A40))
    return result


# FILES

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(case, messages, folder):
    os.makedirs(folder, exist_ok=True)
    ring = [f"{len(case.ring_writes):011x}"]
    ring += [f"{(hop << 40) | (address << 32) | data:011x}" for hop, address, data in case.ring_writes]
    write_lines(os.path.join(folder, "ring.hex"), ring)

    samples = []
    for lane in range(LANES):
        for axc in range(AXC_MAX):
            values = case.samples[(lane, axc)]
            for number in range(SAMPLE_SLOTS):
                word = iqc_model.pack_sample(*values[number]) if number < len(values) else 0
                samples.append(f"{word:08x}")
    write_lines(os.path.join(folder, "samples.hex"), samples)

    expect = [f"{len(messages):064x}"]
    for message in messages:
        expect += [f"{beat:064x}" for beat in iqc_model.message_beats(message)]
    write_lines(os.path.join(folder, "expect.hex"), expect)

    params = [case.rate, case.samples_per_axc] + list(case.enables)
    write_lines(os.path.join(folder, "params.hex"), [f"{value:08x}" for value in params])


def main():
    parser = argparse.ArgumentParser(description="Writes the test case folders.")
    parser.add_argument("--output", default=CASES_FOLDER, help="folder of the case folders")
    parser.add_argument("names", nargs="*", help="cases to write (all if none)")
    options = parser.parse_args()

    for case in cases():
        if options.names and case.name not in options.names:
            continue
        messages = iqc_model.expected_messages(case)
        write_case(case, messages, os.path.join(options.output, case.name))
        lanes = iqc_model.configured_lanes(case)
        figures = iqc_model.bits_per_sample(messages, [lane.tables for lane in lanes])
        print(f"{case.name}: {figures['messages']} messages, {figures['samples']} samples, "
              f"{figures['coded']:.2f} coded bits per sample, "
              f"{figures['words']:.2f} in words, {figures['message']:.2f} in messages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
