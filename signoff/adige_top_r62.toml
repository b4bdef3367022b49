include = "signoff/adige_top.limits.toml"
design = "build/eco/r62/design.json"

# Release 1.6: the frozen top (adige_top.toml) with the functional ECOs of
# reviews R18 (eco3, eco4), R39 (eco5, eco6), R40 (eco7, eco8), R50 with the
# register port's reset crossings (eco9, eco10), and R62 and R63 (eco11,
# eco12). The design is the ECO tree r62, the frozen RTL with the five
# patches of eco/ applied, which make builds in build/eco. Release 1.5 keeps
# its own configuration (adige_top_r50.toml). -D variant=eco11 reads the
# layout before the timing round.
[vars]
variant = "eco12"

# Corners: the kit's own cell Liberty (revision 0.1.4), not the flow platform's older copy
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[files]
synth = "build/flow/adige_top/results/ihp-sg13g2/adige_top/fixed_r62/1_2_yosys.v"
odb = "build/flow/adige_top/results/ihp-sg13g2/adige_top/$variant/6_final.odb"
gds = "build/flow/adige_top/results/ihp-sg13g2/adige_top/$variant/6_final.gds"

# The ECO starts from release 1.5's routed top and adds cells only.
[frozen]
start = "build/flow/adige_top/results/ihp-sg13g2/adige_top/eco10/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_control.clear_seen[0]$_DFF_PN0_", "u_control.clear_seen[1]$_DFF_PN0_",
          "u_control.reset_seen[0]$_DFF_P_", "u_control.reset_seen[1]$_DFF_P_",
          "u_reg_file.u_open_sync.meta$_DFF_PN0_", "u_reg_file.u_open_sync.q$_DFF_PN0_",
          "u_reg_port.open_wait$_DFF_PN0_", "u_reg_port.xfer_open$_DFF_PN0_"]
reason = "reviews R62 and R63 go into release 1.5's routed layout as new cells in free sites with every start cell in place; the eight flip-flops that they add (the port's opening count in reg_clk, its synchroniser in the register file, and the sequencer's two flops that see rst_n and two that delay the clear of BIST_STATUS) are new sinks of the clock trees, each on a leaf buffer of its clock beside it"

# ECO TARGETS
# No start cell moves, goes or changes size. The proved patch adds 40 cells,
# eight of them registers, and the timing round may add up to 40 buffers and
# the antenna repair its diodes. The top keeps the margins of release 1.5.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "setup_slack_ns"
min = 0.1

[[goal]]
figure = "hold_slack_ns"
min = 0.03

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
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "adige_part"
lef = "build/flow/adige_part/views/adige_part.lef"
gds = "build/flow/adige_part/results/ihp-sg13g2/adige_part/eco1/6_final.gds"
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


[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register is wider than 16 bits (TICK_CYCLES), so a write ignores the upper half of the word, as the register table of the interface gives"

# CLOCK-DOMAIN CROSSINGS
# Schemes as the plan's clock and reset sections and the interface's register
# port and TAP sections give them.

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xfer_req", "u_reg_file.xfer_ack", "u_reg_port.xfer_open", "u_tap.bist_sel", "u_control.bist_status"]
reason = "two-flop synchronisers: the register port's request into clk and its acknowledge back into reg_clk (four-phase handshake, each a level held until the other side answers); the port's opening after a core reset into clk, a level that rises once after each rst_n; the TAP's BIST select into clk, a level held for the whole test; the BIST status into tck, sticky done and fail flags that the TAP reads only once done has passed a further flop (done_settled), and a clear that clears done two clk cycles before the fail bits, so that the TAP reads 0 while done falls through its last stage and the fail bits are cleared once it has"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_we", "u_reg_port.xfer_addr", "u_reg_port.xfer_wdata"]
to = ["u_reg_file.command_we", "u_reg_file.command_addr", "u_reg_file.command_wdata"]
reason = "the register port loads write enable, address and data with xfer_req and has no reset on them, so they change only with the next request, which waits for the acknowledge to fall; the register file takes them only on the synchronised request (u_req_sync), at most three clk cycles after a port reset clears xfer_req, and the port's reset lasts at least one reg_clk period"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.xfer_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "the register file writes the read data with xfer_ack and has no reset on it, so it changes only when the next transfer is staged; the register port takes it only on the synchronised acknowledge (u_ack_sync), which may still carry an acknowledge until the third reg_clk edge after a core reset has cleared xfer_ack, and after rst_n the file stages no transfer until it has seen xfer_open, which rises no earlier than the fourth reg_clk edge after rst_n was asserted, so the data is never written while the port may take it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through its reset synchronisers, u_core_reset in clk and u_port_core_reset in reg_clk; the latter resets only the register port's opening count (open_wait, xfer_open), which reaches the register file through u_open_sync, and the transfer sequence sees the core reset only as the register file's acknowledge cleared, through u_ack_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "bist"]
reason = "reg_rst_n is asserted asynchronously and released through its reset synchroniser in reg_clk (u_port_reset); the register file reads the port's request only through u_req_sync, and the command fields keep their values"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in the scan modes the test mode bypasses each reset synchroniser (adige_reset_sync), so that the tester controls the reset pins directly; the tester drives clk and reg_clk in phase, and the SDC times rst_n and reg_rst_n as pins of their clocks in these modes"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST: it resets the TAP asynchronously both ways, so that the first tck edge after release already samples TMS; the tester releases it clear of tck edges, and the SDC bounds its arrival"
