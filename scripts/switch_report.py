#!/usr/bin/env python3
"""Tabulate the rate switch runs of the testbench and fail on a failed run
or a missing figure."""

import argparse
import re
import sys
from pathlib import Path

# Printed by the switch run and by the clock monitors. The bounds themselves
# are judged in the simulation, so a missing figure means a missing check.
FIGURES = ["switch_a_to_b_ns", "switch_b_to_a_ns"] + \
          [f"min_phase_ps_lane{n}" for n in range(4)] + \
          [f"min_phase_ps_mux{n}" for n in range(4)]


def read_run(log):
    """The run's verdict and its figures; a figure printed twice keeps the
    last value, which for a shortest phase is the shortest."""
    problems = []
    status_file = Path(str(log) + ".status")
    if not log.is_file():
        return ["no log"], {}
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
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        problems.append("missing figures: " + " ".join(missing))
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs="+", required=True, metavar="NAME=LOG",
                        help="each run's name and log; LOG.status holds its exit code")
    args = parser.parse_args()

    runs = []
    for item in args.run:
        name, _, log = item.partition("=")
        runs.append((name, *read_run(Path(log))))

    print(f"{'figure':<22}" + "".join(f" {name:>19}" for name, _, _ in runs))
    for figure in FIGURES:
        print(f"{figure:<22}" + "".join(f" {values.get(figure, '-'):>19}" for _, _, values in runs))

    failed = False
    for name, problems, _ in runs:
        if problems:
            failed = True
            print(f"FAIL requirement 6 on the {name}: " + "; ".join(problems))
        else:
            print(f"PASS requirement 6 on the {name}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
