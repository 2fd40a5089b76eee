#!/usr/bin/env python3
"""Judge a scan shift log against the chain lengths of the layout's report."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="chain report of the layout")
parser.add_argument("log", help="shift log of the simulator")
args = parser.parse_args()

# Chain lengths
lengths = {}
with open(args.chains) as report:
    for line in report:
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
            lengths[int(fields[0])] = int(fields[2])
if not lengths:
    print(f"scan shift: FAIL, no chains in {args.chains}")
    sys.exit(1)

# Bits a chain, one a cycle, as strings of 0, 1 and x
chains = len(lengths)
bits_in = [[] for _ in range(chains)]
bits_out = [[] for _ in range(chains)]
finished = False
with open(args.log, errors="replace") as log:
    for line in log:
        if line.startswith("SHIFT DONE"):
            finished = True
        match = re.match(r"SHIFT \d+ ([01xz]+) ([01xzXZ]+)", line)
        if not match:
            continue
        scan_in = match.group(1)[::-1]
        scan_out = match.group(2).lower().replace("z", "x")[::-1]
        for chain in range(chains):
            bits_in[chain].append(scan_in[chain])
            bits_out[chain].append(scan_out[chain])
if not finished:
    print(f"scan shift: FAIL, the simulation did not finish ({args.log})")
    sys.exit(1)

# A chain of L flops shows input bit n at output bit n + L. The lag is found
# from the last 64 output bits, which the pseudo-random input places uniquely,
# and then every output bit from the lag on is compared.
cycles = len(bits_in[0])
faults = []
for chain, length in sorted(lengths.items()):
    pattern = "".join(bits_in[chain])
    seen = "".join(bits_out[chain])
    if cycles < 2 * length:
        faults.append(f"chain {chain}: {cycles} cycles are too few for {length} flops")
        continue
    tail = seen[-64:]
    position = pattern.rfind(tail)
    if position < 0:
        unknown = seen.find("x", length)
        where = f", unknown from cycle {unknown}" if unknown >= 0 else ""
        faults.append(f"chain {chain}: pattern not seen at scan_out[{chain}]{where}")
        continue
    lag = cycles - 64 - position
    wrong = sum(1 for n in range(lag, cycles) if seen[n] != pattern[n - lag])
    if lag != length:
        faults.append(f"chain {chain}: {lag} flops, report gives {length}")
    elif wrong:
        faults.append(f"chain {chain}: {wrong} of {cycles - lag} bits differ")

flops = sum(lengths.values())
if faults:
    print(f"scan shift: FAIL, {'; '.join(faults)}")
    sys.exit(1)
print(f"scan shift: PASS, {chains} chains of {flops} flops shift intact at their reported lengths "
      f"({min(lengths.values())} to {max(lengths.values())}), {cycles} cycles")
