#!/usr/bin/env python3
"""Checks of the hand-off views: Liberty model against the block, SDC alone, LEF against GDS, LEF pins against an earlier release's."""

import argparse
import re
import sys

# A model that is more pessimistic than the block costs the top margin only,
# while an optimistic one hides misses, so the two sides get different
# tolerances. The pessimistic one covers the model's table interpolation and
# its one arc for every path of a port (m_axis_tready's hold read 38 ps
# tighter at ss_100C_1v60). The optimistic one covers rounding.
PESSIMISTIC_NS = 0.050
OPTIMISTIC_NS = 0.010

# sky130 GDS layers of the pins: number by routing layer, datatypes of pin
# shapes and labels
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
DBU_TOLERANCE = 1


# Ports that have no timing arc in the functional views, and why
NO_ARC = {
    "clk": "a clock port",
    "pclk": "a clock port",
    "test_mode": "held at 0 in operation; the views are written with it at 0 by case analysis",
    "scan_en": "held at 0 in operation; the views are written with it at 0 by case analysis",
}


# Ports whose hold side is no part of the block's timing: the resets are
# asserted asynchronously and only their release is timed, so the model
# gives them no hold arc, while the flat block with a zero input delay
# reports a removal check there
NO_HOLD = {
    "rst_n": "asserted asynchronously; only its release is timed",
    "presetn": "asserted asynchronously; only its release is timed",
}


def read_figures(path):
    figures = {}
    with open(path) as lines:
        for line in lines:
            port, direction, delay, slack = line.split()
            figures[(port, direction, delay)] = None if slack == "none" else float(slack)
    return figures


def check_timing(args):
    block = read_figures(args.block)
    model = read_figures(args.model)
    faults = []

    # Every port is timed, or has a reason for having no arc
    left_out = []
    for port, direction, delay in sorted(set(block) | set(model)):
        if direction == "unloaded":
            del block[(port, direction, delay)]
            arcs = [model.pop((port, "input", bound), "missing") for bound in ("max", "min")]
            if any(arc is not None for arc in arcs):
                faults.append(f"{port} drives nothing in the block, but the model gives {arcs}")
            else:
                print(f"handoff timing: {port} left out, an input that drives nothing in the block")
            continue
        if direction == "input" and delay == "min" and port in NO_HOLD:
            block.pop((port, direction, delay), None)
            model.pop((port, direction, delay), None)
            print(f"handoff timing: {port} hold left out, {NO_HOLD[port]}")
            continue
        if direction != "none":
            continue
        del block[(port, direction, delay)]
        model.pop((port, direction, delay), None)
        if port in NO_ARC:
            left_out.append(port)
        else:
            faults.append(f"{port} is in no port group and has no listed reason")
    for port, reason in NO_ARC.items():
        if port in left_out:
            print(f"handoff timing: {port} left out, {reason}")
    for (port, direction, delay), slack in block.items():
        if slack is None and model.get((port, direction, delay)) is None:
            faults.append(f"{port} {direction} {delay}: no path on either side")
    if not block:
        faults.append("no port timed in the block")
    if set(block) != set(model):
        faults.append(f"ports differ: {sorted(set(block) ^ set(model))[:4]}")
    worst = {"pessimistic": (0.0, ""), "optimistic": (0.0, "")}
    for key in sorted(set(block) & set(model)):
        port, direction, delay = key
        check = {("input", "max"): "setup", ("input", "min"): "hold",
                 ("output", "max"): "late output", ("output", "min"): "early output"}[(direction, delay)]
        if block[key] is None or model[key] is None:
            if block[key] is not model[key]:
                faults.append(f"{port} {check}: block {block[key]}, model {model[key]}")
            continue
        gap = model[key] - block[key]
        side = "optimistic" if gap > 0 else "pessimistic"
        limit = OPTIMISTIC_NS if gap > 0 else PESSIMISTIC_NS
        if abs(gap) > worst[side][0]:
            worst[side] = (abs(gap), f"{port} {check}")
        if abs(gap) > limit + 1e-6:
            faults.append(f"{port} {check} {side} by {abs(gap):.3f} ns "
                          f"(block {block[key]:+.3f}, model {model[key]:+.3f})")
    timed = sum(1 for key in block if block[key] is not None)
    summary = (f"{timed} port checks, model optimistic by {worst['optimistic'][0] * 1000:.1f} ps at most "
               f"({worst['optimistic'][1] or 'none'}), pessimistic by {worst['pessimistic'][0] * 1000:.1f} ps "
               f"({worst['pessimistic'][1] or 'none'}) at {args.corner}")
    return verdict("handoff timing", faults, summary)


def check_sdc(args):
    faults = []
    with open(args.sdc) as sdc:
        text = sdc.read()
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.search(r"\b(source|open|exec|glob)\b|::env|/opt/|\.\./", code):
            faults.append(f"line {number} reaches outside the file: {code.strip()[:80]}")
    with open(args.log) as log:
        for line in log:
            if re.match(r"(Warning|Error)", line):
                faults.append(line.strip()[:120])
    slacks = read_figures_plain(args.figures)
    for (clock, delay), slack in slacks.items():
        if slack is None:
            faults.append(f"{clock} has no {delay} path")
    if not slacks:
        faults.append("no slack was reported")
    summary = ", ".join(f"{clock} {'setup' if delay == 'max' else 'hold'} {slack:+.3f} ns"
                        for (clock, delay), slack in slacks.items() if slack is not None)
    return verdict(f"handoff sdc {args.sdc.split('/')[-1]}", faults, f"read alone, {summary} at {args.corner}")


def read_figures_plain(path):
    figures = {}
    with open(path) as lines:
        for line in lines:
            clock, delay, slack = line.split()
            figures[(clock, delay)] = None if slack == "none" else float(slack)
    return figures


def read_lef(path):
    size = None
    pins = {}
    pin = layer = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "OBS":
                break
    return size, pins


def check_abstract(args):
    import klayout.db as db

    size, pins = read_lef(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    faults = []
    if top.name != args.top:
        faults.append(f"the GDS top cell is {top.name}")
    box = top.dbbox()
    if size is None:
        faults.append("the LEF has no SIZE")
    elif abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - size[0]) > 1e-3 \
            or abs(box.height() - size[1]) > 1e-3:
        faults.append(f"LEF size {size[0]} x {size[1]} um, GDS extent {box}")

    regions = {}
    labels = {}
    for name, number in GDS_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        label_layer = layout.find_layer(number, LABEL_DATATYPE)
        regions[name] = db.Region(top.shapes(pin_layer)) if pin_layer is not None else db.Region()
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name, shape.text_pos))

    tolerance = DBU_TOLERANCE
    for pin, rects in pins.items():
        if not rects:
            faults.append(f"{pin} has no shape in the LEF")
            continue
        found_label = False
        for layer, (x1, y1, x2, y2) in rects:
            if layer not in GDS_LAYERS:
                faults.append(f"{pin} on {layer}, which has no pin layer")
                continue
            rect = db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu), round(x2 / layout.dbu), round(y2 / layout.dbu))
            uncovered = db.Region(rect) - regions[layer]
            uncovered = uncovered.sized(-tolerance)
            if not uncovered.is_empty():
                faults.append(f"{pin} {layer} ({x1} {y1} {x2} {y2}) has no pin shape in the GDS")
            for label_layer, position in labels.get(pin, []):
                if label_layer == layer and rect.enlarged(tolerance, tolerance).contains(position):
                    found_label = True
        if not found_label:
            faults.append(f"{pin}: no GDS label on its LEF shapes ({', '.join(sorted({layer for layer, _ in rects}))})")
    for name in labels:
        if name not in pins:
            faults.append(f"GDS label {name} is no pin of the LEF")
    summary = f"die {size[0]} x {size[1]} um and {len(pins)} pins of the LEF found in the GDS"
    return verdict("handoff abstract", faults, summary)


def check_pins(args):
    size, pins = read_lef(args.lef)
    earlier_size, earlier_pins = read_lef(args.earlier)
    faults = []
    if not pins:
        faults.append(f"{args.lef} has no pin")
    if size != earlier_size:
        faults.append(f"size {size} against {earlier_size}")
    for pin in sorted(set(pins) ^ set(earlier_pins)):
        faults.append(f"{pin} only in {args.lef if pin in pins else args.earlier}")
    for pin in sorted(set(pins) & set(earlier_pins)):
        if sorted(pins[pin]) != sorted(earlier_pins[pin]):
            faults.append(f"{pin} has other shapes")
    return verdict("handoff pins", faults, f"{len(pins)} pins and the size {size[0]:.2f} x {size[1]:.2f} um "
                   f"equal {args.earlier}'s" if size else "")


def check_period(args):
    periods = {}
    for line in open(args.sdc):
        match = re.search(r"create_clock\s.*-name\s+(\S+)\s.*-period\s+([0-9.]+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
    faults = []
    if "clk" not in periods:
        faults.append(f"{args.sdc} creates no clk")
    elif abs(periods["clk"] - args.period) > 1e-6:
        faults.append(f"clk at {periods['clk']:g} ns, the release runs at {args.period:g} ns")
    return verdict("handoff period", faults, f"clk at {args.period:g} ns in {args.sdc}")


def verdict(name, faults, summary):
    if faults:
        shown = "; ".join(faults[:6])
        more = f" and {len(faults) - 6} more" if len(faults) > 6 else ""
        print(f"{name}: FAIL, {shown}{more}")
        return 1
    print(f"{name}: PASS, {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing", help="port slack of the model against the block")
    timing.add_argument("block")
    timing.add_argument("model")
    timing.add_argument("--corner", required=True)
    sdc = commands.add_parser("sdc", help="a hand-off SDC read alone")
    sdc.add_argument("sdc")
    sdc.add_argument("log")
    sdc.add_argument("figures")
    sdc.add_argument("--corner", required=True)
    abstract = commands.add_parser("abstract", help="LEF size and pins against the GDS")
    abstract.add_argument("lef")
    abstract.add_argument("gds")
    abstract.add_argument("--top", default="manakin_rsp")
    pins = commands.add_parser("pins", help="LEF size and pins against an earlier release's LEF")
    pins.add_argument("lef")
    pins.add_argument("earlier")
    period = commands.add_parser("period", help="the clk period of a hand-off SDC")
    period.add_argument("sdc")
    period.add_argument("--period", type=float, required=True)
    args = parser.parse_args()
    check = {"timing": check_timing, "sdc": check_sdc, "abstract": check_abstract, "pins": check_pins,
             "period": check_period}[args.command]
    sys.exit(check(args))


if __name__ == "__main__":
    main()
