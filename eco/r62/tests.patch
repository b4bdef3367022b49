diff --git a/tb/crossing/crossing_tb.sv b/tb/crossing/crossing_tb.sv
index eb2963c..5157920 100644
--- a/tb/crossing/crossing_tb.sv
+++ b/tb/crossing/crossing_tb.sv
@@ -16,8 +16,7 @@ module crossing_tb;
 
     // TIMING
     localparam real CLK_PERIOD = 10.0;
-    localparam real REG_PERIOD = 40.0;
-    localparam real REG_PHASE = 3.3;              // first rising edge of reg_clk
+    localparam real REG_START = 3.3;              // first rising edge of reg_clk
     localparam int TIMEOUT = 100;                 // reg_clk cycles for each half of a transfer
     localparam longint WATCHDOG_NS = 100_000_000;
 
@@ -46,6 +45,7 @@ module crossing_tb;
     // DELAYS
     real forward_delay [42];                      // xfer_req, xfer_we, xfer_addr, xfer_wdata from bit 41 down
     real return_delay [33];                       // xfer_ack, xfer_rdata from bit 32 down
+    real open_delay;                              // xfer_open, for a port that has it
     real load_delay [64];                         // read by the delay cells of the port netlist
     int loads = 0;
     int report_limit = 4;                         // failing points printed per sweep, +report=N
@@ -70,11 +70,34 @@ module crossing_tb;
 
     always #(CLK_PERIOD / 2) clk = ~clk;
 
+    // REG_CLK
+    // A new phase is taken by stretching one low half until the chosen time after a rising edge of clk.
+    real reg_period = 40.0;
+    real reg_phase = 0.0;
+    bit reg_retime = 0;
+
     initial begin
-        #(REG_PHASE);
-        forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
+        #(REG_START);
+        forever begin
+            reg_clk = 1;
+            #(reg_period / 2);
+            reg_clk = 0;
+            #(reg_period / 2);
+            if (reg_retime) begin
+                @(posedge clk);
+                #(reg_phase);
+                reg_retime = 0;
+            end
+        end
     end
 
+    task automatic set_reg_clock(input real period, input real phase);
+        reg_period = period;
+        reg_phase = phase;
+        reg_retime = 1;
+        wait (!reg_retime);
+    endtask
+
     // BENCH STATE
     int unsigned random_state = 1;
     int sweeps_passed = 0;
@@ -98,9 +121,18 @@ module crossing_tb;
     realtime seg_age_change = 0;
     string protocol_problem = "";
 
+    // Rising edges of reg_clk from the last assertion of rst_n, for the rule that a transfer
+    // acknowledged by the third of them was made before the reset.
+    int reset_edges = 0;
+    int ack_reset_edges = 0;
+
+    always @(posedge reg_clk)
+        reset_edges++;
+
     always @(posedge reg_ack) begin
         ack_rises++;
         ack_rise_time = $realtime;
+        ack_reset_edges = reset_edges;
         if (!reg_req && protocol_problem == "")
             protocol_problem = "reg_ack rose with no request";
     end
@@ -109,9 +141,18 @@ module crossing_tb;
         if (reg_req && reg_rst_n && protocol_problem == "")
             protocol_problem = "reg_ack fell while reg_req was high";
 
-    always @(negedge reg_clk)
+    logic ack_held = 0;
+    logic [31:0] rdata_held = 0;
+
+    always @(negedge reg_clk) begin
         if (reg_rst_n && !reg_ack && reg_rdata != 0 && protocol_problem == "")
             protocol_problem = $sformatf("reg_rdata is %h while reg_ack is low", reg_rdata);
+        if (reg_rst_n && reg_ack && ack_held && reg_rdata !== rdata_held && protocol_problem == "")
+            protocol_problem = $sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_held,
+                                         reg_rdata);
+        ack_held = reg_ack;
+        rdata_held = reg_rdata;
+    end
 
     always @(posedge clk) begin
         if (flush_request)
@@ -134,7 +175,7 @@ module crossing_tb;
         ack_time = 0;
         problem = "";
         @(posedge reg_clk);
-        #(REG_PERIOD / 4);
+        #(reg_period / 4);
         reg_we = write;
         reg_addr = address;
         reg_wdata = data;
@@ -148,7 +189,7 @@ module crossing_tb;
             @(negedge reg_clk);
             if (!reg_rst_n) begin
                 @(posedge reg_clk);
-                #(REG_PERIOD / 4);
+                #(reg_period / 4);
                 reg_req = 0;
                 outcome = ENDED;
                 return;
@@ -164,7 +205,7 @@ module crossing_tb;
 
         // RELEASE
         @(posedge reg_clk);
-        #(REG_PERIOD / 4);
+        #(reg_period / 4);
         reg_req = 0;
         waited = 0;
         do begin
@@ -241,8 +282,9 @@ module crossing_tb;
     endtask
 
     // DELAY SETS
-    function automatic string delay_set(input int kind);
-        random_state = 32'h2545_F491 + kind;
+    function automatic string delay_set(input int kind, input int draw = 0);
+        string label;
+        random_state = 32'h2545_F491 + kind + 32'h9E37_79B9 * draw;
         foreach (forward_delay[i])
             forward_delay[i] = random_delay(0.6, 2.4);
         foreach (return_delay[i])
@@ -252,23 +294,25 @@ module crossing_tb;
                 forward_delay[32] = 0.6;
                 forward_delay[34] = 2.4;
                 forward_delay[40] = 2.4;
-                return "drawn, xfer_addr[0] first";
+                label = "drawn, xfer_addr[0] first";
             end
             2: begin
                 forward_delay[32] = 2.4;
                 forward_delay[34] = 0.6;
                 forward_delay[40] = 2.4;
-                return "drawn, xfer_addr[2] first";
+                label = "drawn, xfer_addr[2] first";
             end
             3: begin
                 for (int i = 0; i < 32; i++)
                     forward_delay[i] = random_delay(0.6, 1.2);
                 for (int i = 32; i < 42; i++)
                     forward_delay[i] = random_delay(1.8, 2.4);
-                return "drawn, xfer_wdata before xfer_addr";
+                label = "drawn, xfer_wdata before xfer_addr";
             end
-            default: return "drawn";
+            default: label = "drawn";
         endcase
+        open_delay = random_delay(0.6, 2.4);
+        return label;
     endfunction
 
     function automatic void load_pattern(input int pattern, input real low, input real high);
@@ -344,7 +388,7 @@ module crossing_tb;
                     #(command_edge + offset);
                     reg_rst_n = 0;
                     repeat (4) @(posedge reg_clk);
-                    #(REG_PERIOD / 4);
+                    #(reg_period / 4);
                     reg_rst_n = 1;
                 end
             join
@@ -490,7 +534,7 @@ module crossing_tb;
                         if (value !== old_value)
                             failure = $sformatf("acknowledged %.2f ns before rst_n, %s %h, expected %h",
                                                 reset_time - ack_time, found, value, old_value);
-                    end else if (ack_time > reset_time + 3 * REG_PERIOD) begin
+                    end else if (ack_time > reset_time + 3 * reg_period) begin
                         late++;
                         if (value !== new_value)
                             failure = $sformatf("acknowledged %.2f ns after rst_n, %s %h, expected %h",
@@ -523,6 +567,124 @@ module crossing_tb;
                                          points, early, middle, late, locked, wrong));
     endtask
 
+    // RST_N ACROSS A READ AT SLOW REG_CLK
+    // Whatever reg_clk's period and phase against clk, a read of ARC must return the value written
+    // before rst_n if it is acknowledged by the third rising edge of reg_clk after rst_n is
+    // asserted, and the reset value if later, with one acknowledge. The acknowledge latency after
+    // the release is not checked.
+    // Offsets carry a quarter nanosecond to keep rst_n off the edges of both clocks.
+    task automatic sweep_read_reset(input bit write, input real period, input int phases);
+        string name;
+        string failure;
+        string problem;
+        logic [31:0] value;
+        int outcome;
+        realtime ack_time;
+        realtime ack_edge;
+        real phase;
+        real offsets [$];
+        int failed;
+        int points;
+        int kept;
+        int cleared;
+        int acks;
+        int ack_edges;
+        realtime ack_rise;
+
+        name = $sformatf("rst_n across a %0s of ARC, reg_clk %.0f ns, %0d phases against clk",
+                         write ? "write" : "read", period, phases);
+        failed = 0;
+        points = 0;
+        kept = 0;
+        cleared = 0;
+        for (int p = 0; p < phases; p++) begin
+            phase = 0.3 + p * CLK_PERIOD / phases;
+            set_reg_clock(period, phase);
+            void'(delay_set(0, p + 1));
+
+            // REFERENCE READ
+            failure = "";
+            restart();
+            write_register(R_ARC, ARC_WRITTEN, failure);
+            transfer(0, R_ARC, 0, value, outcome, ack_time, problem);
+            ack_edge = ack_time - launch_time;
+            if (failure != "" || outcome != DONE || value !== ARC_WRITTEN) begin
+                verdict(name, 1, $sformatf("phase %.1f ns: the read without reset did not return %h", phase,
+                                           ARC_WRITTEN));
+                return;
+            end
+
+            // POINTS
+            // Every eighth of a cycle over the request, then every nanosecond over the last cycle and
+            // a half before the acknowledge.
+            offsets.delete();
+            for (real offset = period / 8 + 0.25; offset < ack_edge - 1.5 * period; offset += period / 8)
+                offsets.push_back(offset);
+            for (real offset = ack_edge - 1.5 * period + 0.25; offset <= ack_edge + period / 4; offset += 1.0)
+                offsets.push_back(offset);
+
+            // SWEEP
+            foreach (offsets[i]) begin
+                failure = "";
+                restart();
+                if (!write)
+                    write_register(R_ARC, ARC_WRITTEN, failure);
+                ack_rises = 0;
+                fork
+                    transfer(write, R_ARC, ARC_WRITTEN, value, outcome, ack_time, problem);
+                    begin
+                        @(launched);
+                        #(offsets[i]);
+                        rst_n = 0;
+                        reset_time = $realtime;
+                        reset_edges = 0;
+                        #(4 * CLK_PERIOD);
+                        rst_n = 1;
+                    end
+                join
+                repeat (6) @(posedge reg_clk);
+                acks = ack_rises;
+                ack_edges = ack_reset_edges;
+                ack_rise = ack_rise_time;
+                if (write && outcome == DONE)
+                    read_register(R_ARC, value, failure);
+
+                // CHECKS
+                if (failure == "" && outcome != DONE)
+                    failure = $sformatf("port locked: %s", problem);
+                if (failure == "" && acks != 1)
+                    failure = $sformatf("reg_ack rose %0d times for one transfer", acks);
+                if (failure == "" && value !== ARC_WRITTEN && value !== ARC_RESET)
+                    failure = $sformatf("ARC read %h, neither %h nor %h, acknowledged %.2f ns after rst_n",
+                                        value, ARC_WRITTEN, ARC_RESET, ack_time - reset_time);
+                if (failure == "" && protocol_problem != "")
+                    failure = protocol_problem;
+                // A write made before the reset is cleared by it, and one made after the release
+                // lands, so a write reads back the other way round from a read.
+                if (failure == "" && (ack_rise < reset_time || ack_edges <= 3)
+                    && value !== (write ? ARC_RESET : ARC_WRITTEN))
+                    failure = $sformatf("the %s acknowledged on reg_clk edge %0d after rst_n left %h, not the value of a transfer made before the reset",
+                                        write ? "write" : "read", ack_rise < reset_time ? 0 : ack_edges, value);
+                if (failure == "" && ack_rise > reset_time && ack_edges > 3
+                    && value !== (write ? ARC_WRITTEN : ARC_RESET))
+                    failure = $sformatf("the %s acknowledged on reg_clk edge %0d after rst_n left %h, not the value of a transfer made after the release",
+                                        write ? "write" : "read", ack_edges, value);
+                if (failure == "" && value === ARC_WRITTEN)
+                    kept++;
+                else if (failure == "")
+                    cleared++;
+                points++;
+                if (failure != "") begin
+                    if (failed < report_limit)
+                        $display("  phase %.1f ns, rst_n %.2f ns after reg_req (%+.2f ns from the acknowledge without reset): %s",
+                                 phase, offsets[i], offsets[i] - ack_edge, failure);
+                    failed++;
+                end
+            end
+        end
+        verdict(name, failed, $sformatf("%0d points, ARC %h at %0d, %h at %0d", points, ARC_WRITTEN, kept, ARC_RESET, cleared));
+    endtask
+
     // MAIN
     initial begin
         #(WATCHDOG_NS);
@@ -553,7 +715,13 @@ module crossing_tb;
                 sweep_core_reset(write, 0.2, 0.9, 1, -1.6, 0.3, 0.1);
                 sweep_core_reset(write, 0.1, 0.5, 1, -1.0, 0.2, 0.1);
                 sweep_core_reset(write, 0.4, 1.6, 1, -2.2, 0.2, 0.2);
-                sweep_core_reset(write, 0.2, 0.9, 0, -3 * REG_PERIOD, REG_PERIOD, 0.5);
+                sweep_core_reset(write, 0.2, 0.9, 0, -3 * reg_period, reg_period, 0.5);
+            end
+        end else if (test == "read_reset_slow") begin
+            for (int write = 0; write < 2; write++) begin
+                sweep_read_reset(write, 100.0, 17);
+                sweep_read_reset(write, 60.0, 17);
+                sweep_read_reset(write, 40.0, 17);
             end
         end else begin
             sweeps_failed++;
diff --git a/tb/crossing/crossing_wrapper.sv b/tb/crossing/crossing_wrapper.sv
index 70588e4..cf36700 100644
--- a/tb/crossing/crossing_wrapper.sv
+++ b/tb/crossing/crossing_wrapper.sv
@@ -29,6 +29,7 @@ module crossing_wrapper (
     logic [31:0] xfer_wdata;
     logic        xfer_ack;
     logic [31:0] xfer_rdata;
+    logic        xfer_open;                // left undriven by a port without it
 
     // HANDSHAKE, FILE SIDE
     logic        file_xfer_req;
@@ -37,6 +38,7 @@ module crossing_wrapper (
     logic [31:0] file_xfer_wdata;
     logic        file_xfer_ack;
     logic [31:0] file_xfer_rdata;
+    logic        file_xfer_open;
 
     // FILE OUTPUTS NOT WATCHED
     logic [15:0] tick_cycles;
@@ -69,7 +71,7 @@ module crossing_wrapper (
 
     // REGISTER PORT
     // The host side and the port side of the handshake carry the port's own names, and core_rst_n
-    // reaches the port only if it has that input, so the rest is connected by .*.
+    // and xfer_open reach the port only if it has them, so the rest is connected by .*.
     adige_reg_port u_reg_port (
         .rst_n (port_rst_n),
         .*
@@ -92,6 +94,9 @@ module crossing_wrapper (
             forward_arrived[i] <= #(crossing_tb.forward_delay[i]) forward_sent[i];
     end
 
+    always @(xfer_open)
+        file_xfer_open <= #(crossing_tb.open_delay) xfer_open;
+
     for (genvar i = 0; i < 33; i++) begin : g_return
         always @(return_sent[i])
             return_arrived[i] <= #(crossing_tb.return_delay[i]) return_sent[i];
@@ -99,9 +104,13 @@ module crossing_wrapper (
 
     // REGISTER FILE
     // The sequencer's inputs are held still: no configuration is applied and no status is set.
+    // run.sh defines REG_FILE_OPEN for a register file that waits for xfer_open after a core reset.
     adige_reg_file u_reg_file (
         .clk               (clk),
         .rst_n             (file_rst_n),
+`ifdef REG_FILE_OPEN
+        .xfer_open         (file_xfer_open),
+`endif
         .xfer_req          (file_xfer_req),
         .xfer_we           (file_xfer_we),
         .xfer_addr         (file_xfer_addr),
diff --git a/tb/crossing/run.sh b/tb/crossing/run.sh
index 388a8a3..f0864ec 100644
--- a/tb/crossing/run.sh
+++ b/tb/crossing/run.sh
@@ -29,20 +29,31 @@ loads=$(sed -n 's/^loads \([0-9]*\)$/\1/p' "$build/loads.log")
 sed '/^loads /d' "$build/loads.log"
 
 # BUILDS
-iverilog -g2012 -o "$build/rtl_sim" -s crossing_tb "${file_side[@]}" "$rtl/top/adige_reg_port.sv" "${bench[@]}" \
-    > "$build/rtl_build.log" 2>&1 || { cat "$build/rtl_build.log"; stop "build of the RTL bench"; }
-iverilog -g2012 -o "$build/netlist_sim" -s crossing_tb "${file_side[@]}" "$(yosys-config --datdir)/simcells.v" \
+# A register file that waits for the port's xfer_open after a core reset gets it through the wrapper.
+defines=()
+if grep -qw xfer_open "$rtl/top/adige_reg_file.sv"; then
+    defines=(-DREG_FILE_OPEN)
+fi
+iverilog -g2012 "${defines[@]}" -o "$build/rtl_sim" -s crossing_tb "${file_side[@]}" "$rtl/top/adige_reg_port.sv" \
+    "${bench[@]}" > "$build/rtl_build.log" 2>&1 || { cat "$build/rtl_build.log"; stop "build of the RTL bench"; }
+iverilog -g2012 "${defines[@]}" -o "$build/netlist_sim" -s crossing_tb "${file_side[@]}" \
+    "$(yosys-config --datdir)/simcells.v" \
     "$build/port_delayed.v" "${bench[@]}" \
     > "$build/netlist_build.log" 2>&1 || { cat "$build/netlist_build.log"; stop "build of the netlist bench"; }
+iverilog -g2012 -o "$build/status_sim" -s status_tb "$rtl/common/adige_sync.sv" "$rtl/common/adige_reset_sync.sv" \
+    "$rtl/top/adige_control.sv" "$rtl/top/adige_tap.sv" "$here/status_tb.sv" \
+    > "$build/status_build.log" 2>&1 || { cat "$build/status_build.log"; stop "build of the BIST status bench"; }
 
 # SWEEPS
 vvp -n "$build/rtl_sim" +test=register_reset > "$build/register_reset.log" 2>&1
 vvp -n "$build/netlist_sim" +test=core_reset +loads="$loads" > "$build/core_reset.log" 2>&1
+vvp -n "$build/rtl_sim" +test=read_reset_slow > "$build/read_reset_slow.log" 2>&1
+vvp -n "$build/status_sim" +test=status_reset > "$build/status_reset.log" 2>&1
 
 # VERDICT
 passed=0
 failed=0
-for test in register_reset core_reset; do
+for test in register_reset core_reset read_reset_slow status_reset; do
     log="$build/$test.log"
     grep -v '^VCD\|\$finish called' "$log"
     passed=$((passed + $(grep -c '^PASS ' "$log")))
diff --git a/tb/crossing/status_tb.sv b/tb/crossing/status_tb.sv
new file mode 100644
index 0000000..110624a
--- /dev/null
+++ b/tb/crossing/status_tb.sv
@@ -0,0 +1,402 @@
+`timescale 1ns / 1ps
+
+module status_tb;
+
+    // TIMING
+    localparam real CLK_PERIOD = 10.0;
+    localparam real TCK_PERIOD = 50.0;
+    localparam int FILL_CYCLES = 20;
+    localparam int BIST_CYCLES = 60;              // clk cycles from bist_en to done
+    localparam int FAIL_CYCLE = 25;               // clk cycle of the run in which the fault is found
+    localparam int POLL_LIMIT = 20;
+    localparam int IDLE_CYCLES = 3;               // tck cycles in Run-Test/Idle ahead of the scan
+    localparam longint WATCHDOG_NS = 100_000_000;
+
+    // TAP
+    localparam logic [3:0] IR_BIST_SEL = 4'b0011;
+    localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
+    localparam logic [18:0] STATUS_FAULT = 19'h00401;    // done, u_part2 bank 1 failed
+
+    // DELAYS
+    real status_delay [19];
+    int report_limit = 4;                         // failing points printed per sweep, +report=N
+
+    // CLOCKS AND RESETS
+    logic clk = 0;
+    logic rst_n = 0;
+    logic tck = 0;
+    logic trst_n = 0;
+    logic tms = 1;
+    logic tdi = 0;
+    wire tdo;
+    logic core_rst_n;
+
+    always #(CLK_PERIOD / 2) clk = ~clk;
+
+    // TCK
+    // A new phase is taken by stretching one low half until the chosen time after a rising edge of clk.
+    real tck_phase = 0.0;
+    bit tck_retime = 0;
+
+    initial begin
+        #(TCK_PERIOD / 2);
+        forever begin
+            tck = 1;
+            #(TCK_PERIOD / 2);
+            tck = 0;
+            #(TCK_PERIOD / 2);
+            if (tck_retime) begin
+                @(posedge clk);
+                #(tck_phase);
+                tck_retime = 0;
+            end
+        end
+    end
+
+    // CONTROL SIDE
+    logic            time_fill;
+    logic            part_bist_en;
+    logic            march_req;
+    logic [3:0]      part_fill_busy = 0;
+    logic [3:0]      part_bist_done = 0;
+    logic [3:0][3:0] part_bist_fail = 0;
+    logic            march_bist_en = 0;
+    logic            march_hold = 0;
+    logic            march_done = 0;
+    logic            bist_sel;
+    logic [18:0]     bist_status;
+    logic [18:0]     status_arrived;
+
+    adige_reset_sync u_core_reset (
+        .clk       (clk),
+        .rst_n_in  (rst_n),
+        .test_mode (1'b0),
+        .rst_n_out (core_rst_n)
+    );
+
+    adige_control u_control (
+        .clk               (clk),
+        .rst_n             (core_rst_n),
+        .break_waiting     (1'b0),
+        .ingress_empty     (1'b1),
+        .order_empty       (1'b1),
+        .parts_quiet       (1'b1),
+        .accept_enable     (),
+        .force_break       (),
+        .break_set         (),
+        .break_release     (),
+        .config_pending    (1'b0),
+        .config_write_soon (1'b0),
+        .slice_changed     (1'b0),
+        .config_apply      (),
+        .status_fill       (),
+        .status_bist       (),
+        .seg_idle          (1'b1),
+        .seg_clearing      (1'b0),
+        .seg_flushing      (1'b0),
+        .clear_request     (),
+        .break_flush       (),
+        .part_fill_busy    (part_fill_busy),
+        .part_bist_done    (part_bist_done),
+        .part_bist_fail    (part_bist_fail),
+        .time_fill         (time_fill),
+        .part_bist_en      (part_bist_en),
+        .march_bist_en     (march_bist_en),
+        .march_hold        (march_hold),
+        .march_done        (march_done),
+        .march_fail        (2'b00),
+        .march_req         (march_req),
+        .bist_sel          (bist_sel),
+        .bist_status       (bist_status)
+    );
+
+    // PARTITION AND MARCH STUBS
+    // The fill and both BIST runs last a fixed number of cycles. The run finds the fault in
+    // u_part2 bank 1 part way through, so a capture during the run reads the fail bit without done.
+    int fill_count = 0;
+    int bist_count = 0;
+    int march_count = 0;
+
+    always @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            fill_count <= 0;
+            part_fill_busy <= 0;
+        end else begin
+            if (time_fill)
+                fill_count <= FILL_CYCLES;
+            else if (fill_count != 0)
+                fill_count <= fill_count - 1;
+            part_fill_busy <= (fill_count != 0) ? 4'hF : 4'h0;
+        end
+    end
+
+    always @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            bist_count <= 0;
+            part_bist_done <= 0;
+            part_bist_fail <= 0;
+        end else if (!part_bist_en) begin
+            bist_count <= 0;
+            part_bist_done <= 0;
+            part_bist_fail <= 0;
+        end else begin
+            if (bist_count < BIST_CYCLES)
+                bist_count <= bist_count + 1;
+            if (bist_count == FAIL_CYCLE)
+                part_bist_fail[2][1] <= 1'b1;
+            if (bist_count == BIST_CYCLES - 1)
+                part_bist_done <= 4'hF;
+        end
+    end
+
+    // The segment macros switch ports with a held cycle on each side, as func_hold does in the top.
+    always @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            march_count <= 0;
+            march_hold <= 0;
+            march_bist_en <= 0;
+            march_done <= 0;
+        end else begin
+            march_hold <= march_req != march_bist_en;
+            if (march_hold)
+                march_bist_en <= march_req;
+            if (!march_bist_en) begin
+                march_count <= 0;
+                march_done <= 0;
+            end else if (march_count < BIST_CYCLES - 10) begin
+                march_count <= march_count + 1;
+            end else begin
+                march_done <= 1;
+            end
+        end
+    end
+
+    // STATUS CROSSING
+    // Every bit has a delay of its own, set by the bench, and every edge passes.
+    for (genvar i = 0; i < 19; i++) begin : g_status
+        always @(bist_status[i])
+            status_arrived[i] <= #(status_delay[i]) bist_status[i];
+    end
+
+    adige_tap u_tap (
+        .tck         (tck),
+        .rst_n       (trst_n),
+        .tms         (tms),
+        .tdi         (tdi),
+        .tdo         (tdo),
+        .test_mode   (),
+        .bist_sel    (bist_sel),
+        .bist_status (status_arrived)
+    );
+
+    // BENCH STATE
+    int unsigned random_state = 1;
+    int sweeps_passed = 0;
+    int sweeps_failed = 0;
+    event scan_started;
+
+    function automatic real random_delay(input real low, input real high);
+        random_state ^= random_state << 13;
+        random_state ^= random_state >> 17;
+        random_state ^= random_state << 5;
+        return low + (high - low) * (random_state % 1001) / 1000.0;
+    endfunction
+
+    function automatic void verdict(input string name, input int failed, input string detail);
+        if (failed == 0) begin
+            sweeps_passed++;
+            $display("PASS %s: %s", name, detail);
+        end else begin
+            sweeps_failed++;
+            $display("FAIL %s: %0d failing points; %s", name, failed, detail);
+        end
+    endfunction
+
+    // TAP HOST
+    // tms and tdi change on the falling edge of tck and tdo is sampled on the rising edge.
+    task automatic tap_step(input bit mode, input bit data, output bit out);
+        @(negedge tck);
+        tms = mode;
+        tdi = data;
+        @(posedge tck);
+        out = tdo;
+    endtask
+
+    task automatic load_instruction(input logic [3:0] code);
+        bit out;
+        tap_step(1, 0, out);                      // Select-DR
+        tap_step(1, 0, out);                      // Select-IR
+        tap_step(0, 0, out);                      // Capture-IR
+        tap_step(0, 0, out);                      // Shift-IR
+        for (int i = 0; i < 4; i++)
+            tap_step(i == 3, code[i], out);
+        tap_step(1, 0, out);                      // Update-IR
+        tap_step(0, 0, out);                      // Run-Test/Idle
+    endtask
+
+    task automatic scan_data(input int length, input logic [31:0] data, output logic [31:0] value);
+        bit out;
+        value = 0;
+        tap_step(1, 0, out);                      // Select-DR
+        tap_step(0, 0, out);                      // Capture-DR
+        tap_step(0, 0, out);                      // Shift-DR, captured
+        for (int i = 0; i < length; i++) begin
+            tap_step(i == length - 1, data[i], out);
+            value[i] = out;
+        end
+        tap_step(1, 0, out);                      // Update-DR
+        tap_step(0, 0, out);                      // Run-Test/Idle
+    endtask
+
+    task automatic set_bist_sel(input bit request);
+        logic [31:0] value;
+        load_instruction(IR_BIST_SEL);
+        scan_data(1, request, value);
+    endtask
+
+    // BIST RUN
+    // After rst_n the control arms only once it has seen BIST_SEL at 0, so every run starts
+    // with BIST_SEL set to 0 and then to 1.
+    task automatic run_bist(inout string failure);
+        logic [31:0] value;
+        int polls;
+        set_bist_sel(0);
+        set_bist_sel(1);
+        load_instruction(IR_BIST_STATUS);
+        polls = 0;
+        do begin
+            scan_data(19, 0, value);
+            polls++;
+        end while (!value[0] && polls < POLL_LIMIT);
+        if (!value[0] && failure == "")
+            failure = $sformatf("BIST not done after %0d reads of BIST_STATUS", polls);
+        else if (value[18:0] !== STATUS_FAULT && failure == "")
+            failure = $sformatf("BIST_STATUS reads %05h after the run, expected %05h", value[18:0], STATUS_FAULT);
+    endtask
+
+    // Starts in Run-Test/Idle and ends there, with BIST_STATUS selected.
+    task automatic status_scan(output logic [18:0] capture);
+        logic [31:0] value;
+        bit out;
+        tap_step(0, 0, out);
+        -> scan_started;
+        repeat (IDLE_CYCLES)
+            tap_step(0, 0, out);
+        scan_data(19, 0, value);
+        capture = value[18:0];
+    endtask
+
+    // RST_N ACROSS A BIST_STATUS SCAN
+    // Cycle 0 of the scan ends at the rising edge of tck that enters Select-DR-Scan, Capture-DR
+    // is taken at the end of cycle 2 and the last bit is shifted at the end of cycle 21. A
+    // capture must read the result or the cleared status, never the fail bits cleared under done.
+    task automatic sweep_status_reset(input int set, input real phase, input int offsets);
+        string name;
+        string failure;
+        logic [18:0] capture;
+        real offset;
+        int failed;
+        int points;
+        int kept;
+        int cleared;
+
+        random_state = 32'h6A09_E667 + 32'h9E37_79B9 * set;
+        foreach (status_delay[i])
+            status_delay[i] = random_delay(0.0, 10.0);
+        name = $sformatf("rst_n across a BIST_STATUS scan, tck rising %.2f ns after clk, delays drawn set %0d, %0d offsets per tck cycle",
+                         phase, set, offsets);
+        tck_phase = phase;
+        tck_retime = 1;
+        wait (!tck_retime);
+
+        // REFERENCE RUN
+        failure = "";
+        run_bist(failure);
+        if (failure != "") begin
+            verdict(name, 1, $sformatf("the run without reset failed: %s", failure));
+            return;
+        end
+
+        // SWEEP
+        failed = 0;
+        points = 0;
+        kept = 0;
+        cleared = 0;
+        for (int cycle = -IDLE_CYCLES; cycle <= 21; cycle++) begin
+            for (int k = 0; k < offsets; k++) begin
+                offset = 0.35 + k * TCK_PERIOD / offsets;
+                failure = "";
+                fork
+                    status_scan(capture);
+                    begin
+                        @(scan_started);
+                        repeat (IDLE_CYCLES + cycle)
+                            @(posedge tck);
+                        #(offset);
+                        rst_n = 0;
+                        #(4 * CLK_PERIOD);
+                        rst_n = 1;
+                    end
+                join
+
+                if (capture === STATUS_FAULT)
+                    kept++;
+                else if (capture === 0)
+                    cleared++;
+                else
+                    failure = $sformatf("captured %05h, neither %05h nor 00000", capture, STATUS_FAULT);
+                run_bist(failure);
+                points++;
+                if (failure != "") begin
+                    if (failed < report_limit)
+                        $display("  rst_n %.2f ns into tck cycle %0d of the scan: %s", offset, cycle, failure);
+                    failed++;
+                end
+            end
+        end
+        verdict(name, failed, $sformatf("%0d points, result captured at %0d, cleared status at %0d", points, kept,
+                                         cleared));
+    endtask
+
+    // MAIN
+    initial begin
+        #(WATCHDOG_NS);
+        $display("FAIL watchdog: the sweeps did not end within %0d ns", WATCHDOG_NS);
+        $display("CROSSING FAIL watchdog");
+        $finish;
+    end
+
+    initial begin
+        string test;
+        bit out;
+        $timeformat(-9, 2, " ns", 1);
+        if (!$value$plusargs("test=%s", test))
+            test = "";
+        void'($value$plusargs("report=%d", report_limit));
+        foreach (status_delay[i])
+            status_delay[i] = 0.0;
+
+        // RESETS
+        repeat (3) @(posedge tck);
+        trst_n = 1;
+        repeat (4) @(posedge clk);
+        #1;
+        rst_n = 1;
+        tap_step(0, 0, out);
+
+        if (test == "status_reset") begin
+            for (int set = 0; set < 6; set++)
+                sweep_status_reset(set, 0.6 + set * 1.75, 8);
+        end else begin
+            sweeps_failed++;
+            $display("FAIL unknown test '%s'", test);
+        end
+
+        if (sweeps_failed == 0 && sweeps_passed > 0)
+            $display("CROSSING PASS %s: %0d sweeps", test, sweeps_passed);
+        else
+            $display("CROSSING FAIL %s: %0d of %0d sweeps failed", test, sweeps_failed, sweeps_passed + sweeps_failed);
+        $finish;
+    end
+
+endmodule
