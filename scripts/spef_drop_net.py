#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of one net (a faulty input for the clock report)."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("net")
parser.add_argument("out")
args = parser.parse_args()

with open(args.spef) as source:
    lines = source.read().splitlines(keepends=True)

# Net names are mapped to *N indices in the name map.
index = None
for line in lines:
    fields = line.split()
    if len(fields) == 2 and fields[0].startswith("*") and fields[1] == args.net:
        index = fields[0]
        break
names = {args.net} | ({index} if index else set())

kept = []
skipping = False
dropped = 0
for line in lines:
    fields = line.split()
    if fields[:1] == ["*D_NET"] and len(fields) > 1 and fields[1] in names:
        skipping = True
        dropped += 1
        continue
    if skipping:
        if fields[:1] == ["*END"]:
            skipping = False
        continue
    kept.append(line)

if dropped != 1:
    sys.exit(f"spef_drop_net: {dropped} sections of {args.net} found, expected 1")
with open(args.out, "w") as out:
    out.writelines(kept)
print(f"spef_drop_net: {args.net} dropped")
