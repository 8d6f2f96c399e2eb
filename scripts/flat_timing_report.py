#!/usr/bin/env python3
"""Judge the flat timing runs: slack, insertion delay and skew across the levels."""

import argparse
import sys
from pathlib import Path


EARLY = "-early"


class ReportError(Exception):
    pass


def read_report(path):
    run = {"paths": [], "arrivals": [], "slack": {}}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:1] != ["flat"] or len(lines[0].split()) != 3:
        raise ReportError(f"{path}: no header line")
    _, run["mode"], run["corner"] = lines[0].split()
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        try:
            if not words or words[0] in ("netlist", "parasitics", "unannotated"):
                continue
            if words[:2] == ["unclocked", "register"] and len(words) == 3:
                continue
            if words[0] == "unclocked" and len(words) == 2:
                run["unclocked"] = int(words[1])
            elif words[0] == "annotation" and len(words) == 5:
                run["unannotated"] = int(words[2])
            elif words[0] == "slack" and len(words) == 5:
                run["slack"][words[1]] = (float(words[2]), float(words[3]), int(words[4]))
            elif words[0] == "path" and len(words) == 5:
                run["paths"].append((words[1], float(words[2]), words[3], words[4]))
            elif words[0] == "arrival" and len(words) == 10:
                clock, level = words[1], words[2]
                low, mean, high, late = (float(w) for w in words[4:8])
                run["arrivals"].append({"clock": clock, "level": level, "sinks": int(words[3]),
                                        "min": low, "mean": mean, "max": high, "late": late,
                                        "earliest": words[8], "latest": words[9]})
            elif words == ["end"]:
                run["complete"] = True
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}, line {number}: not understood: {line.strip()}") from None
    for key, text in (("unannotated", "annotation"), ("unclocked", "unclocked"), ("complete", "end")):
        if key not in run:
            raise ReportError(f"{path}: no {text} line")
    for check in ("setup", "hold"):
        if check not in run["slack"]:
            raise ReportError(f"{path}: no {check} slack")
    if not run["arrivals"]:
        raise ReportError(f"{path}: no clock arrivals")
    return run


def verdict(passed, text):
    return ("PASS " if passed else "FAIL ") + text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", nargs="+", required=True)
    parser.add_argument("--insertion-max", type=float, required=True, help="ps")
    parser.add_argument("--skew-max", type=float, required=True, help="ps, per clock within a level")
    parser.add_argument("--core-clock", required=True)
    parser.add_argument("--core-skew-max", type=float, required=True, help="ps, across the levels")
    parser.add_argument("--skew-modes", nargs="+", required=True,
                        help="modes whose skew and insertion delay are judged")
    parser.add_argument("--shift-modes", nargs="+", default=[],
                        help="shift modes, whose insertion delay is judged against its own budget")
    parser.add_argument("--shift-insertion-max", type=float, help="ps, from the test clock pin")
    parser.add_argument("--paths", type=int, default=5, help="worst paths to print per check")
    args = parser.parse_args()

    try:
        runs = [read_report(path) for path in args.reports]
    except (OSError, ReportError) as error:
        print(f"FAIL flat timing: {error}")
        sys.exit(1)

    # SLACK
    print(f"{'mode':<11} {'corner':<6} {'setup ps':>9} {'tns ps':>9} {'ends':>5} "
          f"{'hold ps':>9} {'tns ps':>9} {'ends':>5} {'unannotated':>11} {'unclocked':>9}")
    for run in runs:
        setup, hold = run["slack"]["setup"], run["slack"]["hold"]
        print(f"{run['mode']:<11} {run['corner']:<6} {setup[0]:>9.1f} {setup[1]:>9.1f} {setup[2]:>5} "
              f"{hold[0]:>9.1f} {hold[1]:>9.1f} {hold[2]:>5} {run['unannotated']:>11} {run['unclocked']:>9}")

    # CLOCKS
    # Per run and clock: the latest register, the widest spread within one
    # level, and the spread of the core clock over every level together.
    print()
    print(f"{'mode':<11} {'corner':<6} {'clock':<9} {'sinks':>6} {'insertion ps':>12} {'at':<9} "
          f"{'skew ps':>8} {'in':<8} {'across ps':>9}")
    insertion = []
    shift_insertion = []
    skews = []
    across = []
    for run in runs:
        clocks = sorted({a["clock"] for a in run["arrivals"]})
        for clock in clocks:
            entries = [a for a in run["arrivals"] if a["clock"] == clock]
            latest = max(entries, key=lambda a: a["max"])
            where = f"{clock}, {run['mode']} {run['corner']}"
            balanced = [a for a in entries if not a["level"].endswith(EARLY)]
            judged = run["mode"] in args.skew_modes
            if judged:
                insertion.append((latest["max"], f"{latest['latest']} ({where})"))
            if run["mode"] in args.shift_modes:
                shift_insertion.append((latest["max"], f"{latest['latest']} ({where})"))
            widest = max(balanced, key=lambda a: a["max"] - a["min"],
                         default={"level": "-", "max": 0.0, "min": 0.0})
            for entry in balanced if judged else []:
                skews.append((entry["max"] - entry["min"],
                              f"{entry['level']} ({where}), {entry['earliest']} to {entry['latest']}"))
            spread = ""
            if clock == args.core_clock and balanced and judged:
                earliest = min(balanced, key=lambda a: a["min"])
                last = max(balanced, key=lambda a: a["max"])
                value = last["max"] - earliest["min"]
                across.append((value, f"{len(balanced)} levels ({where}), "
                                      f"{earliest['earliest']} to {last['latest']}"))
                spread = f"{value:.1f}"
            print(f"{run['mode']:<11} {run['corner']:<6} {clock:<9} {sum(a['sinks'] for a in entries):>6} "
                  f"{latest['max']:>12.1f} {latest['level']:<9} {widest['max'] - widest['min']:>8.1f} "
                  f"{widest['level']:<8} {spread:>9}")
    print("Arrivals are of the rising source edge at register clock pins, midway between")
    print("early and late. Clock gates and memories are not counted as registers. The")
    print(f"level top{EARLY} holds the clock units' own registers, which count in the")
    print("insertion delay and not in the skew. Insertion delay and skew are judged in "
          + ", ".join(args.skew_modes) + "; the insertion delay of "
          + (", ".join(args.shift_modes) or "no shift mode") + " has a budget of its own.")

    # WORST PATHS
    for check in ("setup", "hold"):
        paths = sorted((path[1], run["mode"], run["corner"], path[2], path[3])
                       for run in runs for path in run["paths"] if path[0] == check)
        if paths:
            print()
            print(f"worst {check} paths: slack ps, mode, corner, start point, end point")
        for slack, mode, corner, start, end in paths[:args.paths]:
            print(f"  {slack:>8.1f} {mode:<11} {corner:<6} {start} -> {end}")

    # VERDICTS
    print()
    verdicts = []
    for check in ("setup", "hold"):
        worst = min((run["slack"][check][0], f"{run['mode']} {run['corner']}") for run in runs)
        verdicts.append(verdict(worst[0] >= 0, f"flat {check} slack: worst {worst[0]:.1f} ps ({worst[1]})"))
    missing = sum(run["unannotated"] for run in runs)
    verdicts.append(verdict(missing == 0, f"flat parasitics: {missing} driven nets without parasitics"))
    unclocked = sum(run["unclocked"] for run in runs)
    verdicts.append(verdict(unclocked == 0, f"clock arrivals: {unclocked} registers that no clock reaches"))
    worst = max(insertion)
    verdicts.append(verdict(worst[0] <= args.insertion_max,
                            f"insertion delay: {worst[0]:.1f} ps at {worst[1]}, at most {args.insertion_max:g}"))
    if args.shift_modes:
        if not shift_insertion or args.shift_insertion_max is None:
            verdicts.append(verdict(False, "shift insertion delay: no shift run or no budget given"))
        else:
            worst = max(shift_insertion)
            verdicts.append(verdict(worst[0] <= args.shift_insertion_max,
                                    f"shift insertion delay: {worst[0]:.1f} ps at {worst[1]}, "
                                    f"at most {args.shift_insertion_max:g}"))
    worst = max(skews)
    verdicts.append(verdict(worst[0] <= args.skew_max,
                            f"skew within a level: {worst[0]:.1f} ps in {worst[1]}, at most {args.skew_max:g}"))
    if across:
        worst = max(across)
        verdicts.append(verdict(worst[0] <= args.core_skew_max,
                                f"{args.core_clock} skew across levels: {worst[0]:.1f} ps over {worst[1]}, "
                                f"at most {args.core_skew_max:g}"))
    else:
        verdicts.append(verdict(False, f"{args.core_clock} skew across levels: the clock reaches no register"))
    print("\n".join(verdicts))
    sys.exit(0 if all(v.startswith("PASS") for v in verdicts) else 1)


if __name__ == "__main__":
    main()
