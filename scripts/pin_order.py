#!/usr/bin/env python3
"""Write the pin order of each level's final DEF into the integration notes."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

EDGES = ["west", "east", "north", "south"]
# A pin centre further than this from every die edge is not on the boundary (um).
EDGE_TOLERANCE = 1.0
# DEF orientations as (x, y) of a point relative to the pin's origin.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
BIT = re.compile(r"(.+)\[(\d+)\]")


class DefError(Exception):
    pass


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    for name, found in [("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS section", section)]:
        if not found:
            raise DefError(f"{path}: no {name}")
    scale = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [x for x, _ in corners], [y for _, y in corners]
    box = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)

    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise DefError(f"{path}: PINS gives {section.group(1)} pins and holds {len(entries)}")
    pins = []
    for entry in entries:
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            raise DefError(f"{path}: cannot read pin entry '{entry[:60]}'")
        name = name.group(1).replace("\\", "")
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        ports = re.split(r"\+\s*PORT\b", entry)[1:] or [entry]
        for port in ports:
            pins.append(pin_place(path, name, port, scale, box))
    return design.group(1), box, pins


def pin_place(path, name, port, scale, box):
    shape = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+\+\s*\w+\s+\S+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                      r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
    if not shape or not place:
        raise DefError(f"{path}: pin {name} has no {'LAYER shape' if not shape else 'placement'}")
    if place.group(3) not in ORIENTATIONS:
        raise DefError(f"{path}: pin {name} has the unknown orientation {place.group(3)}")
    layer = shape.group(1)
    x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
    dx, dy = ORIENTATIONS[place.group(3)]((x1 + x2) / 2, (y1 + y2) / 2)
    x = (int(place.group(1)) + dx) / scale
    y = (int(place.group(2)) + dy) / scale
    gaps = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > EDGE_TOLERANCE:
        raise DefError(f"{path}: pin {name} lies {gaps[edge]:.3f} um inside the die")
    position = y if edge in ("west", "east") else x
    return {"name": name, "edge": edge, "layer": layer, "position": position}


def groups_of(pins):
    """Rows in order along each edge, with neighbouring bits of one bus on one layer joined."""
    rows = []
    for pin in sorted(pins, key=lambda pin: (EDGES.index(pin["edge"]), pin["position"], pin["name"])):
        bit = BIT.fullmatch(pin["name"])
        last = rows[-1] if rows else None
        if (bit and last and last["bus"] == bit.group(1) and last["edge"] == pin["edge"]
                and last["layer"] == pin["layer"]):
            last["bits"].append(int(bit.group(2)))
            last["last"] = pin["position"]
            continue
        rows.append({"bus": bit.group(1) if bit else None, "bits": [int(bit.group(2))] if bit else [],
                     "name": pin["name"], "edge": pin["edge"], "layer": pin["layer"],
                     "first": pin["position"], "last": pin["position"]})
    return rows


def bit_ranges(bits):
    """Bits from high to low, with runs written as high:low."""
    bits = sorted(set(bits), reverse=True)
    runs = [[bits[0], bits[0]]]
    for bit in bits[1:]:
        if bit == runs[-1][1] - 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(str(high) if high == low else f"{high}:{low}" for high, low in runs)


def table(design, def_path, box, pins):
    rows = groups_of(pins)
    width, height = box[2] - box[0], box[3] - box[1]
    header = (
        f"``{design}`` has {len(pins)} signal pins on a die of {width:.3f} um by {height:.3f} um. "
        f"The table below is generated by ``scripts/pin_order.py`` from ``{def_path}``. "
        "A position is the pin centre's distance from the die's lower-left corner, "
        "y on the west and east edges and x on the north and south edges, and rows run "
        "along each edge in rising position. Bits of one bus that lie next to each other on "
        "one edge and layer are grouped into one row, with the positions of the first and "
        "last of them. The order of the bits inside a group is in the DEF. Supply pins are "
        "left out.")
    lines = textwrap.wrap(header, 78) + [
        "",
        f".. list-table:: ``{design}`` pin order (generated by ``scripts/pin_order.py``)",
        "   :header-rows: 1",
        "",
        "   * - pin",
        "     - edge",
        "     - layer",
        "     - position (um)",
    ]
    for row in rows:
        if row["bus"] is not None and len(row["bits"]) > 1:
            name = f"{row['bus']}[{bit_ranges(row['bits'])}]"
            position = f"{row['first']:.3f} to {row['last']:.3f}"
        else:
            name = row["name"]
            position = f"{row['first']:.3f}"
        lines += [f"   * - ``{name}``", f"     - {row['edge']}", f"     - {row['layer']}",
                  f"     - {position}"]
    return lines, len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", required=True, help="document with the markers")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="final DEF of each level")
    args = parser.parse_args()

    doc = Path(args.doc)
    lines = doc.read_text().splitlines()
    for def_path in args.defs:
        try:
            design, box, pins = read_def(def_path)
        except (DefError, OSError) as error:
            print(f"ERROR: {error}")
            return 1
        if not pins:
            print(f"ERROR: {def_path}: no signal pins")
            return 1
        begin = f".. pin order of {design} begins"
        end = f".. pin order of {design} ends"
        starts = [index for index, line in enumerate(lines) if line.startswith(begin)]
        ends = [index for index, line in enumerate(lines) if line.strip() == end]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            print(f"ERROR: {args.doc} needs one '{begin} ...' line and one '{end}' line after it")
            return 1
        body, count = table(design, def_path, box, pins)
        marker = f"{begin} (generated by scripts/pin_order.py from {def_path}; do not edit)"
        lines[starts[0]:ends[0] + 1] = [marker, ""] + body + ["", end]
        print(f"{design}: {len(pins)} pins in {count} rows from {def_path}")
    doc.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
