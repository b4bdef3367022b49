include = "signoff/adige_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/adige_top/results/ihp-sg13g2/adige_top/base/1_2_yosys.v"
odb = "build/flow/adige_top/results/ihp-sg13g2/adige_top/base/6_final.odb"
gds = "build/flow/adige_top/results/ihp-sg13g2/adige_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adige_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adige_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/adige_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/adige_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "adige_part"
lef = "build/flow/adige_part/views/adige_part.lef"
gds = "build/flow/adige_part/results/ihp-sg13g2/adige_part/base/6_final.gds"
lib = { slow = "build/flow/adige_part/views/adige_part_slow.lib", typical = "build/flow/adige_part/views/adige_part_typ.lib", fast = "build/flow/adige_part/views/adige_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by the flow after placement; the RTL only declares the ports"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow adds wherever a chain passes between clk and reg_clk flops"

[[timing.macro_pin]]
name = ["u_seg_*/u_macro/A_DOUT*"]
reason = "the kit's Liberty limits A_DOUT to 6.4e-14 pF, a thousandth of the last index of the pin's own load table (0.064 pF), so no capture flop can meet it; the flow reads a copy with 0.064 pF"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register is wider than 16 bits (TICK_CYCLES), so a write ignores the upper half of the word, as the register table of the interface gives"
