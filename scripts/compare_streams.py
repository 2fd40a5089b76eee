#!/usr/bin/env python3
"""Compare two output traces beat by beat and cycle by cycle."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="trace of the reference netlist")
parser.add_argument("candidate", help="trace of the netlist under check")
parser.add_argument("--expected", help="expected beats (CASE.out.hex) that both traces must carry")
args = parser.parse_args()


def read_trace(path):
    beats = []
    finished = False
    with open(path, errors="replace") as trace:
        for line in trace:
            if line.startswith("TRACE DONE"):
                finished = True
            match = re.match(r"OUT (\d+) (\S+) (\S+)", line)
            if match:
                beats.append((int(match.group(1)), match.group(2), match.group(3).lower()))
    return beats, finished


reference, reference_done = read_trace(args.reference)
candidate, candidate_done = read_trace(args.candidate)
for path, done in ((args.reference, reference_done), (args.candidate, candidate_done)):
    if not done:
        print(f"streams: FAIL, {path} did not finish")
        sys.exit(1)

# First beat that differs in cycle, tlast or data
for index, (ours, theirs) in enumerate(zip(reference, candidate)):
    if ours != theirs:
        print(f"streams: FAIL, beat {index} differs: reference cycle {ours[0]} tlast {ours[1]} {ours[2]}, "
              f"candidate cycle {theirs[0]} tlast {theirs[1]} {theirs[2]}")
        sys.exit(1)
if len(reference) != len(candidate):
    print(f"streams: FAIL, {len(reference)} beats in the reference, {len(candidate)} in the candidate")
    sys.exit(1)
if not reference:
    print("streams: FAIL, no output beats")
    sys.exit(1)

# Content against the model's beats, cycles aside
if args.expected:
    expected = []
    with open(args.expected) as hex_file:
        for line in hex_file:
            word = line.split("//")[0].strip()
            if word:
                value = int(word, 16)
                expected.append((str(value >> 64 & 1), f"{value & (1 << 64) - 1:016x}"))
    carried = [(tlast, data) for _, tlast, data in reference]
    if carried != expected:
        wrong = next((i for i, pair in enumerate(zip(carried, expected)) if pair[0] != pair[1]), min(len(carried), len(expected)))
        print(f"streams: FAIL, both traces agree but differ from {args.expected} at beat {wrong}")
        sys.exit(1)

print(f"streams: PASS, {len(reference)} beats equal cycle for cycle, cycles {reference[0][0]} to {reference[-1][0]}"
      + (", and equal to the expected beats" if args.expected else ""))
