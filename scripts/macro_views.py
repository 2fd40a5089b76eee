#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the layout flow."""

import argparse
import re
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


# The macro's read data goes unknown after each rising edge of its read clock,
# which the view leaves out. This arc shows it to the timer as new data at that
# edge, so that every register that takes dout1 gets a hold check against its
# bank's next read. Zero is the worst case for the macro's own output hold.
READ_INVALID_ARC = """
        timing(){
            timing_sense : non_unate;
            related_pin : "clk1";
            timing_type : rising_edge;
            cell_rise(scalar) { values("0.0"); }
            cell_fall(scalar) { values("0.0"); }
            rise_transition(scalar) { values("0.01"); }
            fall_transition(scalar) { values("0.01"); }
        }"""


def liberty_copy(text):
    # The 0.04 ns transition limit on address and mask pins is met by no cell,
    # and repair stops on it; the SDC sets the limit for those pins instead.
    text = re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    text, count = re.subn(r"(pin\(dout1\[31:0\]\)\{)", lambda m: m.group(1) + READ_INVALID_ARC, text)
    if count != 1:
        raise SystemExit("no single dout1 pin group in the SRAM view")
    return text


def lef_copy(text):
    # The LEF has no antenna figures, so nets into the macro would be left
    # unrepaired; every input gets the gate area of a small cell.
    out = []
    in_input = False
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*PIN\s", line):
            in_input = False
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            in_input = True
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.pdk_root) / "sky130A/libs.ref/sky130_sram_macros"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        lib = source / "lib" / f"{macro}_TT_1p8V_25C.lib"
        (out / lib.name).write_text(liberty_copy(lib.read_text()))
        lef = source / "lef" / f"{macro}.lef"
        (out / lef.name).write_text(lef_copy(lef.read_text()))


if __name__ == "__main__":
    main()
