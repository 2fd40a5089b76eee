#!/usr/bin/env python3
"""File lists and design description of releases 1.2 and 1.3: release 1.1's, with the gated sky130 memory wrappers, and release 1.3's own bench."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="release 1.1's source copy")
parser.add_argument("--lanes1", required=True, help="release 1.1's LANES = 1 file list")
parser.add_argument("--out", required=True, help="folder for the release's lists")
parser.add_argument("--clk-period", type=float, help="clk period in ns, where the release changes it")
parser.add_argument("--bench", help="the release's own bench, where it has one")
args = parser.parse_args()
out = pathlib.Path(args.out)
(out / "lanes1").mkdir(parents=True, exist_ok=True)

FREE = "/rtl/kit/sky130/rsp_sram_"
GATED = "/rtl/kit/sky130_gated/rsp_sram_"


def gated(lines):
    swapped = [line.replace(FREE, GATED) for line in lines]
    count = sum(1 for old, new in zip(lines, swapped) if old != new)
    if count != 2:
        raise SystemExit(f"gated sources: {count} memory wrappers swapped, expected 2")
    for line in swapped:
        if not line.startswith(("#", "//", "-", "+")) and line.strip() and not pathlib.Path(line).is_file():
            raise SystemExit(f"gated sources: {line} is missing")
    return swapped


source = pathlib.Path(args.source)
files = gated((source / "rtl" / "files_sky130.f").read_text().splitlines())
(out / "files_sky130.f").write_text("\n".join(files) + "\n")
lanes1 = gated(pathlib.Path(args.lanes1).read_text().splitlines())
(out / "lanes1" / "files.f").write_text("\n".join(lanes1) + "\n")

# The design description names the files one by one, in the list's order
design = json.loads((source / "design.json").read_text())
design["files"] = files
if args.clk_period:
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit("gated sources: the design description has no single clk")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = args.clk_period
if args.bench:
    if not pathlib.Path(args.bench).is_file():
        raise SystemExit(f"gated sources: {args.bench} is missing")
    if len(design["bench"]["files"]) != 1:
        raise SystemExit("gated sources: the design description's bench has more than one file")
    design["bench"]["files"] = [args.bench]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"gated sources: {len(files)} files in {out / 'files_sky130.f'}")
