#!/usr/bin/env python3
"""Turn outputs of a module in a flat netlist into wires, for a comparison
against a reference that lacks them."""

import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, module, ports):
    header = re.search(rf"\bmodule\s+{re.escape(module)}\s*\(([^;]*)\)\s*;", text)
    if not header:
        raise ValueError(f"no module {module} with a port list")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ValueError(f"module {module} has no endmodule")

    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]
    for port in ports:
        if port not in names:
            raise ValueError(f"module {module} has no port {port}")
        names.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s*\[[^\]]*\])?\s*{re.escape(port)}\s*;", re.M)
        found = declaration.findall(body)
        if len(found) != 1:
            raise ValueError(f"port {port} of {module} has {len(found)} output declarations, not one")
        body = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", body)

    port_list = ",\n    ".join(names)
    return (text[:header.start(1)] + port_list + text[header.end(1):header.end()] +
            body + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", nargs="+", required=True)
    args = parser.parse_args()

    try:
        text = drop_ports(Path(args.netlist).read_text(), args.module, args.port)
    except (OSError, ValueError) as error:
        sys.exit(f"drop_port: {error}")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
