# Manakin-RSP reference on ihp-sg13g2, synthesized only
include = "signoff/manakin_rsp_ihp.limits.toml"
design = "designs/manakin_rsp_ihp.json"

[files]
synth = "build/manakin_rsp_ihp/synth/manakin_rsp.v"

[[mode]]
name = "func"
sdc = ["constraints/manakin_rsp_ihp_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
