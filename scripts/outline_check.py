#!/usr/bin/env python3
"""Hold a level's final layout to its utilization, outline and channel targets."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import read_def, read_lefs, read_settings

# Outward normal of an edge after each DEF orientation
EDGES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
         "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y)}


class InputError(Exception):
    pass


def pin_edges(paths, names):
    """Edge of each named macro that holds most of its signal pins."""
    edges = {}
    for path in paths:
        macro = pin = None
        size = None
        counts = Counter()
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, size, counts = words[1], None, Counter()
            elif macro not in names:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                signal = True
            elif words[0] == "OBS" or words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif pin and words[0] == "USE":
                signal = words[1] not in ("POWER", "GROUND")
            elif pin and signal and words[0] == "RECT" and size:
                x = (float(words[1]) + float(words[3])) / 2
                y = (float(words[2]) + float(words[4])) / 2
                gaps = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
                counts[min(gaps, key=gaps.get)] += 1
                pin = None
            elif words[0] == "END" and words[1:] == [macro]:
                if not counts:
                    raise InputError(f"{path}: {macro} has no signal pin shapes")
                edges[macro] = counts.most_common(1)[0][0]
                macro = None
    missing = set(names) - set(edges)
    if missing:
        raise InputError(f"no LEF gives the pins of {', '.join(sorted(missing))}")
    return edges


def boxes(design, macros, masters):
    found = []
    for name, component in design["components"].items():
        if component["master"] not in masters:
            continue
        if component["placed"] is None:
            raise InputError(f"{name} is not placed")
        width, height = macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["placed"]
        found.append({"name": name, "master": component["master"], "orient": component["orient"],
                      "box": (x, y, x + width, y + height)})
    return found


def index_of(name):
    numbers = re.findall(r"\d+", name)
    return int(numbers[0]) if numbers else 0


def between(first, second, others, axis):
    """Gap from first to second along axis (0 east, 1 north), or None where they
    do not overlap across it or another macro stands between them."""
    if first is second:
        return None
    low, high = first["box"], second["box"]
    across = 1 - axis
    start, end = max(low[across], high[across]), min(low[across + 2], high[across + 2])
    gap = high[axis] - low[axis + 2]
    if end - start <= 1e-3 or gap < -1e-3:
        return None
    for other in others:
        box = other["box"]
        if other is first or other is second:
            continue
        if box[axis + 2] > low[axis + 2] + 1e-3 and box[axis] < high[axis] - 1e-3 \
                and box[across + 2] > start + 1e-3 and box[across] < end - 1e-3:
            return None
    return gap


def facing(first, second, edges, axis):
    """Whether the pin edges of two macros face each other along axis."""
    def normal(item):
        turn = TURNS.get(item["orient"])
        if turn is None:
            raise InputError(f"{item['name']} is placed {item['orient']}, which this check does not read")
        return turn(*EDGES[edges[item["master"]]])
    return normal(first)[axis] == 1 and normal(second)[axis] == -1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="target in percent")
    parser.add_argument("--utilization-tolerance", type=float, required=True, help="points either way")
    parser.add_argument("--aspect", required=True, help="width to height, such as 2:1")
    parser.add_argument("--aspect-tolerance", type=float, required=True, help="percent of the ratio")
    parser.add_argument("--channel-max", type=float, help="widest channel in um, at a level with macros")
    args = parser.parse_args()

    verdicts = []

    def judge(passed, text):
        verdicts.append(("PASS " if passed else "FAIL ") + text)

    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        macros = read_lefs(args.lef)
        design = read_def(args.def_file)
        if not design["components"] or not design["rows"]:
            raise InputError(f"{args.def_file} has no components or no rows")
        margin = float(settings["CORE_MARGIN"])
        width_part, _, height_part = args.aspect.partition(":")
        wanted = float(width_part) / float(height_part)

        # CORE
        left, bottom, right, top = design["die"]
        core = (left + margin, bottom + margin, right - margin, top - margin)
        rows = design["rows"]
        outside = [r for r in rows if r[0] < core[0] - 1e-3 or r[2] > core[2] + 1e-3
                   or r[1] < core[1] - 1e-3 or r[1] > core[3] + 1e-3]
        if outside:
            raise InputError(f"{len(outside)} rows lie outside the core that CORE_MARGIN gives")
        width, height = core[2] - core[0], core[3] - core[1]
        core_area = width * height

        # AREA
        logic = macro_area = 0.0
        left_out = Counter()
        for name, component in design["components"].items():
            master = macros.get(component["master"])
            if master is None:
                raise InputError(f"{component['master']} of {name} is in no LEF")
            area = master["size"][0] * master["size"][1]
            if master["class"] == "BLOCK":
                macro_area += area
            elif any(p["use"] not in ("POWER", "GROUND") for p in master["pins"].values()):
                logic += area
            else:
                left_out[component["master"].split("_")[0]] += 1
        if logic == 0.0:
            raise InputError(f"{args.def_file} has no standard cells")
        utilization = 100.0 * (logic + macro_area) / core_area
        aspect = width / height
    except (OSError, KeyError, ValueError, IndexError, AttributeError, InputError) as error:
        print(f"FAIL outline of {args.level}: {type(error).__name__}: {error}")
        sys.exit(1)

    print(f"{args.level}: core {width:.2f} x {height:.2f} um ({core_area:.0f} um2), "
          f"die {right - left:.2f} x {top - bottom:.2f} um")
    print(f"{'cells um2':>10} {'macros um2':>11} {'utilization':>12} {'width:height':>13}")
    print(f"{logic:>10.0f} {macro_area:>11.0f} {utilization:>11.1f}% {aspect:>11.3f}:1")
    print("Utilization counts standard cells with a signal pin and macros, over the core.")
    print("Not counted: " + (", ".join(f"{n} {k}" for k, n in sorted(left_out.items())) or "none"))
    judge(abs(utilization - args.utilization) <= args.utilization_tolerance,
          f"utilization of {args.level}: {utilization:.1f}% against {args.utilization:g}% "
          f"(within {args.utilization_tolerance:g} points)")
    judge(abs(aspect - wanted) <= wanted * args.aspect_tolerance / 100,
          f"outline of {args.level}: {aspect:.3f}:1 against {args.aspect} "
          f"(within {args.aspect_tolerance:g}% of the ratio)")

    if args.channel_max is not None:
        try:
            channel_verdicts, table = check_channels(design, macros, settings, core, args)
        except (OSError, KeyError, ValueError, InputError) as error:
            print(f"FAIL channels of {args.level}: {type(error).__name__}: {error}")
            sys.exit(1)
        print()
        print(f"{'channel':<34} {'pairs':>5} {'min um':>7} {'max um':>7}  judged")
        for line in table:
            print(line)
        verdicts.extend(channel_verdicts)

    print("\n".join(verdicts))
    sys.exit(0 if all(v.startswith("PASS") for v in verdicts) else 1)


def check_channels(design, macros, settings, core, args):
    lane_master = settings["LANE_MASTER"]
    memory_masters = settings["MEMORY_MASTERS"].split()
    lanes = sorted(boxes(design, macros, [lane_master]), key=lambda b: index_of(b["name"]))
    memories = boxes(design, macros, memory_masters)
    if not lanes or not memories:
        raise InputError(f"{len(lanes)} lanes and {len(memories)} memories placed")
    edges = pin_edges(args.lef, memory_masters)
    everything = lanes + memories
    verdicts = []

    # Lane column on the west, lane 0 at the north
    columns = {round(lane["box"][0], 3) for lane in lanes}
    west_of_all = max(lane["box"][2] for lane in lanes) <= min(m["box"][0] for m in memories) + 1e-3
    tops = [lane["box"][3] for lane in lanes]
    in_order = all(upper > lower for upper, lower in zip(tops, tops[1:]))
    verdicts.append(("PASS " if len(columns) == 1 and west_of_all and in_order else "FAIL ")
                    + f"lane column of {args.level}: {len(lanes)} lanes, "
                    + ("one column" if len(columns) == 1 else f"{len(columns)} columns")
                    + (", west of every memory" if west_of_all else ", not west of every memory")
                    + (f", {lanes[0]['name']} at the north" if in_order else ", out of order"))

    # Gaps between neighbours
    kinds = {}

    def add(kind, gap, pair, judged):
        kinds.setdefault(kind, {"gaps": [], "judged": judged})["gaps"].append((gap, pair))

    for lane in lanes:
        blocked = any(m["box"][2] <= lane["box"][0] + 1e-3 and m["box"][3] > lane["box"][1]
                      and m["box"][1] < lane["box"][3] for m in everything if m is not lane)
        if not blocked:
            add("lane to west core edge", lane["box"][0] - core[0], lane["name"], True)
    for first in everything:
        for second in everything:
            for axis in (0, 1):
                gap = between(first, second, everything, axis)
                if gap is None:
                    continue
                pair = f"{first['name']} and {second['name']}"
                lane_count = (first in lanes) + (second in lanes)
                if lane_count == 2:
                    add("lane to lane", gap, pair, True)
                elif lane_count == 1:
                    add("lane to memory", gap, pair, False)
                elif facing(first, second, edges, axis):
                    # The crossbar and framer stand between the bank columns,
                    # so that gap is a placement area and not a channel.
                    add("memories pin edge to pin edge", gap, pair, False)
                else:
                    add("memories not facing", gap, pair, False)

    table = []
    for kind, entry in kinds.items():
        gaps = sorted(entry["gaps"])
        table.append(f"{kind:<34} {len(gaps):>5} {gaps[0][0]:>7.2f} {gaps[-1][0]:>7.2f}  "
                     + ("yes" if entry["judged"] else "no"))
        if entry["judged"]:
            widest, pair = gaps[-1]
            passed = 0 <= gaps[0][0] and widest <= args.channel_max
            verdicts.append(("PASS " if passed else "FAIL ")
                            + f"channels of {args.level}, {kind}: widest {widest:.2f} um "
                            + f"({pair}), at most {args.channel_max:g} um")
    for kind in ("lane to lane", "lane to west core edge"):
        if kind not in kinds:
            verdicts.append(f"FAIL channels of {args.level}, {kind}: none found")
    return verdicts, table


if __name__ == "__main__":
    main()
