include = "signoff/driftwood_demod.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/driftwood_demod.v"
def = "build/layout/final/driftwood_demod.def"
gds = "build/layout/final/driftwood_demod.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/driftwood_demod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/driftwood_demod.shift.sdc"]
