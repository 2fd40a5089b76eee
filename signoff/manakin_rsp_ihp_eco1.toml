# Manakin-RSP reference with ECO 1 (a CFAR floor for the fine sequence) on ihp-sg13g2, synthesized only
include = "signoff/manakin_rsp_ihp_eco1.limits.toml"
design = "build/eco1/src/designs/manakin_rsp_ihp.json"

[files]
synth = "build/eco1_ihp/synth/manakin_rsp.v"

[[mode]]
name = "func"
sdc = ["constraints/manakin_rsp_ihp_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 12

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 11.0]
