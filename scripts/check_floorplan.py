#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
           "E": "R270", "W": "R90", "FE": "MY90", "FW": "MX90"}

# Planned limits of the floorplan and scan
UTILIZATION_TOLERANCE = 4.0     # points around the level's target
ASPECT_TOLERANCE = 0.02
STRIP_MAX = 10.0                # um of top rows west of the lanes
CHANNEL_MAX = 10.0              # um between lanes
LAYER_LIMITS = {"iqc_lane": "M6", "iqc_top": "M7"}
SLVT_MAX = 35.0                 # percent of cells


def read_settings(path):
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"pins": {}, "size": (0.0, 0.0), "class": ""}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "layers": set()}
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                macro["pins"][pin]["layers"].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def statements(text):
    return [s.split() for s in text.split(";") if s.strip()]


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"master": words[2], "placed": None, "orient": "N", "status": ""}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["placed"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                component["orient"] = words[index + 5]
                component["status"] = word
        design["components"][words[1]] = component

    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        pin = {"net": None, "direction": "", "placed": None, "layer": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["placed"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        design["pins"][words[1]] = pin

    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections

    stacked = {}
    for words in statements(section("VIAS")):
        if words[0] != "-":
            continue
        if "LAYERS" in words:
            index = words.index("LAYERS")
            stacked[words[1]] = (words[index + 1], words[index + 3])
        else:
            metals = sorted({words[i + 1] for i, w in enumerate(words) if w == "RECT"
                             and words[i + 1].startswith("M")}, key=layer_number)
            if len(metals) == 2:
                stacked[words[1]] = tuple(metals)
    design["vias"] = []
    for words in statements(section("SPECIALNETS")):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])
            if word in stacked and words[index - 1] == ")" and words[index - 4] == "(":
                x, y = int(words[index - 3]) / units, int(words[index - 2]) / units
                design["vias"].append((stacked[word], x, y))
    return design


class Checker:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, passed, text):
        self.lines.append(("pass " if passed else "FAIL ") + text)
        if not passed:
            self.failures.append(text)


def name_matches(name, patterns):
    plain = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(plain, pattern.replace("[", "[[]"))
               for pattern in patterns)


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 0


def check_outline(design, macros, settings, checker, target):
    left, bottom, right, top = design["die"]
    margin = float(settings.get("CORE_MARGIN", "0"))
    core = (left + margin, bottom + margin, right - margin, top - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    for component in design["components"].values():
        w, h = macros.get(component["master"], {"size": (0, 0)})["size"]
        area += w * h
    utilization = 100.0 * area / (width * height)
    checker.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"utilization {utilization:.1f}% against {target:g}% "
                  f"(within {UTILIZATION_TOLERANCE:.0f} points)")
    aspect = height / width
    wanted = float(settings["CORE_ASPECT"])
    checker.check(abs(aspect - wanted) <= ASPECT_TOLERANCE * wanted,
                  f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} against {wanted}")
    cells = [c["master"] for c in design["components"].values()
             if macros.get(c["master"], {}).get("class") == "CORE"]
    slvt = 100.0 * sum(m.endswith("_SL") for m in cells) / max(1, len(cells))
    checker.check(slvt <= SLVT_MAX, f"SLVT {slvt:.1f}% of {len(cells)} cells (at most {SLVT_MAX:.0f}%)")
    return core


def check_pins(design, settings, checker):
    left, bottom, right, top = design["die"]
    edges = {"PINS_WEST": "west", "PINS_EAST": "east", "PINS_NORTH": "north", "PINS_SOUTH": "south"}
    for variable, edge in edges.items():
        patterns = settings.get(variable, "").split()
        names = [n for n in design["pins"] if name_matches(n, patterns)]
        wrong = []
        for name in names:
            x, y = design["pins"][name]["placed"]
            side = {"west": abs(x - left), "east": abs(x - right),
                    "north": abs(y - top), "south": abs(y - bottom)}
            if min(side, key=side.get) != edge:
                wrong.append(name)
        checker.check(not wrong and names,
                      f"{len(names)} pins on the {edge} edge"
                      + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))


def check_top_macros(design, macros, settings, core, checker):
    def placed(master):
        found = []
        for name, component in design["components"].items():
            if component["master"] == master:
                numbers = tuple(int(n) for n in re.findall(r"\d+", name))
                x, y = component["placed"]
                w, h = macros[master]["size"]
                if component["orient"] in ("E", "W", "FE", "FW"):
                    w, h = h, w
                found.append((numbers, name, (x, y, x + w, y + h), ORIENTS[component["orient"]],
                              component["status"]))
        return [entry[1:] for entry in sorted(found)]

    lanes = placed(settings["LANE_MASTER"])
    banks = placed(settings["BANK_MASTER"])
    queues = placed(settings["QUEUE_MASTER"])
    checker.check(len(lanes) == 4 and len(banks) == 12 and len(queues) == 4,
                  f"{len(lanes)} lanes, {len(banks)} banks, {len(queues)} queue memories")
    if len(lanes) != 4 or len(banks) != 12 or len(queues) != 4:
        return

    for name, box, orient, status in lanes + banks + queues:
        checker.check(status in ("FIXED", "COVER") or status == "PLACED",
                      f"{name} placed ({status})")

    # Lane column on the west, lane 0 at the north, narrow channels
    checker.check(all(orient == "R0" for _, _, orient, _ in lanes), "lanes unturned (R0)")
    strip = min(box[0] for _, box, _, _ in lanes) - core[0]
    checker.check(0 <= strip <= STRIP_MAX, f"west strip {strip:.2f} um (at most {STRIP_MAX:.0f})")
    columns = {round(box[0], 3) for _, box, _, _ in lanes}
    checker.check(len(columns) == 1, "lanes in one column")
    tops = [box[3] for _, box, _, _ in lanes]
    checker.check(tops == sorted(tops, reverse=True), "lanes in order, lane 0 at the north")
    for (upper, lower) in zip(lanes, lanes[1:]):
        channel = upper[1][1] - lower[1][3]
        checker.check(0 < channel <= CHANNEL_MAX,
                      f"channel {channel:.2f} um between {upper[0]} and {lower[0]} (at most {CHANNEL_MAX:.0f})")

    # Banks face each other across the channel, the queue faces east
    lane_right = max(box[2] for _, box, _, _ in lanes)
    west_x = min(box[0] for _, box, _, _ in banks)
    west = [b for b in banks if abs(b[1][0] - west_x) < 1e-3]
    east = [b for b in banks if abs(b[1][0] - west_x) >= 1e-3]
    checker.check(len(west) == 6 and len(east) == 6 and west_x > lane_right,
                  "banks in two columns of six east of the lanes")
    checker.check(all(b[2] == "MY" for b in west) and all(b[2] == "R0" for b in east),
                  "bank pins face the channel between the columns (MY west, R0 east)")
    north_block = [b[0] for b in banks[:4]]
    checker.check(all(b[1][1] >= max(x[1][1] for x in banks[4:]) for b in banks[:4]),
                  f"set 0 ({', '.join(north_block)}) is the north block")
    bank_right = max(box[2] for _, box, _, _ in banks)
    checker.check(all(q[1][0] > bank_right and q[2] == "MY" for q in queues),
                  "queue memories east of the banks, pins facing east (MY)")

    # Sample pins of each lane on the west edge beside their lane
    pattern = settings.get("LANE_PORTS", "smp%d_*")
    for index, (name, box, _, _) in enumerate(lanes):
        pins = [p for p in design["pins"] if name_matches(p, [pattern % index])]
        outside = [p for p in pins
                   if not (box[1] - 1e-3 <= design["pins"][p]["placed"][1] <= box[3] + 1e-3)
                   or design["pins"][p]["placed"][0] > design["die"][0] + 1.0]
        checker.check(pins and not outside,
                      f"{len(pins)} sample pins of lane {index} on the west edge beside {name}"
                      + (f", {len(outside)} elsewhere" if outside else ""))

    # Strip cells west of their lane, the ring node above lane 0
    lane_west = min(box[0] for _, box, _, _ in lanes)
    lane_top = lanes[0][1][3]
    half_channel = float(settings.get("LANE_CHANNEL", "0")) / 2
    placements = [(
        [pattern % index for pattern in settings.get("STRIP_CELLS", "").split()],
        lambda x, y, box=box: x < lane_west and box[1] - half_channel <= y <= box[3] + half_channel,
        f"in the west strip beside {name}") for index, (name, box, _, _) in enumerate(lanes)]
    placements.append((settings.get("NORTH_WEST_CELLS", "").split(),
                       lambda x, y: y > lane_top and x < lanes[0][1][2], "above lane 0"))
    for patterns, inside, where in placements:
        members = [c for n, c in design["components"].items() if patterns and name_matches(n, patterns)]
        outside = [c for c in members if not inside(*c["placed"])]
        checker.check(members and not outside,
                      f"{len(members)} cells of {' '.join(patterns)} {where}, {len(outside)} elsewhere")

    # The top's M7 grid lands on every lane's M6 straps
    for name, box, _, _ in lanes:
        landed = sum(1 for layers, x, y in design["vias"] if layers == ("M6", "M7")
                     and box[0] <= x <= box[2] and box[1] <= y <= box[3])
        checker.check(landed > 0, f"{landed} M6 to M7 supply vias over {name}")

    # Every memory's M4 supply rails reach the grid through M5
    for name, box, _, _ in banks + queues:
        landed = sum(1 for layers, x, y in design["vias"] if layers == ("M4", "M5")
                     and box[0] <= x <= box[2] and box[1] <= y <= box[3])
        checker.check(landed > 0, f"{landed} M4 to M5 supply vias over {name}")

    # Keep-outs: no cell centre inside a macro or its halo
    halo = float(settings.get("MACRO_HALO", "0"))
    boxes = [box for _, box, _, _ in lanes + banks + queues]
    inside = 0
    for component in design["components"].values():
        if component["placed"] is None or macros.get(component["master"], {}).get("class") == "BLOCK":
            continue
        w, h = macros.get(component["master"], {"size": (0, 0)})["size"]
        cx, cy = component["placed"][0] + w / 2, component["placed"][1] + h / 2
        if any(b[0] - halo < cx < b[2] + halo and b[1] - halo < cy < b[3] + halo for b in boxes):
            inside += 1
    checker.check(inside == 0, f"{inside} cells inside a macro or its {halo:g} um keep-out")
    crossing = [r for r in design["rows"]
                if any(b[0] - halo < r[2] and r[0] < b[2] + halo and b[1] - halo < r[1] + 0.27
                       and r[1] < b[3] + halo for b in boxes)]
    checker.check(not crossing, f"{len(crossing)} rows inside a macro keep-out")


def check_layers(design, settings, level, checker):
    limit = LAYER_LIMITS[level]
    checker.check(settings.get("MAX_ROUTING_LAYER") == limit,
                  f"routing layers {settings.get('MIN_ROUTING_LAYER')} to "
                  f"{settings.get('MAX_ROUTING_LAYER')}, top {limit}")
    highest = max((layer_number(layer) for layer in design["special_layers"]), default=0)
    checker.check(highest == layer_number(limit),
                  f"power grid up to M{highest}, supply pins on {settings.get('PDN_PIN_LAYER')}")
    high_pins = [n for n, p in design["pins"].items() if layer_number(p["layer"]) > layer_number(limit)]
    checker.check(not high_pins, f"{len(high_pins)} pins above {limit}")


def check_scan(design, macros, settings, checker, spares):
    pairs = dict(pair.split(":") for pair in settings["SCAN_SWAP"].split())
    scan_kinds = set(pairs.values())
    plain_kinds = set(pairs)

    # Spare flops stay off the chains, with their clocks tied low.
    spare = {name for name in design["components"] if name_matches(name, spares)}
    flops = {name for name, c in design["components"].items()
             if c["master"].split("_")[0] in scan_kinds and name not in spare}
    plain = [name for name, c in design["components"].items()
             if c["master"].split("_")[0] in plain_kinds and name not in spare]
    checker.check(not plain, f"{len(flops)} scan flops, {len(plain)} flops left unswapped")
    spare_flops = [name for name in spare
                   if design["components"][name]["master"].split("_")[0] in scan_kinds | plain_kinds]
    if spare:
        checker.lines.append(f"note {len(spare_flops)} spare flops left out of the scan checks")

    # Pin lookups
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = macros.get(design["components"][inst]["master"], {"pins": {}})
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    readers = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            readers[net].append((inst, pin))

    clocks = settings["SCAN_CLOCKS"].split()
    memo = {}

    def roots(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        driver = drivers.get(net)
        found = set()
        if driver and depth < 40:
            inst, pin = driver
            if inst == "PIN":
                if pin in clocks:
                    found.add(pin)
            else:
                master = macros[design["components"][inst]["master"]]
                if master["class"] == "BLOCK":
                    pass
                elif "GCLK" in master["pins"]:
                    if (inst, "CLK") in net_of:
                        found |= roots(net_of[(inst, "CLK")], depth + 1)
                elif "CLK" not in master["pins"]:
                    for name, info in master["pins"].items():
                        if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and (inst, name) in net_of:
                            found |= roots(net_of[(inst, name)], depth + 1)
        memo[net] = frozenset(found)
        return memo[net]

    def single_input(inst):
        master = macros.get(design["components"].get(inst, {}).get("master"), {"pins": {}, "class": ""})
        inputs = [n for n, i in master["pins"].items() if i["direction"] == "INPUT" and i["use"] == "SIGNAL"]
        outputs = [n for n, i in master["pins"].items() if i["direction"] == "OUTPUT"]
        if master["class"] != "CORE" or len(inputs) != 1 or len(outputs) != 1 or "CLK" in master["pins"]:
            return None
        return outputs[0]

    # The next flop of a chain reads the net at SI, through buffers or
    # inverters that repair may have put in between.
    def next_in_chain(net, out_net, depth=0):
        shift_inputs = [inst for inst, pin in readers[net] if pin == "SI" and inst in flops]
        if len(shift_inputs) == 1:
            return shift_inputs[0]
        if shift_inputs or depth > 16:
            return None
        if net == out_net:
            return "OUT"
        for inst, pin in readers[net]:
            output = single_input(inst) if inst != "PIN" else None
            if output and (inst, output) in net_of:
                found = next_in_chain(net_of[(inst, output)], out_net, depth + 1)
                if found:
                    return found
        return None

    first = int(settings.get("SCAN_CHAIN_FIRST", "0"))
    count = int(settings["SCAN_CHAINS"])
    limit = int(settings["SCAN_MAX_LENGTH"])
    sync_pattern = settings.get("SYNC_FIRST_STAGE", "")
    seen = set()
    lengths = []
    for index in range(first, first + count):
        scan_in, scan_out = f"{settings['SCAN_IN']}[{index}]", f"{settings['SCAN_OUT']}[{index}]"
        net = design["pins"].get(scan_in, {}).get("net")
        out_net = design["pins"].get(scan_out, {}).get("net")
        chain = []
        broken = None
        while net is not None and net != out_net:
            step = next_in_chain(net, out_net)
            if step is None or step in seen:
                broken = f"no single next flop behind net {net}"
                break
            if step == "OUT":
                break
            seen.add(step)
            chain.append(step)
            net = net_of.get((step, "QN"))
        if broken or not chain:
            checker.check(False, f"chain {index} from {scan_in} is broken: {broken or 'no flops'}")
            continue
        domains = {roots(net_of[(flop, "CLK")]) for flop in chain if (flop, "CLK") in net_of}
        last_sync = fnmatch.fnmatchcase(chain[-1].replace("\\", ""), sync_pattern.replace("[", "[[]"))
        ok = len(chain) <= limit and len(domains) == 1 and not last_sync
        lengths.append(len(chain))
        checker.check(ok, f"chain {index}: {len(chain)} flops, clock "
                      + "/".join("+".join(sorted(d)) or "none" for d in domains)
                      + (", ends on a synchronizer's first stage" if last_sync else ""))
    unchained = flops - seen
    checker.check(not unchained, f"{len(seen)} flops in chains, {len(unchained)} in none"
                  + (f" such as {sorted(unchained)[0]}" if unchained else ""))
    if lengths:
        checker.lines.append(f"note chains of {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report")
    parser.add_argument("--utilization", type=float,
                        help="target in percent, else the settings' CORE_UTILIZATION")
    parser.add_argument("--spare", nargs="*", default=[], help="instance patterns of spare cells")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    checker = Checker()

    target = args.utilization if args.utilization is not None else float(settings["CORE_UTILIZATION"])
    core = check_outline(design, macros, settings, checker, target)
    check_pins(design, settings, checker)
    if settings.get("LANE_MASTER"):
        check_top_macros(design, macros, settings, core, checker)
    check_layers(design, settings, args.level, checker)
    check_scan(design, macros, settings, checker, args.spare)

    text = "\n".join(checker.lines + [f"{len(checker.failures)} failed"])
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
