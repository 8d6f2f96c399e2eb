#!/usr/bin/env python3
"""Print the RTL files that a module uses, packages first."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--stop", nargs="*", default=[],
                        help="modules that are hardened or macros and stay out")
    args = parser.parse_args()

    sources = {path.stem: path for path in sorted(Path(args.rtl).glob("*.sv"))}
    texts = {}
    for name, path in sources.items():
        text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
        texts[name] = re.sub(r"//.*", "", text)
    if args.top not in sources:
        sys.exit(f"no file {args.rtl}/{args.top}.sv")

    used = []
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in used:
            continue
        used.append(name)
        for other in sources:
            if other in used or other in args.stop:
                continue
            package = re.search(rf"\b{other}::|\bimport\s+{other}\b", texts[name])
            instance = re.search(rf"^\s*{other}\s*(#|[A-Za-z_])", texts[name], re.M)
            if package or instance:
                pending.append(other)

    packages = [n for n in used if re.search(r"^\s*package\b", texts[n], re.M)]
    modules = sorted(n for n in used if n not in packages)
    print(" ".join(str(sources[n]) for n in packages + modules))


if __name__ == "__main__":
    main()
