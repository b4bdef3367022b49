diff --git a/rtl/top/adige_control.sv b/rtl/top/adige_control.sv
index 29f5fb9..4e25fb1 100644
--- a/rtl/top/adige_control.sv
+++ b/rtl/top/adige_control.sv
@@ -76,6 +76,10 @@ module adige_control (
   logic [3:0]      bist_done_seen;
   logic [3:0][3:0] bist_fail_seen;
   logic            march_idle;
+  logic            status_clear;
+  logic            status_collect;
+  logic [1:0]      reset_seen;
+  logic [1:0]      clear_seen;
 
   // BIST REQUEST
   // A request still standing after rst_n must be withdrawn and set again
@@ -133,7 +137,7 @@ module adige_control (
       time_fill <= 1'b0;
       part_bist_en <= 1'b0;
       march_req <= 1'b0;
-      bist_status <= '0;
+      bist_status[0] <= 1'b0;
     end else begin
       force_break <= 1'b0;
       break_set <= 1'b0;
@@ -147,8 +151,8 @@ module adige_control (
       end
 
       // A new request hides the last result from the change of BIST_SEL on.
-      if (bist_request && (state != CTRL_BIST_RUN)) begin
-        bist_status <= '0;
+      if (status_clear) begin
+        bist_status[0] <= 1'b0;
       end
 
       case (state)
@@ -240,9 +244,8 @@ module adige_control (
         end
 
         CTRL_BIST_RUN: begin
-          if (wait_count == 4'd0) begin
+          if (status_collect) begin
             bist_status[0] <= bist_status[0] || ((&bist_done_seen) && march_done);
-            bist_status[18:1] <= bist_status[18:1] | {march_fail, bist_fail_seen};
           end
           if (!bist_request) begin
             part_bist_en <= 1'b0;
@@ -270,6 +273,34 @@ module adige_control (
     end
   end
 
+  // BIST FAIL BITS
+  // The TAP takes BIST_STATUS through a synchroniser for each bit, so a clear must reach it as
+  // done falling first: the fail bits are cleared two cycles after done, by rst_n too, which
+  // they therefore see through reset_seen and not as their own reset. The two cycles exceed
+  // the spread of the crossing's net delays, which the constraints bound by one clk period.
+  assign status_clear = bist_request && (state != CTRL_BIST_RUN);
+  assign status_collect = (state == CTRL_BIST_RUN) && (wait_count == 4'd0);
+
+  always_ff @(posedge clk) begin
+    reset_seen <= {reset_seen[0], rst_n};
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_seen <= '0;
+    end else begin
+      clear_seen <= {clear_seen[0], status_clear};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_seen[1] || clear_seen[1]) begin
+      bist_status[18:1] <= '0;
+    end else if (status_collect) begin
+      bist_status[18:1] <= bist_status[18:1] | {march_fail, bist_fail_seen};
+    end
+  end
+
   // OUTPUTS
   assign accept_enable = (state == CTRL_RUN) && !config_pending && !config_write_soon && !bist_request;
   assign status_fill = (state == CTRL_START) || (state == CTRL_FILL) || (state == CTRL_BREAK_SETTLE) || (fill_busy_seen != 4'd0);
diff --git a/rtl/top/adige_reg_file.sv b/rtl/top/adige_reg_file.sv
index c06424d..ff69915 100644
--- a/rtl/top/adige_reg_file.sv
+++ b/rtl/top/adige_reg_file.sv
@@ -12,6 +12,7 @@ module adige_reg_file (
   // verilator lint_on UNUSEDSIGNAL
   output logic        xfer_ack,
   output logic [31:0] xfer_rdata,
+  input  logic        xfer_open,    // reg_clk: the port has settled since the last core reset
 
   // CONFIGURATION
   output logic [15:0] tick_cycles,
@@ -54,6 +55,7 @@ module adige_reg_file (
 
   // HANDSHAKE
   logic        req_seen;
+  logic        open_seen;
   logic        staged;
   logic        command_we;
   logic [7:0]  command_addr;
@@ -79,6 +81,18 @@ module adige_reg_file (
     .q     (req_seen)
   );
 
+  // After rst_n no transfer is made until the port has opened the file again (adige_reg_port,
+  // opening after a core reset), so a request held over the reset is made only once the port
+  // can no longer take read data for it from before the reset.
+  adige_sync #(
+    .WIDTH (1)
+  ) u_open_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (xfer_open),
+    .q     (open_seen)
+  );
+
   // The command fields are held by the port until the acknowledge, so they
   // are taken one cycle after the synchronised request and used the next.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -90,7 +104,7 @@ module adige_reg_file (
       xfer_ack <= 1'b0;
     end else begin
       staged <= 1'b0;
-      if (req_seen && !xfer_ack && !staged) begin
+      if (req_seen && open_seen && !xfer_ack && !staged) begin
         staged <= 1'b1;
         command_we <= xfer_we;
         command_addr <= xfer_addr;
@@ -104,8 +118,8 @@ module adige_reg_file (
     end
   end
 
-  // The port may still take the read data for two reg_clk cycles after a core reset has
-  // cleared xfer_ack, so rst_n leaves it as it is.
+  // The port may still take the read data until the third rising edge of reg_clk after a core
+  // reset has cleared xfer_ack, so rst_n leaves it as it is.
   always_ff @(posedge clk) begin
     if (staged) begin
       xfer_rdata <= command_we ? 32'd0 : read_value;
diff --git a/rtl/top/adige_reg_port.sv b/rtl/top/adige_reg_port.sv
index ec71f42..5372403 100644
--- a/rtl/top/adige_reg_port.sv
+++ b/rtl/top/adige_reg_port.sv
@@ -2,6 +2,7 @@
 module adige_reg_port (
   input  logic        reg_clk,
   input  logic        rst_n,
+  input  logic        core_rst_n,    // rst_n through its reset synchroniser in reg_clk
 
   // HOST SIDE
   input  logic        reg_req,
@@ -17,7 +18,8 @@ module adige_reg_port (
   output logic [7:0]  xfer_addr,
   output logic [31:0] xfer_wdata,
   input  logic        xfer_ack,
-  input  logic [31:0] xfer_rdata
+  input  logic [31:0] xfer_rdata,
+  output logic        xfer_open
 );
 
   typedef enum logic [1:0] {
@@ -28,11 +30,13 @@ module adige_reg_port (
 
   port_state_t state;
   logic        ack_seen;
+  logic        open_wait;
 
   // ACKNOWLEDGE SYNCHRONISER
-  // rst_n reaches reg_clk only here, as the register file's acknowledge cleared by the core
-  // reset. An acknowledge already on its way is taken within two cycles of rst_n, and a
-  // transfer still waiting after that is made again on the register file after the release.
+  // The core reset reaches the transfer sequence only here, as the register file's acknowledge
+  // cleared. An acknowledge already on its way is taken by the third rising edge of reg_clk after
+  // rst_n is asserted, and a transfer still waiting after that is made on the register file once
+  // the file is open again (xfer_open).
   adige_sync #(
     .WIDTH (1)
   ) u_ack_sync (
@@ -79,6 +83,23 @@ module adige_reg_port (
     end
   end
 
+  // OPENING AFTER A CORE RESET
+  // core_rst_n rises on the second or third rising edge of reg_clk after rst_n is released, and
+  // xfer_open two edges later, so never before the fourth edge after rst_n was asserted. By then
+  // the transfer sequence has taken any acknowledge given before the reset and dropped xfer_req
+  // for it, and the acknowledge synchroniser holds only what the register file gave since. The
+  // register file makes no transfer until it has seen xfer_open, so the read data that the port
+  // takes never changes while the port may take it.
+  always_ff @(posedge reg_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      open_wait <= 1'b0;
+      xfer_open <= 1'b0;
+    end else begin
+      open_wait <= 1'b1;
+      xfer_open <= open_wait;
+    end
+  end
+
   // COMMAND FIELDS
   // No reset, because the register file may still take them for two clk cycles after a port
   // reset has cleared xfer_req. They change only with a new request.
diff --git a/rtl/top/adige_tap.sv b/rtl/top/adige_tap.sv
index d99f7f8..9851d17 100644
--- a/rtl/top/adige_tap.sv
+++ b/rtl/top/adige_tap.sv
@@ -80,6 +80,11 @@ module adige_tap (
   // BIST STATUS FROM CLK
   // Every bit has its own synchroniser. Done passes one more stage, so the
   // fail bits, which settle before done rises, are stable once done is seen.
+  // A clear reaches the TAP as done falling, and the fail bits fall two clk
+  // cycles later (adige_control, BIST fail bits), so they are still the
+  // result's wherever status_seen[0] holds done. While done falls between its
+  // two last stages the capture reads 0, and once done_settled has fallen the
+  // fail bits have fallen too.
   adige_sync #(
     .WIDTH (19)
   ) u_status_sync (
@@ -133,7 +138,7 @@ module adige_tap (
         IR_IDCODE:      dr <= IDCODE;
         IR_SCAN_SEL:    dr <= {31'd0, test_mode};
         IR_BIST_SEL:    dr <= {31'd0, bist_sel};
-        IR_BIST_STATUS: dr <= {13'd0, status_seen[18:1], done_settled};
+        IR_BIST_STATUS: dr <= (done_settled && !status_seen[0]) ? '0 : {13'd0, status_seen[18:1], done_settled};
         default:        dr <= '0;
       endcase
     end else if (state == SHIFT_DR) begin
diff --git a/rtl/top/adige_top.sv b/rtl/top/adige_top.sv
index baff1d3..9c1702f 100644
--- a/rtl/top/adige_top.sv
+++ b/rtl/top/adige_top.sv
@@ -48,6 +48,7 @@ module adige_top
   // RESETS AND TEST MODE
   logic core_rst_n;
   logic port_rst_n;
+  logic port_core_rst_n;
   logic test_mode;
 
   // TAP AND BIST
@@ -73,6 +74,7 @@ module adige_top
   logic [31:0] xfer_wdata;
   logic        xfer_ack;
   logic [31:0] xfer_rdata;
+  logic        xfer_open;
 
   // CONFIGURATION AND STATUS
   logic [15:0] tick_cycles;
@@ -167,6 +169,14 @@ module adige_top
     .rst_n_out (port_rst_n)
   );
 
+  // rst_n in reg_clk, for the register port's settle count after a core reset
+  adige_reset_sync u_port_core_reset (
+    .clk       (reg_clk),
+    .rst_n_in  (rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (port_core_rst_n)
+  );
+
   // TAP
   // trst_n acts on the TAP directly both ways, as IEEE 1149.1 asks, so the
   // first tck edge after its release already samples TMS.
@@ -185,6 +195,7 @@ module adige_top
   adige_reg_port u_reg_port (
     .reg_clk    (reg_clk),
     .rst_n      (port_rst_n),
+    .core_rst_n (port_core_rst_n),
     .reg_req    (reg_req),
     .reg_we     (reg_we),
     .reg_addr   (reg_addr),
@@ -196,7 +207,8 @@ module adige_top
     .xfer_addr  (xfer_addr),
     .xfer_wdata (xfer_wdata),
     .xfer_ack   (xfer_ack),
-    .xfer_rdata (xfer_rdata)
+    .xfer_rdata (xfer_rdata),
+    .xfer_open  (xfer_open)
   );
 
   adige_reg_file u_reg_file (
@@ -208,6 +220,7 @@ module adige_top
     .xfer_wdata        (xfer_wdata),
     .xfer_ack          (xfer_ack),
     .xfer_rdata        (xfer_rdata),
+    .xfer_open         (xfer_open),
     .tick_cycles       (tick_cycles),
     .slice_applied     (slice_applied),
     .arc_applied       (arc_applied),
