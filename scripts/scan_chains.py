#!/usr/bin/env python3
"""Write the scan chains of a stitched netlist as a table for the pattern tools."""

import argparse
import csv
import sys

from scan_shift import SCAN_FLOPS, Netlist, bit_range, cell_base, read_modules, read_report, sinks

COLUMNS = ["chain", "scan_in", "scan_out", "clock", "length", "scan_out_inversion",
           "position_from_scan_in", "flop", "cell", "si_inversion"]


class Fault(Exception):
    pass


class Design:
    def __init__(self, top, netlists, modules, scan_in, scan_out, clocks):
        self.top = top
        self.netlists = netlists
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.clocks = clocks
        self.drivers = {name: drivers_of(netlist, modules) for name, netlist in netlists.items()}
        self.roots = {}

    def walk(self, name, chain, path):
        """Flops from scan_in[chain] to scan_out[chain], with the parity at each shift input."""
        netlist = self.netlists[name]
        net = netlist.find(f"{self.scan_in}[{chain}]")
        end = netlist.find(f"{self.scan_out}[{chain}]")
        flops, invert, seen = [], 0, set()
        while True:
            if net in seen:
                raise Fault(f"{name}: loop at net {net}")
            seen.add(net)
            found = sinks(netlist, net, self.netlists, self.scan_in, end)
            if len(found) != 1:
                raise Fault(f"{name}: net {net} reaches {len(found)} shift inputs or chain ends")
            kind, load, parity = found[0]
            invert ^= parity
            if kind == "end":
                return flops, invert
            master, instance, pin, pins = load
            if kind == "flop":
                if not cell_base(master).startswith("SDFH"):
                    raise Fault(f"{path}{instance}: {master} does not shift on the rising edge")
                flops.append({"flop": path + instance, "cell": master, "inverted": invert,
                              "clocks": self.clock_roots(name, netlist.output_net(pins, "CLK"), path)})
                invert ^= 1
                net = netlist.output_net(pins, "QN")
                if net is None:
                    raise Fault(f"{path}{instance} has no QN net")
                continue
            inner = int(pin[len(self.scan_in) + 1:-1])
            inner_flops, inner_invert = self.walk(master, inner, f"{path}{instance}/")
            flops += [dict(flop, inverted=flop["inverted"] ^ invert) for flop in inner_flops]
            invert ^= inner_invert
            width = self.netlists[master].module.widths.get(self.scan_out)
            bits = pins.get(self.scan_out, [])
            if width is None or len(bits) != abs(width[0] - width[1]) + 1:
                raise Fault(f"{path}{instance} has no full {self.scan_out} connection")
            net = netlist.find(bits[bit_range(*width).index(inner)])

    def clock_roots(self, name, net, path):
        """Clock ports of the level that reach a net through buffers, muxes and clock gates."""
        if net is None:
            return frozenset()
        key = (name, net, path)
        if key in self.roots:
            return self.roots[key]
        self.roots[key] = frozenset()
        module = self.netlists[name].module
        found = set()
        if net in module.directions:
            if path:
                found |= self.parent_roots(path, net)
            elif net in self.clocks:
                found.add(net)
        driver = self.drivers[name].get(net)
        if driver is not None:
            master, _, pins = driver
            cell = self.modules.get(master)
            if cell is None or master in self.netlists:
                inputs = []
            elif "GCLK" in cell.directions:
                inputs = ["CLK"]
            elif "CLK" in cell.directions:
                inputs = []
            else:
                inputs = [pin for pin in pins if cell.directions.get(pin) == "input"]
            netlist = self.netlists[name]
            for pin in inputs:
                found |= self.clock_roots(name, netlist.output_net(pins, pin), path)
        self.roots[key] = frozenset(found)
        return self.roots[key]

    def parent_roots(self, path, port):
        """Roots of the net that drives a port of a nested instance, found in its parent."""
        parent_path, instance = path[:-1].rpartition("/")[::2]
        parent_path = f"{parent_path}/" if parent_path else ""
        parent = self.parent_module(parent_path)
        for master, name, pins in self.netlists[parent].module.instances:
            if name == instance:
                bits = pins.get(port.split("[")[0], [])
                if len(bits) == 1:
                    return self.clock_roots(parent, self.netlists[parent].find(bits[0]), parent_path)
        return frozenset()

    def parent_module(self, path):
        name = self.top
        for instance in filter(None, path.split("/")):
            name = next(master for master, inst, _ in self.netlists[name].module.instances if inst == instance)
        return name


def drivers_of(netlist, modules):
    drivers = {}
    for master, name, pins in netlist.module.instances:
        cell = modules.get(master)
        if cell is None:
            continue
        for pin, bits in pins.items():
            if cell.directions.get(pin) == "output" and len(bits) == 1:
                drivers[netlist.find(bits[0])] = (master, name, pins)
    return drivers


def chain_clock(flops, test_clock):
    clocks = set().union(*(flop["clocks"] for flop in flops))
    if test_clock in clocks:
        return test_clock
    return "+".join(sorted(clocks))


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="stitched netlists, top last")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--report", nargs="*", default=[], metavar="MODULE=FILE",
                        help="chain lengths that the stitching reported for a module")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports of the levels")
    parser.add_argument("--test-clock", required=True, help="the clock that shifts every chain it reaches")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    modules = read_modules(args.models, bodies=False)
    netlist_modules = read_modules(args.netlist, bodies=True)
    modules.update(netlist_modules)
    if args.top not in netlist_modules:
        sys.exit(f"no module {args.top} in {' '.join(args.netlist)}")
    netlists = {name: Netlist(modules[name], modules) for name in netlist_modules}
    top = modules[args.top]
    width = top.widths.get(args.scan_in)
    if width is None or width != top.widths.get(args.scan_out) or min(width) != 0:
        sys.exit(f"{args.top}: {args.scan_in} and {args.scan_out} are not buses of one width from 0")

    design = Design(args.top, netlists, modules, args.scan_in, args.scan_out,
                    set(args.clocks) | {args.test_clock})
    rows, faults = [], 0
    for chain in range(max(width) + 1):
        try:
            flops, invert = design.walk(args.top, chain, "")
        except Fault as fault:
            print(f"chain {chain}: {fault}")
            faults += 1
            continue
        clock = chain_clock(flops, args.test_clock)
        if not flops or not clock:
            print(f"chain {chain}: {'no flops' if not flops else 'no clock port reaches its flops'}")
            faults += 1
            continue
        for position, flop in enumerate(flops, 1):
            rows.append([chain, f"{args.scan_in}[{chain}]", f"{args.scan_out}[{chain}]", clock, len(flops),
                         invert, position, flop["flop"], flop["cell"], flop["inverted"]])

    # The stitching's own counts must match what the netlist holds now.
    lengths = {row[0]: row[4] for row in rows}
    for entry in args.report:
        name, path = entry.split("=", 1)
        if name not in netlists:
            sys.exit(f"report for {name}, which no netlist holds")
        for chain, expected in sorted(read_report(path).items()):
            if name == args.top:
                length = lengths.get(chain)
            else:
                try:
                    length = len(design.walk(name, chain, "")[0])
                except Fault:
                    length = None
            if length != expected:
                print(f"{name} {args.scan_in}[{chain}]: {length} flops where the stitching reported {expected}")
                faults += 1

    if faults:
        print(f"{faults} faults, no table written")
        return 1
    with open(args.out, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    chains = len(lengths)
    print(f"{args.out}: {chains} chains, {len(rows)} flops, longest {max(lengths.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
