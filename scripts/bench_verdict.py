#!/usr/bin/env python3
"""Judge a folder of testbench logs, one run a log."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
args = parser.parse_args()

logs = sorted(pathlib.Path(args.folder).glob("*.log"))
if not logs:
    print(f"bench: FAIL, no logs in {args.folder}")
    sys.exit(1)

# A run passes when its last verdict is BENCH PASS and nothing reported an error
failed = []
seconds = 0
for log in logs:
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("ERROR") or re.search(r"\berror:|assertion", line, re.IGNORECASE)]
    for line in lines:
        if line.startswith("RUN SECONDS "):
            seconds += int(line.split()[2])
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not errors
    first = (errors or verdicts or ["no verdict"])[0]
    print(f"  {log.stem:24s} {'PASS' if passed else 'FAIL'}  {'' if passed else first[:120]}")
    if not passed:
        failed.append(log.stem)

if failed:
    print(f"bench: FAIL, {len(failed)} of {len(logs)} runs: {', '.join(failed)} ({seconds} s)")
    sys.exit(1)
print(f"bench: PASS, all {len(logs)} runs in {seconds} s")
