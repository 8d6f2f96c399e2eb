#!/usr/bin/env python3
"""Split a level's standard-cell area by the kind of cell, from one stage's DEF.

A report, not a check: it says what each step of the layout added to the
scan-swapped netlist, in um2 and in points of utilization over the core.
Cells count as the layout checks count them (standard cells with a signal
pin; fill and taps are left out), and macros are left out. The kind comes
from the instance name that the step gave the cell, so a cell that repair
resized keeps the kind of the netlist cell it replaced.
"""

import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_def, read_lefs, read_settings

# Instance-name prefixes of the cells that layout steps add, in the order
# in which they are tried. The last component of a hierarchical name counts.
KINDS = [
    ("repair: rebuffering", re.compile(r"^rebuffer\d+$")),
    ("repair: slew and load", re.compile(r"^(load_slew|max_cap|split|wire)\d+$")),
    ("repair: wire length", re.compile(r"^max_length\d+$")),
    ("repair: logic rebuilt", re.compile(r"^remap\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkgate|cts)_|_delay\d*$|_clock_buffer$|_buffer\d*$")),
    ("spare cells", re.compile(r"^spare_")),
]
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def kind_of(name, master):
    leaf = name.replace("\\", "").split("/")[-1].split(".")[-1]
    for kind, pattern in KINDS:
        if pattern.search(leaf):
            return kind
    return "netlist: registers and clock gates" if FLOP.match(master) else "netlist: logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    args = parser.parse_args()
    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        macros = read_lefs(args.lef)
        design = read_def(args.def_file)
        if not design["components"]:
            raise ValueError(f"{args.def_file} has no components")
        margin = float(settings["CORE_MARGIN"])
        left, bottom, right, top = design["die"]
        core_area = (right - left - 2 * margin) * (top - bottom - 2 * margin)
        area = Counter()
        count = Counter()
        for name, component in design["components"].items():
            master = macros.get(component["master"])
            if master is None:
                raise ValueError(f"{component['master']} of {name} is in no LEF")
            if master["class"] == "BLOCK":
                continue
            if not any(p["use"] not in ("POWER", "GROUND") for p in master["pins"].values()):
                continue
            kind = kind_of(name, component["master"])
            area[kind] += master["size"][0] * master["size"][1]
            count[kind] += 1
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"area by kind: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"{args.def_file}: core {core_area:.0f} um2, standard cells without macros")
    print(f"{'kind':36} {'cells':>8} {'um2':>9} {'points':>7}")
    for kind, value in area.most_common():
        print(f"{kind:36} {count[kind]:>8} {value:>9.1f} {100 * value / core_area:>7.2f}")
    total = sum(area.values())
    print(f"{'total':36} {sum(count.values()):>8} {total:>9.1f} {100 * total / core_area:>7.2f}")


if __name__ == "__main__":
    main()
