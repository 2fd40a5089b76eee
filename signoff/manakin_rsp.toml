# Manakin-RSP on sky130hd, flat: the implementation's part
include = "signoff/manakin_rsp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/manakin_rsp/synth/manakin_rsp.v"
def = "build/manakin_rsp/layout/final.def"
gds = "build/manakin_rsp/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/manakin_rsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manakin_rsp_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped at floorplan and stitched after the first global placement"
