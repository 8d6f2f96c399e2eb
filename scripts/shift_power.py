#!/usr/bin/env python3
"""Power and static IR drop of both levels in scan shift, from the alternating
shift run and the router's power and grid reports."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

TIME_UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
NETS = ("VDD", "VSS")


def fail(text):
    print(f"FAIL shift power: {text}")
    sys.exit(1)


def run_figures(log):
    """Window bounds and toggle share of a passed shift run."""
    if not log.is_file():
        fail(f"no log {log}")
    status = Path(str(log) + ".status")
    if not status.is_file() or status.read_text().strip() != "0":
        fail(f"the shift run failed, see {log}")
    text = log.read_text(errors="replace")
    if not re.search(r"^PASS: ", text, re.M):
        fail(f"the shift run did not pass, see {log}")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
        figures.setdefault(name, []).append(float(value))
    for name in ("shift_start_ns", "shift_end_ns", "shift_toggle_pct"):
        if len(figures.get(name, [])) != 1:
            fail(f"{name} is printed {len(figures.get(name, []))} times in {log}")
    begin, end = figures["shift_start_ns"][0], figures["shift_end_ns"][0]
    if end <= begin:
        fail("the shift window is empty")
    return begin, end, figures["shift_toggle_pct"][0]


def dump_step_ns(vcd):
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


def window(args):
    begin, end, toggles = run_figures(args.log)
    # Every chain output must change on every cycle, or some flops were idle.
    if toggles < 100.0:
        fail(f"only {toggles:.2f}% of chain outputs toggled on each cycle of the window")
    step = dump_step_ns(args.vcd)
    print(round(begin / step), round(end / step))


def read_json(path):
    try:
        return json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"unreadable power report {path}: {error}")


def group_total(path, group):
    try:
        return float(read_json(path)[group]["total"])
    except (KeyError, TypeError, ValueError):
        fail(f"no {group} total in {path}")


def lanes(args):
    print(" ".join(f"{lane} {group_total(args.reports / f'power_{lane}.json', 'Total'):.6e}"
                   for lane in args.instances))


def memory_estimates(path):
    """Fixed power of each memory master in watts, from the top's limits."""
    try:
        table = tomllib.loads(Path(path).read_text())["power"]["macro_mw"]
        return {master: float(value) * 1e-3 for master, value in table.items()}
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no memory power estimates in {path}: {error}")


def estimates(args):
    print(" ".join(f"{master} {watts:.6e}" for master, watts in memory_estimates(args.limits).items()))


def worst_drop(path, net, supply):
    """Largest drop on a net, in volts, with the instance and place."""
    if not path.is_file():
        fail(f"no voltage file {path}")
    worst = None
    with path.open(newline="") as table:
        for row in csv.DictReader(table):
            try:
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                fail(f"unreadable line in {path}: {row}")
            drop = supply - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        fail(f"no voltages in {path}")
    return worst


def solved_power(log, name, net):
    """The power that the grid solver took for a net, from the router's log."""
    text = log.read_text(errors="replace") if log.is_file() else ""
    part = text.split(f"grid: {name} {net}\n", 1)
    match = re.search(r"Total power\s*:\s*(\S+) W", part[1]) if len(part) == 2 else None
    if not match:
        fail(f"no solved power of {net} for {name} in {log}")
    return float(match.group(1))


def check_log(log, scopes):
    text = log.read_text(errors="replace") if log.is_file() else ""
    activities = re.findall(r"^Annotated (\d+) pin activities", text, re.M)
    if len(activities) != scopes:
        fail(f"{log} shows {len(activities)} dumps read, not {scopes}")
    unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    memories = re.search(r"^memory macros: (\d+)", text, re.M)
    if not unannotated or not memories:
        fail(f"{log} is incomplete")
    return int(activities[0]), int(unannotated.group(1)), int(memories.group(1))


def judge(args):
    supply = args.supply
    limits = {}
    for entry in args.limits:
        level, path = entry.split("=", 1)
        try:
            limits[level] = float(tomllib.loads(Path(path).read_text())["limits"]["ir_drop_pct"])
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            fail(f"no IR drop limit in {path}: {error}")
    if set(limits) != {"lane", "top"}:
        fail("limits are needed for lane and top")

    lane_pins, lane_open, _ = check_log(args.dir / "lane.log", len(args.lanes))
    top_pins, top_open, memory_count = check_log(args.dir / "top.log", 1)

    # LANES
    rows = {}
    for lane in args.lanes:
        power = group_total(args.dir / f"power_{lane}.json", "Total")
        drops = {net: worst_drop(args.dir / f"ir_{lane}_{net}.csv", net, supply) for net in NETS}
        for net in NETS:
            solved = solved_power(args.dir / "lane.log", lane, net)
            if abs(solved - power) > 0.01 * power:
                fail(f"the grid of {lane} took {solved:.4g} W on {net}, its power is {power:.4g} W")
        rows[lane] = (power, drops)
    lane_total = sum(power for power, _ in rows.values())

    # TOP
    # The lanes are macros without power in the top's report, so the memories
    # must make up its whole macro group, and the grid must have taken the
    # lanes' power on top of the report's total.
    top_report = args.dir / "power_top.json"
    top_power = group_total(top_report, "Total")
    macro = group_total(top_report, "Macro")
    instances = read_json(args.dir / "memories_top.json")
    try:
        memory = sum(float(cell["total"]) for cell in instances)
    except (KeyError, TypeError, ValueError):
        fail("unreadable memory power report")
    if len(instances) != memory_count or abs(memory - macro) > 0.01 * macro + 1e-9:
        fail(f"the memories take {memory:.4g} W but the macro group {macro:.4g} W")
    # Each memory also draws its fixed estimate in the grid, as in sign-off.
    added = re.findall(r"^memory power: \S+ (\S+) (\S+)$",
                       (args.dir / "top.log").read_text(errors="replace"), re.M)
    if len(added) != memory_count:
        fail(f"the top's grid took the estimate for {len(added)} of {memory_count} memories")
    estimate = sum(float(fixed) for _, fixed in added)
    block = top_power + estimate + lane_total
    top_drops = {net: worst_drop(args.dir / f"ir_top_{net}.csv", net, supply) for net in NETS}
    for net in NETS:
        solved = solved_power(args.dir / "top.log", "top", net)
        if abs(solved - block) > 0.01 * block:
            fail(f"the top's grid took {solved:.4g} W on {net}, not {block:.4g} W")

    # REPORT
    def pct(volts):
        return 100.0 * volts / supply

    print(f"{'part':<12}{'power mW':>10}{'VDD drop mV':>13}{'VSS drop mV':>13}  worst place (um)")
    for name, (power, drops) in list(rows.items()) + [("top", (block, top_drops))]:
        places = "; ".join(f"{net} {drops[net][1]} ({drops[net][2]:.2f}, {drops[net][3]:.2f})" for net in NETS)
        print(f"{name:<12}{power * 1e3:>10.3f}{drops['VDD'][0] * 1e3:>13.3f}{drops['VSS'][0] * 1e3:>13.3f}  {places}")
    print(f"top: own cells {(top_power - memory) * 1e3:.3f} mW, {memory_count} memories {memory * 1e3:.3f} mW "
          f"from Liberty and {estimate * 1e3:.3f} mW estimated, {len(rows)} lanes {lane_total * 1e3:.3f} mW "
          f"as macros")
    print(f"pins with activity from the dump: lane {lane_pins}, top {top_pins}; "
          f"drivers without parasitics: lane {lane_open}, top {top_open}")

    lane_drops = {net: max((drops[net] for _, drops in rows.values()), key=lambda drop: drop[0]) for net in NETS}
    figures = {
        "shift_power_mw_lane": max(power for power, _ in rows.values()) * 1e3,
        "shift_power_mw_lanes": lane_total * 1e3,
        "shift_power_mw_top_cells": (top_power - memory) * 1e3,
        "shift_power_mw_memories": memory * 1e3,
        "shift_power_mw_memory_estimate": estimate * 1e3,
        "shift_power_mw_top": block * 1e3,
    }
    misses = []
    for level, drops in (("lane", lane_drops), ("top", top_drops)):
        for net in NETS:
            value = pct(drops[net][0])
            figures[f"shift_ir_{net.lower()}_pct_{level}"] = value
            if value > limits[level]:
                misses.append(f"{level} {net} drop {value:.3f}% (at most {limits[level]:g}%)")
    for name, value in figures.items():
        print(f"FIGURE {name} {value:.3f}")
    if misses:
        fail("; ".join(misses))
    print(f"PASS shift power: worst drop on VDD and VSS {figures['shift_ir_vdd_pct_lane']:.3f}% and "
          f"{figures['shift_ir_vss_pct_lane']:.3f}% in a lane (at most {limits['lane']:g}%), "
          f"{figures['shift_ir_vdd_pct_top']:.3f}% and {figures['shift_ir_vss_pct_top']:.3f}% at the top "
          f"(at most {limits['top']:g}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    window_parser = commands.add_parser("window", help="print the power window's bounds in dump steps")
    window_parser.add_argument("--log", type=Path, required=True, help="log of the shift run")
    window_parser.add_argument("--vcd", type=Path, required=True)
    lanes_parser = commands.add_parser("lanes", help="print each lane's power in watts")
    lanes_parser.add_argument("--reports", type=Path, required=True)
    lanes_parser.add_argument("--instances", nargs="+", required=True)
    estimates_parser = commands.add_parser("estimates", help="print each memory master's fixed power in watts")
    estimates_parser.add_argument("--limits", type=Path, required=True, help="limits file of the top")
    judge_parser = commands.add_parser("judge", help="report the figures and hold the drops to the limits")
    judge_parser.add_argument("--dir", type=Path, required=True)
    judge_parser.add_argument("--lanes", nargs="+", required=True)
    judge_parser.add_argument("--limits", nargs="+", required=True, metavar="LEVEL=FILE",
                              help="limits file of the lane and of the top")
    judge_parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    args = parser.parse_args()
    {"window": window, "lanes": lanes, "estimates": estimates, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
