#!/usr/bin/env python3
"""Tabulate the highest lane FIFO occupancy of each testbench run and fail
where a run inside the envelope filled a FIFO or a run above it did not.
A run with a row 'fifo_depth:RUN' in the pending list is an open miss: its
failure is reported as open, and the row fails the check once the run
passes."""

import argparse
import re
import sys
from pathlib import Path

LANES = 4


def read_run(log):
    """The run's problems and the last peak that the monitor printed per lane."""
    problems = []
    if not log.is_file():
        return ["no log"], {}
    status_file = Path(str(log) + ".status")
    if not status_file.is_file():
        problems.append("no exit status")
    elif status_file.read_text().strip() != "0":
        problems.append(f"simulator exit {status_file.read_text().strip()}")
    text = log.read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
        problems.append("no BENCH PASS")
    errors = re.findall(r"^ERROR.*$", text, re.M)
    if errors:
        problems.append(f"{len(errors)} errors, first: {errors[0]}")
    peaks = {}
    for lane, value in re.findall(r"^FIGURE fifo_peak_lane(\d) (\d+)$", text, re.M):
        peaks[int(lane)] = max(peaks.get(int(lane), 0), int(value))
    missing = [str(lane) for lane in range(LANES) if lane not in peaks]
    if missing:
        problems.append("no peak from the monitor of lane " + " ".join(missing))
    return problems, peaks


def read_pending(path):
    """Runs that the pending list holds open, with each row's reason."""
    if not path.is_file():
        sys.exit(f"FAIL fifo depth: pending list {path} missing")
    listed = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if key.startswith("fifo_depth:"):
            listed[key.split(":", 1)[1]] = reason.strip()
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inside", nargs="*", default=[], metavar="NAME=LOG",
                        help="runs inside the envelope, which must stay below the limit")
    parser.add_argument("--above", nargs="*", default=[], metavar="NAME=LOG",
                        help="runs above the envelope, which must fill lane 0's FIFO")
    parser.add_argument("--limit", type=int, required=True,
                        help="occupancy that counts as full")
    parser.add_argument("--pending", type=Path, required=True,
                        help="pending list whose fifo_depth rows name open runs")
    args = parser.parse_args()
    listed = read_pending(args.pending)
    if not args.inside:
        sys.exit("FAIL fifo depth: no run inside the envelope given")

    runs = []
    for kind, items in (("inside", args.inside), ("above", args.above)):
        for item in items:
            name, _, log = item.partition("=")
            runs.append((kind, name, *read_run(Path(log))))

    print(f"{'run':<14} {'envelope':<8}" + "".join(f" {'lane' + str(lane):>6}" for lane in range(LANES)))
    for kind, name, _, peaks in runs:
        print(f"{name:<14} {kind:<8}" + "".join(f" {peaks.get(lane, '-'):>6}" for lane in range(LANES)))

    failed = False
    opened = []
    highest = {}
    names = [name for _, name, _, _ in runs]
    for name in listed:
        if name not in names:
            failed = True
            print(f"FAIL fifo depth: the pending row fifo_depth:{name} names no run")
    for kind, name, problems, peaks in runs:
        if kind == "inside":
            for lane, value in peaks.items():
                highest[lane] = max(highest.get(lane, 0), value)
                if value >= args.limit:
                    problems.append(f"lane {lane} reached {value} of {args.limit}")
        elif peaks.get(0, 0) < args.limit:
            problems.append(f"lane 0 reached only {peaks.get(0, '-')} of {args.limit}")
        if problems and name in listed:
            opened.append(name)
            print(f"OPEN fifo depth on {name} (pending): " + "; ".join(problems))
        elif problems:
            failed = True
            print(f"FAIL fifo depth on {name}: " + "; ".join(problems))
        elif name in listed:
            failed = True
            print(f"FAIL fifo depth on {name}: the run passes, so its pending row must go")

    # Figures over the runs inside the envelope.
    for lane in range(LANES):
        if lane in highest:
            print(f"FIGURE fifo_peak_lane{lane} {highest[lane]}")
    if failed:
        sys.exit(1)
    if opened:
        print(f"OPEN fifo depth: every run passes but {' '.join(opened)}, held open in the pending list")
        return
    print(f"PASS fifo depth: no lane FIFO reached {args.limit} inside the envelope")


if __name__ == "__main__":
    main()
