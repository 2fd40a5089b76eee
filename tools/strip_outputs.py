#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires."""

import argparse
import re
import sys


def strip(text, top, ports):
    header = re.compile(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in match.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"ports not found on {top}: {' '.join(sorted(missing))}")
    text = text[: match.start(1)] + ", ".join(kept) + text[match.end(1) :]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        text, count = declaration.subn(lambda found: "wire" + found.group(1) + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration for {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(strip(text, arguments.top, arguments.port))


if __name__ == "__main__":
    main()
