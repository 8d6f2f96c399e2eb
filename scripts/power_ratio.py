#!/usr/bin/env python3
"""Windows of the workload run for power, and the ratio of idle to full-load
standard-cell power."""

import argparse
import json
import re
import sys
from pathlib import Path

WINDOWS = {"load": ("load_start_ns", "load_end_ns"),
           "idle": ("idle_start_ns", "idle_end_ns")}
TIME_UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(text):
    print(f"FAIL requirement 7: {text}")
    sys.exit(1)


def run_figures(log):
    """The figures of a passed run, each printed exactly once."""
    if not log.is_file():
        fail(f"no log {log}")
    status = Path(str(log) + ".status")
    if not status.is_file() or status.read_text().strip() != "0":
        fail(f"the workload run failed, see {log}")
    text = log.read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the workload run did not pass, see {log}")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
        figures.setdefault(name, []).append(float(value))
    window_ns = {}
    for window, names in WINDOWS.items():
        for name in names:
            if len(figures.get(name, [])) != 1:
                fail(f"{name} is printed {len(figures.get(name, []))} times in {log}")
        window_ns[window] = tuple(figures[name][0] for name in names)
        if window_ns[window][1] <= window_ns[window][0]:
            fail(f"the {window} window is empty")
    return window_ns


def dump_step_ns(vcd):
    """The time step of a value change dump, from its header."""
    if not vcd.is_file():
        fail(f"no dump {vcd}")
    header = ""
    with vcd.open(errors="replace") as dump:
        for line in dump:
            header += line
            if "$enddefinitions" in line or len(header) > 1_000_000:
                break
    match = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", header)
    if not match:
        fail(f"no time scale in {vcd}")
    return int(match.group(1)) * TIME_UNITS_NS[match.group(2)]


def windows(args):
    window_ns = run_figures(args.log)
    step = dump_step_ns(args.vcd)
    steps = []
    for window, (begin, end) in window_ns.items():
        steps += [window, str(round(begin / step)), str(round(end / step))]
    print(" ".join(steps))


def group_total(report, group):
    try:
        return float(report[group]["total"])
    except (KeyError, TypeError, ValueError):
        fail(f"no {group} total in the power report")


def judge(args):
    window_ns = run_figures(args.log)
    text = args.power_log.read_text(errors="replace") if args.power_log.is_file() else ""
    activities = re.findall(r"^Annotated (\d+) pin activities", text, re.M)
    if len(activities) != len(WINDOWS):
        fail(f"the power log {args.power_log} shows {len(activities)} dumps read, not {len(WINDOWS)}")
    unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    memories = re.search(r"^memory macros: (\d+)", text, re.M)
    if not unannotated or not memories:
        fail(f"the power log {args.power_log} is incomplete")

    rows = {}
    for window in WINDOWS:
        try:
            report = json.loads((args.reports / f"power_{window}.json").read_text())
            instances = json.loads((args.reports / f"memories_{window}.json").read_text())
        except (OSError, json.JSONDecodeError) as error:
            fail(f"unreadable power report of the {window} window: {error}")
        total = group_total(report, "Total")
        macro = group_total(report, "Macro")
        pad = group_total(report, "Pad")
        memory = sum(float(cell["total"]) for cell in instances)
        # Every macro of the netlist is a memory: the lanes are linked from
        # their netlists, so their cells count as standard cells.
        if len(instances) != int(memories.group(1)) or abs(memory - macro) > 0.01 * macro + 1e-9:
            fail(f"the memories take {memory:.4g} W but the macro group {macro:.4g} W")
        rows[window] = (total, memory, total - memory - pad)

    print(f"{'window':<8}{'from ns':>10}{'to ns':>10}{'total mW':>12}{'memories mW':>13}{'cells mW':>11}")
    for window, (total, memory, cells) in rows.items():
        begin, end = window_ns[window]
        print(f"{window:<8}{begin:>10.1f}{end:>10.1f}{total * 1e3:>12.3f}{memory * 1e3:>13.3f}{cells * 1e3:>11.3f}")
    print(f"counted: every standard cell of the top and of the lanes (sequential, combinational "
          f"and clock network, with leakage); left out: {memories.group(1)} memory macros")
    print(f"parasitics: {args.parasitics}; {unannotated.group(1)} drivers without them")
    print(f"pins with activity from the dump: {activities[0]}")

    ratio = 100.0 * rows["idle"][2] / rows["load"][2]
    print(f"FIGURE idle_power_mw {rows['idle'][2] * 1e3:.3f}")
    print(f"FIGURE load_power_mw {rows['load'][2] * 1e3:.3f}")
    print(f"FIGURE idle_power_pct {ratio:.2f}")
    if ratio > args.max_pct:
        fail(f"idle standard-cell power is {ratio:.2f}% of mode A full load (at most {args.max_pct:g}%)")
    print(f"PASS requirement 7: idle standard-cell power is {ratio:.2f}% of mode A full load "
          f"(at most {args.max_pct:g}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    window_parser = commands.add_parser("windows", help="print each window's name and bounds in dump steps")
    window_parser.add_argument("--log", type=Path, required=True, help="log of the workload run")
    window_parser.add_argument("--vcd", type=Path, required=True)
    judge_parser = commands.add_parser("judge", help="compare the two windows' power reports")
    judge_parser.add_argument("--log", type=Path, required=True, help="log of the workload run")
    judge_parser.add_argument("--power-log", type=Path, required=True)
    judge_parser.add_argument("--reports", type=Path, required=True)
    judge_parser.add_argument("--parasitics", required=True, help="what was read, for the summary")
    judge_parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()
    windows(args) if args.command == "windows" else judge(args)


if __name__ == "__main__":
    main()
