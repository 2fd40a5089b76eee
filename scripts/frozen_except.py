#!/usr/bin/env python3
"""Write the [frozen] except list of an ECO configuration from the ECO stage's record.

The ECO stage lists the start cells that it removed and the new registers
that it hung on the clock tree. The configuration's except line is replaced
by that list, and --check only compares them.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("record", help="frozen_except.txt of the ECO stage")
parser.add_argument("config", help="sign-off configuration with an except line under [frozen]")
parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
args = parser.parse_args()

names = []
with open(args.record) as record:
    for line in record:
        kind, name = line.split(maxsplit=1)
        names.append(name.strip())
if not names:
    print(f"frozen except: FAIL, {args.record} lists nothing")
    sys.exit(1)

text = open(args.config).read()
line = "except = [" + ", ".join(f'"{name}"' for name in names) + "]"
match = re.search(r"^except = \[.*\]$", text, flags=re.M)
if not match:
    print(f"frozen except: FAIL, no except line in {args.config}")
    sys.exit(1)
if args.check:
    same = match.group(0) == line
    print(f"frozen except: {'PASS' if same else 'FAIL'}, {len(names)} names "
          f"{'as' if same else 'differ from'} {args.config}")
    sys.exit(0 if same else 1)
with open(args.config, "w") as config:
    config.write(text[:match.start()] + line + text[match.end():])
print(f"frozen except: {len(names)} names written to {args.config}")
