#!/usr/bin/env python3
"""Compare the output traces of two netlists beat by beat and cycle by cycle, run by run."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="folder of the reference netlist's traces, RUN.log each")
parser.add_argument("candidate", help="folder of the traces of the netlist under check")
parser.add_argument("runs", nargs="+", help="run names, CASE_RUN, such as config.B_seed7")
parser.add_argument("--cases", default="tests/cases", help="folder of CASE.out.hex, the beats both traces must carry")
parser.add_argument("--summary", help="file for one line a run")
parser.add_argument("--seconds", type=int, help="wall time of the simulations, for the verdict")
args = parser.parse_args()


def read_trace(path):
    beats = []
    finished = False
    seconds = None
    if not os.path.exists(path):
        return beats, finished, seconds
    with open(path, errors="replace") as trace:
        for line in trace:
            if line.startswith("TRACE DONE"):
                finished = True
            elif line.startswith("RUN SECONDS"):
                seconds = int(line.split()[2])
            match = re.match(r"OUT (\d+) (\S+) (\S+)", line)
            if match:
                beats.append((int(match.group(1)), match.group(2), match.group(3).lower()))
    return beats, finished, seconds


def read_expected(path):
    expected = []
    with open(path) as hex_file:
        for line in hex_file:
            word = line.split("//")[0].strip()
            if word:
                value = int(word, 16)
                expected.append((str(value >> 64 & 1), f"{value & (1 << 64) - 1:016x}"))
    return expected


def compare(run):
    """Returns the run's error, or None, and its beats."""
    case = run.rsplit("_", 1)[0]
    reference_path = os.path.join(args.reference, run + ".log")
    candidate_path = os.path.join(args.candidate, run + ".log")
    reference, reference_done, _ = read_trace(reference_path)
    candidate, candidate_done, _ = read_trace(candidate_path)
    for path, done in ((reference_path, reference_done), (candidate_path, candidate_done)):
        if not done:
            return f"{path} did not finish", reference

    # First beat that differs in cycle, tlast or data
    for index, (ours, theirs) in enumerate(zip(reference, candidate)):
        if ours != theirs:
            return (f"beat {index} differs: reference cycle {ours[0]} tlast {ours[1]} {ours[2]}, "
                    f"candidate cycle {theirs[0]} tlast {theirs[1]} {theirs[2]}"), reference
    if len(reference) != len(candidate):
        return f"{len(reference)} beats in the reference, {len(candidate)} in the candidate", reference
    if not reference:
        return "no output beats", reference

    # Content against the model's beats, cycles aside
    expected_path = os.path.join(args.cases, case + ".out.hex")
    if not os.path.exists(expected_path):
        return f"{expected_path} missing", reference
    expected = read_expected(expected_path)
    carried = [(tlast, data) for _, tlast, data in reference]
    if carried != expected:
        wrong = next((i for i, pair in enumerate(zip(carried, expected)) if pair[0] != pair[1]),
                     min(len(carried), len(expected)))
        return f"both traces agree but differ from {expected_path} at beat {wrong}", reference
    return None, reference


lines = []
failures = []
total_beats = 0
for run in args.runs:
    error, beats = compare(run)
    seconds = [read_trace(os.path.join(folder, run + ".log"))[2] for folder in (args.reference, args.candidate)]
    timing = ", ".join(f"{side} {s} s" if s is not None else f"{side} time unknown"
                       for side, s in zip(("reference", "candidate"), seconds))
    if error:
        failures.append(f"{run}: {error}")
        lines.append(f"{run} FAIL {error} ({timing})")
    else:
        total_beats += len(beats)
        lines.append(f"{run} PASS {len(beats)} beats, cycles {beats[0][0]} to {beats[-1][0]} ({timing})")

if args.summary:
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")

cases = sorted({run.rsplit("_", 1)[0] for run in args.runs})
kinds = {run.rsplit("_", 1)[-1] for run in args.runs}
seeds = sorted(int(kind[4:]) for kind in kinds if re.fullmatch(r"seed\d+", kind))
loads = ([f"back-pressure seeds {' '.join(map(str, seeds))}"] if seeds else []) \
    + (["output always ready"] if "ready" in kinds else [])
wall = f", {args.seconds} s" if args.seconds is not None else ""
if failures:
    for failure in failures[:10]:
        print(f"  {failure}")
    print(f"streams: FAIL, {len(failures)} of {len(args.runs)} case/seed runs differ, first {failures[0]}")
    sys.exit(1)
print(f"streams: PASS, all {len(args.runs)} case/seed runs matched ({len(cases)} cases, {' and '.join(loads)}), "
      f"{total_beats} beats equal cycle for cycle and to the expected beats{wall}")
