include = "signoff/adige_part.limits.toml"
design = "designs/adige_part.json"

[files]
synth = "build/flow/adige_part/results/ihp-sg13g2/adige_part/base/1_synth.v"
odb = "build/flow/adige_part/results/ihp-sg13g2/adige_part/base/6_final.odb"
gds = "build/flow/adige_part/results/ihp-sg13g2/adige_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adige_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adige_part.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/adige_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/adige_part.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]
