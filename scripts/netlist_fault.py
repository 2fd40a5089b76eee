#!/usr/bin/env python3
"""Copy a flat netlist with one pin of one instance tied or left open."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("instance", help="instance name as the netlist gives it, without the escape")
parser.add_argument("pin")
parser.add_argument("value", nargs="?", default="",
                    help="a constant (1'b0, 1'b1) or a net for the pin; empty leaves it open")
args = parser.parse_args()

text = open(args.netlist).read()

# Instance header: cell name, then the instance name, escaped or plain
name = re.escape(args.instance)
header = re.compile(rf"^\s*\w+\s+(\\{name}\s|{name}\s*\()", re.MULTILINE)
found = list(header.finditer(text))
if len(found) != 1:
    sys.exit(f"netlist_fault: {len(found)} instances named {args.instance}")

start = found[0].start()
end = text.index(");", start) + 2
connection = re.compile(rf"\.{args.pin}\s*\(([^()]*)\)")
instance_text, count = connection.subn(lambda _: f".{args.pin}({args.value})", text[start:end])
if count != 1:
    sys.exit(f"netlist_fault: {args.instance} has no pin {args.pin}")

with open(args.output, "w") as output:
    output.write(text[:start] + instance_text + text[end:])
old = connection.search(text[start:end]).group(1).strip()
print(f"{args.output}: {args.instance} {args.pin} was {old}, now {args.value or 'open'}")
