include = "signoff/adige_part.limits.toml"
design = "designs/adige_part.json"

[files]
synth = "build/flow/adige_part/results/ihp-sg13g2/adige_part/base/1_2_yosys.v"
odb = "build/flow/adige_part/results/ihp-sg13g2/adige_part/base/6_final.odb"
gds = "build/flow/adige_part/results/ihp-sg13g2/adige_part/base/6_final.gds"

# Partition port budgets, derived in the plan from the top's long haul
[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by the flow after placement; the RTL only declares the ports"
