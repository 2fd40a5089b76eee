#!/usr/bin/env python3
"""Point the file lists and the design description of a patched source copy at the copy."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder that holds the patched copy, relative to the project root")
args = parser.parse_args()
copy = pathlib.Path(args.copy)
prefix = copy.as_posix() + "/"

# File lists
for file_list in sorted((copy / "rtl").glob("*.f")):
    lines = []
    for line in file_list.read_text().splitlines():
        if line.startswith("rtl/"):
            line = prefix + line
        lines.append(line)
    file_list.write_text("\n".join(lines) + "\n")

# Design description
moved = ("rtl/", "tb/", "tests/", "model/")
def relocate(path):
    return prefix + path if path.startswith(moved) else path

# Every kit's bench takes the runs of the patched design description
cases = prefix + "tests/cases"
runs = json.loads((copy / "design.json").read_text())["bench"]["plusargs"]
for path in [copy / "design.json"] + sorted((copy / "designs").glob("*.json")):
    design = json.loads(path.read_text())
    design["files"] = [relocate(file) for file in design["files"]]
    design["bench"]["files"] = [relocate(file) for file in design["bench"]["files"]]
    design["bench"]["data"] = [relocate(file) for file in design["bench"]["data"]]
    design["model"] = relocate(design["model"])
    design["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in runs]
    path.write_text(json.dumps(design, indent=2) + "\n")
