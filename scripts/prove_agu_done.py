#!/usr/bin/env python3
"""Mutant 29 (the AGU's done flag without reset) proved invisible at the ports, in two SAT proofs."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

PDK = "/opt/pdk"
LIBERTY = [
    f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
    f"{PDK}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
    f"{PDK}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
]

# Every register becomes an input (its output) and an output (its input), and
# every kit cell and macro is cut out the same way, so the check is one step of
# combinational logic with all state free. Unknowns and undriven nets are tied
# to 0 in both copies alike, after the word cells are lowered to gates.
FLATTEN = """
proc
chformal -remove
flatten
opt_clean
memory
opt -full
async2sync
dffunmap
splitcells
splitnets -driver
opt_clean
autoname
expose -evert-dff t:$dff
expose -evert t:sky130*
opt_clean
techmap
opt -fast
setundef -zero
setundef -undriven -zero
opt_clean
"""


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"prove_agu_done: FAIL, {what} not found exactly once")
    return text.replace(old, new)


def run_yosys(folder, name, script):
    (folder / f"{name}.ys").write_text(script)
    status = subprocess.run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    log = folder / f"{name}.log"
    return status, log.read_text() if log.exists() else ""


def sat_verdict(log):
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return "proved"
    if "SAT proof finished - model found: FAIL!" in log:
        return "fails"
    return "no answer"


def cut_block(rtl, folder):
    """Copy of the RTL with agu_done and the clk reset as free top-level inputs."""
    shutil.copytree(rtl, folder / "rtl")
    top = folder / "rtl" / "manakin_rsp.sv"
    text = top.read_text()
    text = replace_once(text, "  output logic [7:0]  scan_out\n);",
                        "  output logic [7:0]  scan_out,\n  input  logic        proof_done,\n"
                        "  input  logic        proof_reset_n\n);", "the last port")
    text = replace_once(text, "    .done             (agu_done),", "    .done             (),", "the AGU's done")
    text = replace_once(text, "    .test_mode  (test_mode),\n    .rst_sync_n (rst_sync_n)\n  );",
                        "    .test_mode  (test_mode),\n    .rst_sync_n ()\n  );\n\n"
                        "  assign rst_sync_n = proof_reset_n;", "the clk reset synchronizer")
    text = replace_once(text, "  rsp_fft_agu #(", "  assign agu_done = proof_done;\n\n  rsp_fft_agu #(", "the AGU")
    top.write_text(text)
    shutil.copy(rtl / "files_sky130.f", folder / "files.f")


def wrapper(netlist, reset_level):
    """Two copies of the cut block that share every input but agu_done."""
    text = netlist.read_text()
    body = text[text.index("module manakin_rsp"):]
    ports = [(m.group(1), (m.group(2) or "").strip(), m.group(3).strip())
             for m in re.finditer(r"^  (input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+ |[A-Za-z_][\w$]*)\s*;", body, re.M)]
    header = body[body.index("(") + 1:body.index(");")]
    if len(ports) != len(header.split(",")):
        sys.exit("prove_agu_done: FAIL, the cut block's ports could not all be read")
    held = {"proof_done": None, "proof_reset_n": f"1'b{reset_level}", "test_mode": "1'b0", "scan_en": "1'b0"}
    if not all(any(name == port for _, _, port in ports) for name in held):
        sys.exit("prove_agu_done: FAIL, a held input is missing from the cut block")

    def ident(name, prefix=""):
        return "\\" + prefix + name.lstrip("\\") + " "

    inputs = [p for p in ports if p[0] == "input" and p[2] not in held]
    outputs = [p for p in ports if p[0] == "output"]
    lines = ["module proof_top(" + ", ".join([ident(n, "i.") for _, _, n in inputs] + ["differ"]) + ");",
             "  output differ;"]
    lines += [f"  input {width} {ident(name, 'i.')};" for _, width, name in inputs]
    for _, width, name in outputs:
        lines += [f"  wire {width} {ident(name, 'a.')};", f"  wire {width} {ident(name, 'b.')};"]
    for copy, done in (("a", "1'b0"), ("b", "1'b1")):
        connections = []
        for direction, _, name in ports:
            if name == "proof_done":
                value = done
            elif name in held:
                value = held[name]
            else:
                value = ident(name, ("i." if direction == "input" else copy + "."))
            connections.append(f"    .{ident(name)}({value})")
        lines += [f"  manakin_rsp copy_{copy} (", ",\n".join(connections), "  );"]
    lines.append(f"  wire [{len(outputs) - 1}:0] mismatch;")
    for index, (_, _, name) in enumerate(outputs):
        lines.append(f"  assign mismatch[{index}] = |({ident(name, 'a.')} ^ {ident(name, 'b.')});")
    lines += ["  assign differ = |mismatch;", "endmodule", ""]
    return "\n".join(lines), len(inputs), len(outputs)


def part_b(rtl, folder, reset_level):
    """With the clk reset at reset_level, nothing that the block holds or drives depends on agu_done."""
    folder.mkdir(parents=True)
    cut_block(rtl, folder)
    reads = "".join(f"read_liberty -lib {lib}\n" for lib in LIBERTY)
    status, log = run_yosys(folder, "cut", reads + "read_slang --ignore-assertions -f files.f --top manakin_rsp\n"
                            "hierarchy -top manakin_rsp\n" + FLATTEN + "write_verilog -noattr cut.v\n")
    if status != 0 or not (folder / "cut.v").exists():
        return "no answer", "flattening failed"
    text, inputs, outputs = wrapper(folder / "cut.v", reset_level)
    (folder / "wrapper.v").write_text(text)
    status, log = run_yosys(folder, "check", f"read_liberty -lib {LIBERTY[0]}\nread_verilog cut.v wrapper.v\n"
                            "hierarchy -top proof_top\nflatten\nopt -fast\nsat -prove differ 0 -show mismatch\n")
    verdict = sat_verdict(log) if status == 0 else "no answer"
    detail = f"{inputs} shared inputs, {outputs} compared points"
    if verdict == "fails":
        match = re.search(r"\\mismatch\s+--\s+--\s+([01]+)", log)
        if match:
            bits = match.group(1)
            first = len(bits) - 1 - bits.rindex("1")
            point = re.search(rf"assign mismatch\[{first}\] = \|\(\\a\.(\S+)", text)
            detail += f", first differing point {point.group(1) if point else first}"
    return verdict, detail


AGU_WRAPPER = """module proof_agu (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       range_start,
  input  logic [5:0] range_ramp,
  input  logic       doppler_start,
  input  logic       fine,
  input  logic [6:0] range_halve,
  input  logic [5:0] doppler_halve,
  output logic       ok
);
  logic done;
  logic done_mutant;

  rsp_fft_agu_proof #(.LANES(2)) u_agu (
    .clk (clk), .rst_n (rst_n), .range_start (range_start), .range_ramp (range_ramp),
    .doppler_start (doppler_start), .fine (fine), .range_halve (range_halve),
    .doppler_halve (doppler_halve), .done (done), .done_mutant (done_mutant), .busy (),
    .rd_valid (), .rd_channel (), .rd_index (), .wr_valid (), .wr_channel (), .wr_index (),
    .lane_valid (), .lane_coef_re (), .lane_coef_im (), .lane_window_mode (), .lane_halve ()
  );

  assign ok = !rst_n || (done == done_mutant);
endmodule
"""


def part_a(rtl, folder, mutant_source):
    """The mutant's flag, as a register beside the RTL's, equals it out of reset."""
    folder.mkdir(parents=True)
    text = (rtl / "rsp_fft_agu.sv").read_text()
    text = replace_once(text, "module rsp_fft_agu", "module rsp_fft_agu_proof", "the AGU module")
    text = replace_once(text, "  output logic             done,\n",
                        "  output logic             done,\n  output logic             done_mutant,\n", "the done port")
    text = replace_once(text, "  always_ff @(posedge clk) begin\n    delay_phase",
                        f"  always_ff @(posedge clk) done_mutant <= {mutant_source};\n\n"
                        "  always_ff @(posedge clk) begin\n    delay_phase", "the AGU's delay line")
    (folder / "rsp_fft_agu_proof.sv").write_text(text)
    (folder / "proof_agu.sv").write_text(AGU_WRAPPER)
    sources = f"{rtl}/rsp_window_rom.sv {rtl}/rsp_twiddle_rom.sv rsp_fft_agu_proof.sv proof_agu.sv"
    status, log = run_yosys(folder, "agu", f"read_slang --ignore-assertions {sources} --top proof_agu\n"
                            "hierarchy -top proof_agu\n" + FLATTEN.replace("expose -evert-dff t:$dff\n", "")
                            .replace("expose -evert t:sky130*\n", "")
                            + "sat -tempinduct -prove ok 1 -set-at 1 rst_n 0 -maxsteps 20\n")
    if status != 0:
        return "no answer", "the AGU could not be read"
    if "Induction step proven: SUCCESS!" in log:
        return "proved", "induction of length " + re.findall(r"Trying induction with length (\d+)", log)[-1]
    if "model found for base case: FAIL!" in log:
        return "fails", "a trace from reset breaks it"
    return "no answer", "no induction result"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="the RTL folder, with files_sky130.f beside it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--faults", action="store_true", help="run both parts where they must fail")
    args = parser.parse_args()
    rtl = pathlib.Path(args.rtl).resolve()
    out = pathlib.Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    if args.faults:
        # With the reset released agu_done must matter, and an inverted flag must differ
        runs = [("part A, inverted flag", part_a(rtl, out / "part_a", "~done_pending"), "fails"),
                ("part B, reset released", part_b(rtl, out / "part_b", 1), "fails")]
    else:
        runs = [("part A, flag equal out of reset", part_a(rtl, out / "part_a", "done_pending"), "proved"),
                ("part B, no dependence in reset", part_b(rtl, out / "part_b", 0), "proved")]

    passed = True
    for name, (verdict, detail), wanted in runs:
        print(f"mutant 29 {name}: {verdict} ({detail})")
        passed &= verdict == wanted
    label = "faults" if args.faults else "proof"
    print(f"mutant 29 {label}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
