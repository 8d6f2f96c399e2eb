#!/usr/bin/env python3
"""Hold the share of SLVT cells in each level's final netlist to its limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import read_lefs

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\S", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "tri",
            "supply0", "supply1", "parameter", "localparam", "endmodule"}


class ParseError(Exception):
    pass


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = " ".join(words[1:])
                macro = None
    return classes


def instances(path):
    """Masters of every instance, from a flat structural netlist."""
    text = Path(path).read_text()
    masters = Counter()
    modules = []
    statement = []
    depth = 0
    start = 0
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*")):
            continue
        if not statement:
            start = match.start()
        statement.append(token)
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if depth or token not in (";", "endmodule"):
            continue
        first = statement[0]
        if first == "module":
            modules.append(statement[1])
        elif first in KEYWORDS:
            pass
        elif len(statement) > 3 and statement[2] == "(" and re.match(r"[A-Za-z_]", first):
            masters[first] += 1
        else:
            line = text.count("\n", 0, start) + 1
            raise ParseError(f"{path}, line {line}: not understood: {' '.join(statement[:4])}")
        statement = []
    if statement:
        raise ParseError(f"{path}: ends inside a statement")
    if not modules:
        raise ParseError(f"{path}: no module")
    return masters


def count_level(path, macros, classes):
    masters = instances(path)
    counts = Counter()
    physical = Counter()
    blocks = 0
    for master, number in masters.items():
        if master not in macros:
            raise ParseError(f"{path}: {master} is in no LEF")
        if macros[master]["class"] == "BLOCK":
            blocks += number
            continue
        signals = [p for p in macros[master]["pins"].values() if p["use"] not in ("POWER", "GROUND")]
        if not signals:
            physical[classes.get(master, "CORE").split()[-1].lower()] += number
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            raise ParseError(f"{path}: {master} has no threshold flavour in its name")
        counts[flavour.group(1)] += number
    return counts, physical, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    failed = False
    verdicts = []
    print(f"{'level':<10} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}  not counted")
    try:
        macros = read_lefs(args.lef)
        classes = lef_classes(args.lef)
        for entry in args.netlist:
            level, _, path = entry.partition("=")
            if not path:
                raise ParseError(f"{entry}: give LEVEL=FILE")
            counts, physical, blocks = count_level(path, macros, classes)
            total = sum(counts.values())
            if total == 0:
                raise ParseError(f"{path}: no standard cells")
            share = 100.0 * counts["SL"] / total
            left_out = [f"{number} {kind}" for kind, number in sorted(physical.items())]
            left_out.append(f"{blocks} macros")
            print(f"{level:<10} {total:>7} {counts['R']:>7} {counts['L']:>7} {counts['SL']:>7} "
                  f"{share:>7.1f}  {', '.join(left_out)}")
            passed = share <= args.max
            failed |= not passed
            verdicts.append(f"{'PASS' if passed else 'FAIL'} SLVT share of {level}: {share:.1f}% "
                            f"of {total} cells (at most {args.max:g}%)")
    except (OSError, ParseError) as error:
        print(f"FAIL SLVT share: {error}")
        sys.exit(1)

    print("Cells are the standard cells of the final netlist. Fill, tap and decap cells")
    print("(every cell without a signal pin) and macros are not counted.")
    print("\n".join(verdicts))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
