#!/usr/bin/env python3
"""Power split of a sign-off run: SRAM macros' Liberty share, clock network, flops and the rest, and the SRAM port duty."""
import argparse
import csv
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", help="a sign-off run's folder (build/signoff/LEVEL)")
parser.add_argument("--period-ns", type=float, default=12.5, help="clk period")
args = parser.parse_args()
run = pathlib.Path(args.run)
table = run / "power" / "instances.tsv"
activity = run / "activity" / "activity.tcl"
for path in (table, activity):
    if not path.is_file():
        sys.exit(f"power split: FAIL, {path} is missing")

# Instances by kind
kinds = {"macros (Liberty)": 0.0, "clock network": 0.0, "flops": 0.0, "rest": 0.0}
clock_cell = re.compile(r"__(clkinv|clkbuf|clkdlybuf|sdlclkp|dlclkp)")
flop_cell = re.compile(r"__s?e?df")
count = 0
with table.open() as file:
    for row in csv.DictReader(file, delimiter="\t"):
        cell, total = row["cell"], float(row["total_w"])
        if cell.startswith("sky130_sram"):
            kind = "macros (Liberty)"
        elif clock_cell.search(cell):
            kind = "clock network"
        elif flop_cell.search(cell):
            kind = "flops"
        else:
            kind = "rest"
        kinds[kind] += total * 1e3
        count += 1
if count == 0:
    sys.exit(f"power split: FAIL, no instance in {table}")
print(f"{'share':<20} {'mW':>9}")
for kind, milliwatts in kinds.items():
    print(f"{kind:<20} {milliwatts:9.3f}")
print(f"{'instances, total':<20} {sum(kinds.values()):9.3f}")

# Port duty: the share of cycles with the port's chip select low, and the
# macro clock pin's edges a cycle
entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
pins = {}
for line in activity.read_text().splitlines():
    match = entry.match(line)
    if match:
        name = match.group(1).replace("\\", "")
        pins[name] = (float(match.group(2)), float(match.group(3)))
macros = sorted({name.rsplit(".", 1)[0] for name in pins if re.search(r"u_macro\.csb[01]$", name)})
if not macros:
    sys.exit(f"power split: FAIL, no SRAM chip select in {activity}")
print()
print(f"{'macro':<36} {'port':<6} {'enabled':>8} {'clock edges/cycle':>18}")
for macro in macros:
    for port, clock in (("csb0", "clk0"), ("csb1", "clk1")):
        if f"{macro}.{port}" not in pins or f"{macro}.{clock}" not in pins:
            sys.exit(f"power split: FAIL, {macro}.{port} or .{clock} has no activity")
        enabled = 1.0 - pins[f"{macro}.{port}"][1]
        rising = pins[f"{macro}.{clock}"][0] / 2 * args.period_ns * 1e-9
        print(f"{macro:<36} {'write' if port == 'csb0' else 'read':<6} {enabled:8.2%} {rising:18.3f}")
