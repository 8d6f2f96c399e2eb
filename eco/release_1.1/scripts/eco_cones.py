#!/usr/bin/env python3
"""Find the registers whose logic changed between two synthesized netlists
and write the cells that feed them as a patch for the layout."""

import argparse
import gzip
import os
import random
import re
import sys
from collections import Counter
from pathlib import Path

def read_lef(paths):
    """{cell: ({pin: direction}, is_block)} from LEF files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = ({}, False)
            elif cell and words[0] == "CLASS" and pin is None:
                if words[1] == "BLOCK":
                    cells[cell] = (cells[cell][0], True)
            elif cell and words[0] == "PIN":
                pin = words[1]
            elif cell and pin and words[0] == "DIRECTION":
                cells[cell][0][pin] = words[1].rstrip(";")
            elif cell and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    return cells


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat gate-level module: its ports, cells and nets."""

    def __init__(self, path, library):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.library = library
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement)
        for name, (master, pins) in self.cells.items():
            directions = library[master][0]
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions.get(pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))

    @staticmethod
    def statements(body):
        statement = []
        for token in re.findall(r"\\\S+|[^\s;\\]+|;", body):
            if token == ";":
                yield " ".join(statement)
                statement = []
            else:
                statement.append(token)
        if statement:
            yield " ".join(statement)

    def read_statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output"):
            rest = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            names = (width.group(3) if width else rest).split(",")
            for name in names:
                name = unescape(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = keyword
                else:
                    self.ports[name] = keyword
            return
        if keyword in ("wire", "inout"):
            return
        if keyword == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not match:
                sys.exit(f"assignment not read: {statement[:80]}")
            self.assigns = getattr(self, "assigns", [])
            self.assigns.append((unescape(match.group(1)), unescape(match.group(2))))
            return
        if keyword not in self.library:
            sys.exit(f"cell {keyword} is in no LEF")
        match = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", words[1], re.S)
        if not match:
            sys.exit(f"instance not read: {statement[:80]}")
        name = unescape(match.group(1))
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)",
                                          match.group(2) + " "):
            if expression.startswith("{"):
                bits = [self.bit(b) for b in expression[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = self.bit(expression)
        self.cells[name] = (keyword, pins)

    def bit(self, text):
        net = unescape(text)
        if not net:
            return None
        if re.fullmatch(r"\d*'b[01]", net):
            constant = "const" + net[-1]
            self.driver.setdefault(constant, ("const", net[-1]))
            return constant
        if ":" in net:
            sys.exit(f"part select {net} not read")
        return net

    def is_leaf(self, name):
        """Registers, clock gates, latches and blocks end a cone."""
        master = self.cells[name][0]
        directions, block = self.library[master]
        return block or "CLK" in directions


def register_base(name):
    """A register's name without the synthesis suffix of its kind."""
    return name.split("$", 1)[0]


def read_functions(paths):
    """{cell: {output pin: function}} of the combinational cells in Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell, pin = match.group(2), None
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if text in ("0", "1"):
                        text = "mask" if text == "1" else "0"
                        functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
                        continue
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", text)
                    functions.setdefault(cell, {})[pin] = compile(f"({text}) & mask", cell, "eval")
    return functions


class Simulation:
    """Values of every net for random values of the leaves, many patterns at
    once: bit k of a net's value belongs to pattern k. A leaf takes the same
    value in either netlist, so equal logic gives equal values."""

    def __init__(self, netlist, functions, patterns, seed):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << patterns) - 1
        self.patterns = patterns
        self.seed = seed
        self.values = {}

    def leaf(self, *name):
        generator = random.Random(f"{self.seed}:{name}")
        return generator.getrandbits(self.patterns)

    def value(self, net):
        pending = [net]
        values = self.values
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                pending.pop()
                continue
            name, pin = driver
            if name == "const":
                values[current] = self.mask if pin == "1" else 0
                pending.pop()
                continue
            if name == "port" or self.netlist.is_leaf(name):
                values[current] = self.leaf(register_base(name), pin)
                pending.pop()
                continue
            master, pins = self.netlist.cells[name]
            directions = self.netlist.library[master][0]
            inputs = {p: n for p, n in pins.items() if directions.get(p) != "OUTPUT"}
            missing = [n for n in inputs.values() if n is not None and n not in values]
            if missing:
                pending.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"no function for {master}/{pin}")
            value = {p: values[n] if n is not None else 0 for p, n in inputs.items()}
            values[current] = eval(function, {}, {"value": value, "mask": self.mask})
            pending.pop()
        return values[net]

    def endpoints(self):
        """{(owner, pin): value} for the inputs of leaves and the output ports."""
        found = {}
        netlist = self.netlist
        for name, (master, pins) in netlist.cells.items():
            if not netlist.is_leaf(name):
                continue
            directions = netlist.library[master][0]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT" or net is None:
                    continue
                found[(register_base(name), pin)] = self.value(net)
        for port, direction in netlist.ports.items():
            if direction == "output":
                found[("port", port)] = self.value(port)
        return found


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", master) is not None


def before_buffers(netlist, net):
    """The net that a chain of buffers carries on to this one."""
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in ("port", "const") or netlist.is_leaf(driver[0]):
            return net
        master, pins = netlist.cells[driver[0]]
        if not is_buffer(master):
            return net
        net = pins["A"]


def cone_cells(netlist, nets, reused):
    """Cells between the nets and the leaves behind them, buffers left out.
    A net that reused() finds in the start layout ends the cone too."""
    cells = set()
    pending = list(nets)
    seen = set()
    while pending:
        net = before_buffers(netlist, pending.pop())
        if net in seen:
            continue
        seen.add(net)
        if reused(net):
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in ("port", "const") or netlist.is_leaf(driver[0]):
            continue
        name = driver[0]
        cells.add(name)
        master, pins = netlist.cells[name]
        directions = netlist.library[master][0]
        pending.extend(n for p, n in pins.items() if n is not None and directions.get(p) != "OUTPUT")
    return cells


def tcl_word(text):
    return "{" + text + "}"


def db_name(name):
    """The layout's instance name for a netlist name: brackets are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the start layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="final netlist of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_lef(args.lef)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    for netlist in (old, new):
        if getattr(netlist, "assigns", None):
            sys.exit(f"{len(netlist.assigns)} assignments in a netlist; only cells are read")
    if set(old.ports) != set(new.ports):
        sys.exit("the netlists have different ports")

    # CHANGED ENDPOINTS
    # Synthesis maps unchanged logic anew too, so endpoints are compared by
    # value under random patterns, not by structure. One that differs has
    # changed. One that agrees is taken as unchanged, which the equivalence
    # check of the final netlist against the new synthesis then proves.
    functions = read_functions(args.liberty)
    old_ends = Simulation(old, functions, args.patterns, args.seed).endpoints()
    new_simulation = Simulation(new, functions, args.patterns, args.seed)
    new_ends = new_simulation.endpoints()
    old_by_base = {register_base(n): n for n in old.cells}
    new_by_base = {register_base(n): n for n in new.cells}
    new_registers = sorted(b for b in new_by_base if b not in old_by_base and new.is_leaf(new_by_base[b]))
    gone = sorted(b for b in old_by_base if b not in new_by_base and old.is_leaf(old_by_base[b]))
    if gone:
        sys.exit(f"{len(gone)} registers or blocks are gone, such as {gone[:5]}")
    changed = [end for end, key in sorted(new_ends.items())
               if end[0] in new_registers or old_ends.get(end) != key]

    # NETS OF THE START
    # A net of the new netlist whose values equal those of a net in the start
    # layout's final netlist, or their complement, is taken from the layout
    # and ends the cone, so that placed and sized logic is used again. The
    # equivalence check of the final netlist proves each such match. Of equal
    # nets the one ahead of buffers is taken, and constant values match none.
    start = Netlist(args.start, library)
    start_simulation = Simulation(start, functions, args.patterns, args.seed)
    mask = start_simulation.mask
    in_start = {}

    def buffered(net):
        name = start.driver[net][0]
        return (name in start.cells and is_buffer(start.cells[name][0]), net)

    for net in sorted(start.driver, key=buffered):
        name, pin = start.driver[net]
        if name in ("port", "const"):
            continue
        value = start_simulation.value(net)
        if value not in (0, mask):
            in_start.setdefault(value, (name, pin, net))
    matches = {}

    def reused(net):
        """(start driver, start pin, start net, inverted) for a net that the layout has."""
        if net not in matches:
            matches[net] = None
            driver = new.driver.get(net)
            if driver and driver[0] not in ("port", "const") and not new.is_leaf(driver[0]):
                value = new_simulation.value(net)
                if value in in_start:
                    matches[net] = in_start[value] + (False,)
                elif value ^ mask in in_start:
                    matches[net] = in_start[value ^ mask] + (True,)
        return matches[net]

    # CELLS TO BRING
    end_nets = []
    for owner, pin in changed:
        if owner == "port":
            end_nets.append(pin)
        else:
            end_nets.append(new.cells[new_by_base[owner]][1][pin])
    for base in new_registers:
        master, pins = new.cells[new_by_base[base]]
        directions = library[master][0]
        end_nets.extend(n for p, n in pins.items() if n is not None and directions.get(p) != "OUTPUT")
    brought = sorted(cone_cells(new, end_nets, reused))

    # NET REFERENCES
    # A net driven by a brought cell or a new register is new; any other is
    # found in the layout at its driver's pin or port. A net that the start
    # has only in the other polarity comes through a new inverter.
    new_names = {name: args.prefix + str(index) for index, name in enumerate(brought)}
    net_names = {}
    inverters = {}
    used = set()
    inverter = Counter(m for m, p in new.cells.values() if re.match(r"INVx\d", m)).most_common(1)[0][0]
    inverter_in, inverter_out = (sorted(p for p, d in library[inverter][0].items() if d == kind)[0]
                                 for kind in ("INPUT", "OUTPUT"))

    def reference(net):
        net = before_buffers(new, net)
        match = reused(net)
        if match:
            name, pin, start_net, inverted = match
            used.add(net)
            found = f"pin {tcl_word(db_name(name))} {pin}"
            if not inverted:
                return found
            if net not in inverters:
                inverters[net] = (f"{args.prefix}inv{len(inverters)}", found)
                net_names[net] = f"{args.prefix}net{len(net_names)}"
            return f"new {net_names[net]}"
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"net {net} of a brought cell has no driver")
        name, pin = driver
        if name == "port":
            return f"port {tcl_word(pin)}"
        if name == "const":
            return f"const {pin}"
        if name in new_names or register_base(name) in new_registers:
            if net not in net_names:
                net_names[net] = f"{args.prefix}net{len(net_names)}"
            return f"new {net_names[net]}"
        return f"pin {tcl_word(db_name(old_by_base[register_base(name)]))} {pin}"

    lines = []
    lines.append("# Cells of the changed cones, by name, master and pins")
    lines.append("set eco_cells {")
    for name in brought:
        master, pins = new.cells[name]
        connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                               if net is not None)
        lines.append(f"  {{{new_names[name]} {master} {{{connections}}}}}")
    for net, (name, found) in sorted(inverters.items(), key=lambda item: item[1][0]):
        lines.append(f"  {{{name} {inverter} {{{inverter_in} {{{found}}} {inverter_out} {{new {net_names[net]}}}}}}}")
    lines.append("}")

    # New registers take their clock from an existing register on the same
    # clock net, the changed ones first, and join its scan chain.
    lines.append("# New registers, by name, master, pins and the register whose clock and chain they share")
    lines.append("set eco_registers {")
    changed_owners = sorted({o for o, p in changed if o != "port" and o not in new_registers})
    for base in new_registers:
        name = new_by_base[base]
        master, pins = new.cells[name]
        clock = pins.get("CLK")
        peers = [o for o in changed_owners if new.cells[new_by_base[o]][1].get("CLK") == clock]
        if not peers:
            peers = sorted((len(os.path.commonprefix([base, register_base(n)])), register_base(n))
                           for n, (m, p) in new.cells.items()
                           if p.get("CLK") == clock and register_base(n) not in new_registers)
            peers = [peers[-1][1]] if peers else []
        if not peers:
            sys.exit(f"no register shares the clock of {base}")
        peer = db_name(old_by_base[peers[0]])
        connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                               if net is not None and pin != "CLK"
                               and library[master][0].get(pin) != "OUTPUT")
        outputs = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                           if net is not None and library[master][0].get(pin) == "OUTPUT")
        lines.append(f"  {{{tcl_word(db_name(name))} {master} {{{connections} {outputs}}} {{{peer}}}}}")
    lines.append("}")

    lines.append("# Pins of the layout that are connected anew")
    lines.append("set eco_rewire {")
    for owner, pin in changed:
        if owner in new_registers:
            continue
        if owner == "port":
            lines.append(f"  {{port {tcl_word(pin)} {{{reference(pin)}}}}}")
        else:
            net = new.cells[new_by_base[owner]][1][pin]
            lines.append(f"  {{{tcl_word(db_name(old_by_base[owner]))} {pin} {{{reference(net)}}}}}")
    lines.append("}")
    Path(args.patch).write_text("\n".join(lines) + "\n")

    # REPORT
    masters = {}
    for name in brought:
        master = new.cells[name][0]
        masters[master] = masters.get(master, 0) + 1
    with open(args.report, "w") as report:
        report.write(f"endpoints       {len(new_ends)} in the new netlist, {len(old_ends)} in the old\n")
        report.write(f"new registers   {len(new_registers)}\n")
        report.write(f"changed inputs  {len(changed) - sum(1 for o, p in changed if o in new_registers)}\n")
        report.write(f"cone cells      {len(brought)}\n")
        report.write(f"reused nets     {len(used)}, {len(inverters)} of them through an inverter\n\n")
        for owner, pin in changed:
            kind = "new" if owner in new_registers else "changed"
            report.write(f"{kind:8s} {owner}/{pin}\n")
        report.write("\n")
        for master in sorted(masters):
            report.write(f"{masters[master]:4d} {master}\n")
        report.write("\n")
        for net in sorted(used):
            name, pin, start_net, inverted = matches[net]
            report.write(f"reused   {net} = {'~' if inverted else ''}{start_net} ({name}/{pin})\n")
    print(Path(args.report).read_text(), end="")


if __name__ == "__main__":
    main()
