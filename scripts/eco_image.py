#!/usr/bin/env python3
"""Picture of an ECO layout: start cells grey, the ECO's new cells red, its new clock cells yellow."""
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF of the layout that the ECO started from")
parser.add_argument("eco", help="DEF of the ECO layout")
parser.add_argument("out", help="PNG to write")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--clock-prefix", default="eco1_clock_", help="name prefix of the ECO's clock cells")
args = parser.parse_args()

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")


def read_def(path):
    die = None
    cells = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if die is None or not cells:
        raise SystemExit(f"eco image: FAIL, no die area or no components in {path}")
    return die, cells


die, start = read_def(args.start)
_, eco = read_def(args.eco)
x0, y0, x1, y1 = die
scale = args.width / (x1 - x0)
height = int((y1 - y0) * scale) + 1
pixels = [bytearray(3 * args.width) for _ in range(height)]


def dot(x, y, colour, size):
    column = int((x - x0) * scale)
    row = height - 1 - int((y - y0) * scale)
    for r in range(row - size // 2, row + size // 2 + 1):
        for c in range(column - size // 2, column + size // 2 + 1):
            if 0 <= r < height and 0 <= c < args.width:
                pixels[r][3 * c:3 * c + 3] = bytes(colour)


# Start cells; the macros show as the gaps between them
for name, (master, x, y) in eco.items():
    if PHYSICAL.search(master) or name not in start:
        continue
    dot(x, y, (110, 110, 110), 1)
added = [name for name, (master, _, _) in eco.items() if name not in start and not PHYSICAL.search(master)]
for name in added:
    master, x, y = eco[name]
    if name.startswith(args.clock_prefix):
        continue
    dot(x, y, (230, 40, 40), 5)
clocks = [name for name in added if name.startswith(args.clock_prefix)]
for name in clocks:
    master, x, y = eco[name]
    dot(x, y, (250, 220, 0), 9)

# PNG, 8-bit RGB
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"eco image: {len(added) - len(clocks)} new cells and {len(clocks)} new clock cells of {len(eco)} drawn in {args.out}")
