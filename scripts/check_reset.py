#!/usr/bin/env python3
"""Judge a netlist reset log: every control output known after the release."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
args = parser.parse_args()

samples = []
finished = False
with open(args.log, errors="replace") as log:
    for line in log:
        if line.startswith("RESET SAMPLES DONE"):
            finished = True
        match = re.match(r"SAMPLE run (\d+) (.*)", line)
        if match:
            samples.append((int(match.group(1)), dict(pair.split("=") for pair in match.group(2).split())))

if not finished or not samples:
    print(f"reset: FAIL, the simulation did not finish ({args.log})")
    sys.exit(1)

# Unknown bits by output, with the cycles in which they were unknown
unknown = {}
for cycle, values in samples:
    for name, value in values.items():
        width = len(value)
        for position, bit in enumerate(value):
            if bit in "xXzZ":
                bit_name = f"{name}[{width - 1 - position}]" if width > 1 else name
                unknown.setdefault(bit_name, []).append(cycle)

outputs = len(samples[0][1])
if not unknown:
    print(f"reset: PASS, {outputs} control outputs known in all {len(samples)} cycles after the release")
    sys.exit(0)

details = ", ".join(f"{name} ({len(cycles)} cycles from {cycles[0]})" for name, cycles in unknown.items())
print(f"reset: FAIL, unknown after the release: {details}")
sys.exit(1)
