#!/usr/bin/env python3
"""MTBF of the clk-side synchronizers of a netlist, from the slow Liberty's figures."""
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="routed netlist")
parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
parser.add_argument("--period", type=float, required=True, help="clk period in ns")
parser.add_argument("--uncertainty", type=float, required=True, help="clk setup uncertainty in ns")
parser.add_argument("--skew", type=float, default=0.1, help="clock skew between the two stages in ns")
parser.add_argument("--tau", type=float, default=0.1, help="assumed resolution time constant in ns")
parser.add_argument("--toggle-mhz", type=float, default=5.0, help="highest toggle rate of a synchronized level")
parser.add_argument("--instances", type=int, default=8, help="block instances on the chip")
parser.add_argument("--min-years", type=float, default=1000.0, help="least MTBF of one chip")
args = parser.parse_args()

# Synchronizers on the clk side: the configuration request, the event
# acknowledges and the clk reset synchronizer
CLK_SIDE = re.compile(r"\\(u_cdc\.u_config_request_sync|u_cdc\.g_event\[\d+\]\.u_ack_sync|u_clk_reset)\.u_stage([12])\s")
cells = {}
for line in open(args.netlist):
    match = CLK_SIDE.search(line)
    if match:
        cell = line.split()[0]
        if cell.startswith("sky130_fd_sc_hd__") and "conb" not in cell:
            cells.setdefault(match.group(1), {})[match.group(2)] = cell
pairs = {name: stages for name, stages in cells.items() if "2" in stages}
if len(pairs) != 7:
    sys.exit(f"mtbf: FAIL, found {len(pairs)} clk-side synchronizers in {args.netlist}, expected 7")

liberty = open(args.liberty).read()


def cell_text(name):
    start = liberty.find(f'cell ("{name}")')
    if start < 0:
        sys.exit(f"mtbf: FAIL, {name} is not in {args.liberty}")
    end = liberty.find("\n    cell (", start + 10)
    return liberty[start:end if end > 0 else len(liberty)]


def pin_text(cell, pin):
    start = cell.find(f'pin ("{pin}")')
    if start < 0:
        sys.exit(f"mtbf: FAIL, pin {pin} missing")
    end = cell.find("\n        pin (", start + 5)
    return cell[start:end if end > 0 else len(cell)]


def first_values(block, timing_type, table):
    """Least-slew entry of each table of a timing arc"""
    found = []
    for arc in re.finditer(r"timing \(\) \{(.*?)\n            \}", block, re.S):
        text = arc.group(1)
        if f'timing_type : "{timing_type}"' not in text:
            continue
        for values in re.finditer(table + r' \("[^"]*"\) \{.*?values\((.*?)\);', text, re.S):
            rows = re.findall(r'"([^"]*)"', values.group(1))
            found.append(float(rows[0].split(",")[0]))
    if not found:
        sys.exit(f"mtbf: FAIL, no {timing_type} {table} table")
    return found


# Figures of the second stage's data pin and the first stage's output
figures = {}
for name, stages in sorted(pairs.items()):
    capture = cell_text(stages["2"])
    launch = cell_text(stages.get("1", stages["2"]))
    setup = max(first_values(pin_text(capture, "D"), "setup_rising", "(?:rise|fall)_constraint"))
    hold = max(first_values(pin_text(capture, "D"), "hold_rising", "(?:rise|fall)_constraint"))
    clock_to_q = max(first_values(pin_text(launch, "Q"), "rising_edge", "cell_(?:rise|fall)"))
    resolution = args.period - clock_to_q - setup - args.uncertainty - args.skew
    window = setup + hold
    figures[name] = (stages["2"], setup, hold, clock_to_q, resolution, window)

count = len(figures) * args.instances
print(f"mtbf: clk period {args.period} ns, uncertainty {args.uncertainty} ns, stage skew {args.skew} ns, "
      f"tau {args.tau} ns (assumed), toggles {args.toggle_mhz} MHz, {count} synchronizers on a chip")
print(f"{'synchronizer':34} {'cell':26} {'setup':>6} {'hold':>6} {'clk-q':>6} {'t_res':>6} {'window':>6} {'tau_max':>7}")
worst_tau = None
worst_years = None
for name, (cell, setup, hold, clock_to_q, resolution, window) in figures.items():
    rate = window * 1e-9 * (1e9 / args.period) * args.toggle_mhz * 1e6
    # MTBF of one chip = exp(t_res / tau) / (count * window * f_clk * f_data)
    needed = args.min_years * 365.25 * 86400 * count * rate
    tau_max = resolution / math.log(needed)
    exponent = resolution / args.tau
    years = math.exp(min(exponent, 700)) / (count * rate) / (365.25 * 86400)
    worst_tau = tau_max if worst_tau is None else min(worst_tau, tau_max)
    worst_years = years if worst_years is None else min(worst_years, years)
    print(f"{name:34} {cell.replace('sky130_fd_sc_hd__', ''):26} {setup:6.3f} {hold:6.3f} {clock_to_q:6.3f} "
          f"{resolution:6.3f} {window:6.3f} {tau_max:7.3f}")
print(f"mtbf: chip MTBF at tau {args.tau} ns: {worst_years:.2e} years; "
      f"the {args.min_years:g} years hold up to tau {worst_tau:.3f} ns")
if worst_tau < args.tau:
    print(f"mtbf: FAIL, tau may be at most {worst_tau:.3f} ns, below the assumed {args.tau} ns")
    sys.exit(1)
print("mtbf: PASS")
