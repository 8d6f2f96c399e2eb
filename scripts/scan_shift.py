#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write a shift testbench for it."""

import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "integer", "specify", "always",
            "initial", "genvar", "generate", "function", "task", "real", "time"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
SELECT = r"(?:\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?"
TERM = re.compile(rf"({IDENTIFIER}){SELECT}")
CONSTANT = re.compile(r"(\d+)?\s*'\s*([bBhHdD])\s*([0-9a-fA-FxXzZ_]+)")
BUFFERS = re.compile(r"^(BUF|HB\d|INV)")
SCAN_FLOPS = re.compile(r"^SDF[HL]")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}      # port name to input, output or inout
        self.widths = {}          # vector name to (msb, lsb)
        self.ports = []           # port names in order
        self.instances = []       # (master, name, {pin: [bit, ...]})
        self.aliases = []         # (bit, bit) from assign statements


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
    return re.sub(r"`[^\n]*", " ", text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def declarations(module, text):
    for direction, body in re.findall(r"\b(input|output|inout)\b([^;]*)", text):
        body = re.sub(r"\b(wire|reg|logic|signed)\b", " ", body)
        ranged = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", body)
        body = re.sub(r"\[[^\]]*\]", " ", body)
        for name in re.findall(IDENTIFIER, body):
            name = plain(name)
            module.directions[name] = direction
            if ranged:
                module.widths[name] = (int(ranged.group(1)), int(ranged.group(2)))
    for msb, lsb, body in re.findall(r"\bwire\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]([^;]*)", text):
        for name in re.findall(IDENTIFIER, body):
            module.widths[plain(name)] = (int(msb), int(lsb))


def bits_of(module, expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        bits = []
        for part in split_top(inner):
            bits.extend(bits_of(module, part))
        return bits
    constant = CONSTANT.fullmatch(expression)
    if constant:
        size, base, digits = constant.groups()
        value = int(digits.replace("_", "").replace("x", "0").replace("z", "0"),
                    {"b": 2, "h": 16, "d": 10}[base.lower()])
        size = int(size) if size else 32
        return [f"const{(value >> i) & 1}" for i in reversed(range(size))]
    term = TERM.fullmatch(expression)
    if not term:
        raise ValueError(f"{module.name}: cannot read connection '{expression}'")
    name, msb, lsb = plain(term.group(1)), term.group(2), term.group(3)
    if msb is None:
        if name in module.widths:
            msb, lsb = module.widths[name]
            return [f"{name}[{i}]" for i in bit_range(msb, lsb)]
        return [name]
    if lsb is None:
        return [f"{name}[{int(msb)}]"]
    return [f"{name}[{i}]" for i in bit_range(int(msb), int(lsb))]


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def pin_connections(text):
    pins = {}
    for match in re.finditer(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(", text):
        depth, index = 1, match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        pins[match.group(1)] = text[match.end():index - 1]
    return pins


def read_modules(paths, bodies):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text(errors="replace"))
        pattern = re.compile(rf"\bmodule\s+({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?(\(.*?\))?\s*;(.*?)\bendmodule\b",
                             re.S)
        for match in pattern.finditer(text):
            module = Module(plain(match.group(1)))
            header = match.group(2) or ""
            body = match.group(3)
            ansi = re.search(r"\b(input|output|inout)\b", header)
            if ansi:
                declarations(module, header.strip("()").replace(",", ";"))
            declarations(module, body)
            module.ports = [plain(name) for name in re.findall(IDENTIFIER, re.sub(
                r"\b(input|output|inout|wire|reg|logic|signed)\b|\[[^\]]*\]", " ", header))]
            if bodies:
                read_body(module, body)
            modules[module.name] = module
    return modules


def read_body(module, body):
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            for a, b in zip(bits_of(module, left), bits_of(module, right)):
                module.aliases.append((a, b))
            continue
        if first in KEYWORDS:
            continue
        instance = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise ValueError(f"{module.name}: cannot read statement '{statement[:80]}'")
        pins = {pin: bits_of(module, expression)
                for pin, expression in pin_connections(instance.group(3)).items()}
        module.instances.append((plain(instance.group(1)), plain(instance.group(2)), pins))


class Netlist:
    """Connectivity of one module, with the nets of assign statements merged."""

    def __init__(self, module, masters):
        self.module = module
        self.parent = {}
        for a, b in module.aliases:
            self.parent[self.find(a)] = self.find(b)
        self.loads = {}
        for master, name, pins in module.instances:
            cell = masters.get(master)
            for pin, bits in pins.items():
                if cell is not None and pin in cell.widths:
                    msb, lsb = cell.widths[pin]
                    names = [f"{pin}[{i}]" for i in bit_range(msb, lsb)]
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in reversed(range(len(bits)))]
                direction = cell.directions.get(pin) if cell else None
                if direction != "input":
                    continue
                for bit, pin_bit in zip(bits, names):
                    self.loads.setdefault(self.find(bit), []).append((master, name, pin_bit, pins))

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def output_net(self, pins, pin):
        bits = pins.get(pin)
        return self.find(bits[0]) if bits and len(bits) == 1 else None


def cell_base(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def sinks(netlist, net, netlists, scan_in, end):
    """Shift inputs and chain ends that a net reaches through buffers and inverters."""
    found, pending, seen = [], [(net, 0)], set()
    while pending:
        net, invert = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end:
            found.append(("end", None, invert))
        for load in netlist.loads.get(net, []):
            master, _, pin, pins = load
            if SCAN_FLOPS.match(master) and pin == "SI":
                found.append(("flop", load, invert))
            elif master in netlists and pin.startswith(f"{scan_in}["):
                found.append(("nested", load, invert))
            elif BUFFERS.match(cell_base(master)):
                output = netlist.output_net(pins, "Y")
                if output is not None:
                    pending.append((output, invert ^ cell_base(master).startswith("INV")))
    return found


def trace(netlists, name, chain, scan_in, scan_out):
    """Flops, inversions and a fault, if any, from scan_in[chain] to scan_out[chain]."""
    netlist = netlists[name]
    net = netlist.find(f"{scan_in}[{chain}]")
    end = netlist.find(f"{scan_out}[{chain}]")
    length, invert, negative, seen = 0, 0, 0, set()
    while True:
        if net in seen:
            return length, invert, negative, f"loop at net {net}"
        seen.add(net)
        found = sinks(netlist, net, netlists, scan_in, end)
        if not found:
            return length, invert, negative, f"net {net} reaches no shift input and not {scan_out}[{chain}]"
        if len(found) > 1:
            return length, invert, negative, f"net {net} reaches {len(found)} shift inputs or ends"
        kind, load, parity = found[0]
        invert ^= parity
        if kind == "end":
            return length, invert, negative, None
        master, instance, pin, pins = load
        if kind == "flop":
            if cell_base(master).startswith("SDFL"):
                negative += 1
            length += 1
            invert ^= 1
            net = netlist.output_net(pins, "QN")
            if net is None:
                return length, invert, negative, f"{instance} has no QN net"
            continue
        inner = int(pin[len(scan_in) + 1:-1])
        inner_length, inner_invert, inner_negative, fault = trace(netlists, master, inner, scan_in, scan_out)
        length += inner_length
        invert ^= inner_invert
        negative += inner_negative
        if fault:
            return length, invert, negative, f"in {instance}: {fault}"
        width = netlists[master].module.widths.get(scan_out)
        bits = pins.get(scan_out, [])
        if width is None or len(bits) != abs(width[0] - width[1]) + 1:
            return length, invert, negative, f"{instance} has no full {scan_out} connection"
        net = netlist.find(bits[bit_range(*width).index(inner)])


def read_report(path):
    lengths = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split() or lines[0].split()[0] != "chain":
        raise ValueError(f"{path}: no chain table")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        port = re.fullmatch(r"\w+\[(\d+)\]", fields[1]) if len(fields) > 4 else None
        if not port or not fields[4].isdigit():
            raise ValueError(f"{path}: cannot read line '{line}'")
        lengths[int(port.group(1))] = int(fields[4])
    return lengths


def write_testbench(path, top, module, chains, clocks, holds, scan_in, scan_out, partitions):
    lengths = [chain["length"] for chain in chains]
    inversions = [chain["invert"] for chain in chains]
    lines = [
        "// Chains of the netlist under test, as traced from its connections.",
        "package scan_shift_chains;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LONGEST = {max(lengths)};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};",
        f"  localparam int INVERT [CHAINS] = '{{{', '.join(str(n) for n in inversions)}}};",
        "",
        "endpackage",
        "",
        "// The netlist with its scan clock, shift ports and test inputs brought out.",
        "module scan_shift_dut (",
        "  input  logic clk_scan,",
        f"  input  logic [{len(chains) - 1}:0] scan_in,",
        f"  output logic [{len(chains) - 1}:0] scan_out",
        ");",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = module.widths.get(port)
        if port == scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == scan_out:
            connections.append(f".{port}(scan_out)")
        elif port in clocks:
            connections.append(f".{port}(clk_scan)")
        elif port in holds:
            connections.append(f".{port}({holds[port]})")
        elif direction == "input":
            connections.append(f".{port}('0)" if width else f".{port}(1'b0)")
        else:
            connections.append(f".{port}()")
    lines += [f"    {text}," for text in connections[:-1]] + [f"    {connections[-1]}", "  );", ""]
    lines += ["  // Nets of the level and of each partition in it, for a power dump.",
              "  task automatic dump_nets();",
              "    $dumpvars(1, dut);"]
    lines += [f"    $dumpvars(1, dut.{name});" for name in partitions]
    lines += ["  endtask", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="stitched netlists, top last")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--report", nargs="*", default=[], metavar="MODULE=FILE",
                        help="chain lengths that the stitching reported for a module")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", nargs="+", required=True, help="ports driven by the scan clock")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--testbench", required=True, help="file to write")
    parser.add_argument("--table", required=True, help="chain table to write")
    args = parser.parse_args()

    modules = read_modules(args.models, bodies=False)
    netlist_modules = read_modules(args.netlist, bodies=True)
    modules.update(netlist_modules)
    if args.top not in netlist_modules:
        sys.exit(f"no module {args.top} in {' '.join(args.netlist)}")
    netlists = {name: Netlist(modules[name], modules) for name in netlist_modules}
    top = modules[args.top]
    for port in [args.scan_in, args.scan_out] + args.clock + [h.split("=")[0] for h in args.hold]:
        if port not in top.directions:
            sys.exit(f"{args.top} has no port {port}")
    width = top.widths.get(args.scan_in)
    if width is None or width != top.widths.get(args.scan_out) or min(width) != 0:
        sys.exit(f"{args.top}: {args.scan_in} and {args.scan_out} are not buses of one width from 0")
    count = max(width) + 1

    reports = {}
    for entry in args.report:
        name, path = entry.split("=", 1)
        if name not in netlists:
            sys.exit(f"report for {name}, which no netlist holds")
        reports[name] = read_report(path)

    faults = 0
    chains = []
    for index in range(count):
        length, invert, negative, fault = trace(netlists, args.top, index, args.scan_in, args.scan_out)
        if negative and not fault:
            fault = f"{negative} negative-edge flops, whose shift timing this check does not model"
        if length == 0 and not fault:
            fault = "no flops"
        if fault:
            invert = -1
        chains.append({"length": reports.get(args.top, {}).get(index, length), "traced": length,
                       "invert": invert, "fault": fault})

    for name, lengths in reports.items():
        for index, expected in sorted(lengths.items()):
            length, _, _, fault = trace(netlists, name, index, args.scan_in, args.scan_out)
            if fault or length == expected:
                continue
            print(f"{name} {args.scan_in}[{index}]: {length} flops where the stitching reported {expected}")
            faults += 1

    with open(args.table, "w") as table:
        table.write(f"{'chain':>5} {'flops':>6} {'expected':>8} {'polarity':>9}  fault\n")
        for index, chain in enumerate(chains):
            polarity = {0: "keeps", 1: "inverts", -1: "unknown"}[chain["invert"]]
            table.write(f"{index:>5} {chain['traced']:>6} {chain['length']:>8} {polarity:>9}  "
                        f"{chain['fault'] or ''}\n")
            if chain["fault"]:
                print(f"chain {index}: {chain['fault']}")
                faults += 1
    holds = dict(hold.split("=", 1) for hold in args.hold)
    partitions = [name for master, name, _ in top.instances if master in netlists]
    write_testbench(args.testbench, args.top, top, chains, set(args.clock), holds,
                    args.scan_in, args.scan_out, partitions)
    print(f"{count} chains traced, {faults} with a fault; longest {max(c['length'] for c in chains)} flops")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
