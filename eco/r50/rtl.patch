diff --git a/rtl/top/adige_control.sv b/rtl/top/adige_control.sv
index b7c401d..29f5fb9 100644
--- a/rtl/top/adige_control.sv
+++ b/rtl/top/adige_control.sv
@@ -146,6 +146,11 @@ module adige_control (
         wait_count <= wait_count - 4'd1;
       end
 
+      // A new request hides the last result from the change of BIST_SEL on.
+      if (bist_request && (state != CTRL_BIST_RUN)) begin
+        bist_status <= '0;
+      end
+
       case (state)
         CTRL_START: begin
           if ((wait_count == 4'd0) && march_idle && parts_quiet) begin
@@ -212,17 +217,23 @@ module adige_control (
           end
         end
 
-        // Leaving before the macros switch still ends BIST mode, so the next event is a break.
+        // A request withdrawn here still ends BIST mode, so once every dispatched event has
+        // finished the records are emptied as on any exit, and the next event is a break. A
+        // waiting break event is already one, and nothing leaves the ingress behind it.
         CTRL_BIST_DRAIN: begin
           if (!bist_request) begin
-            force_break <= 1'b1;
-            state <= CTRL_RUN;
+            if ((ingress_empty || break_waiting) && order_empty && parts_quiet && seg_idle) begin
+              clear_request <= 1'b1;
+              force_break <= !break_waiting;
+              fill_for_break <= 1'b0;
+              wait_count <= GUARD_CYCLES;
+              state <= CTRL_FILL;
+            end
           end else if (break_waiting) begin
             state <= CTRL_BREAK_WAIT;
           end else if (ingress_empty && order_empty && parts_quiet && seg_idle) begin
             part_bist_en <= 1'b1;
             march_req <= 1'b1;
-            bist_status <= '0;
             wait_count <= GUARD_CYCLES;
             state <= CTRL_BIST_RUN;
           end
diff --git a/rtl/top/adige_reg_file.sv b/rtl/top/adige_reg_file.sv
index 01830b5..c06424d 100644
--- a/rtl/top/adige_reg_file.sv
+++ b/rtl/top/adige_reg_file.sv
@@ -88,7 +88,6 @@ module adige_reg_file (
       command_addr <= '0;
       command_wdata <= '0;
       xfer_ack <= 1'b0;
-      xfer_rdata <= '0;
     end else begin
       staged <= 1'b0;
       if (req_seen && !xfer_ack && !staged) begin
@@ -99,13 +98,20 @@ module adige_reg_file (
       end
       if (staged) begin
         xfer_ack <= 1'b1;
-        xfer_rdata <= command_we ? 32'd0 : read_value;
       end else if (!req_seen) begin
         xfer_ack <= 1'b0;
       end
     end
   end
 
+  // The port may still take the read data for two reg_clk cycles after a core reset has
+  // cleared xfer_ack, so rst_n leaves it as it is.
+  always_ff @(posedge clk) begin
+    if (staged) begin
+      xfer_rdata <= command_we ? 32'd0 : read_value;
+    end
+  end
+
   assign write = staged && command_we;
   assign config_write_soon = write && ((command_addr == ADDR_ARC) || (command_addr == ADDR_SLICE));
   assign flush_request = write && (command_addr == ADDR_CTRL) && command_wdata[0];
diff --git a/rtl/top/adige_reg_port.sv b/rtl/top/adige_reg_port.sv
index a46c102..ec71f42 100644
--- a/rtl/top/adige_reg_port.sv
+++ b/rtl/top/adige_reg_port.sv
@@ -2,7 +2,6 @@
 module adige_reg_port (
   input  logic        reg_clk,
   input  logic        rst_n,
-  input  logic        core_rst_n,
 
   // HOST SIDE
   input  logic        reg_req,
@@ -29,18 +28,16 @@ module adige_reg_port (
 
   port_state_t state;
   logic        ack_seen;
-  logic        ack_sync_rst_n;
 
   // ACKNOWLEDGE SYNCHRONISER
-  // A core reset clears the acknowledge on its way in, so a transfer caught
-  // by rst_n waits and is made again on the register file after reset.
-  assign ack_sync_rst_n = rst_n && core_rst_n;
-
+  // rst_n reaches reg_clk only here, as the register file's acknowledge cleared by the core
+  // reset. An acknowledge already on its way is taken within two cycles of rst_n, and a
+  // transfer still waiting after that is made again on the register file after the release.
   adige_sync #(
     .WIDTH (1)
   ) u_ack_sync (
     .clk   (reg_clk),
-    .rst_n (ack_sync_rst_n),
+    .rst_n (rst_n),
     .d     (xfer_ack),
     .q     (ack_seen)
   );
@@ -50,9 +47,6 @@ module adige_reg_port (
     if (!rst_n) begin
       state <= PORT_IDLE;
       xfer_req <= 1'b0;
-      xfer_we <= 1'b0;
-      xfer_addr <= '0;
-      xfer_wdata <= '0;
       reg_ack <= 1'b0;
       reg_rdata <= '0;
     end else begin
@@ -60,9 +54,6 @@ module adige_reg_port (
         PORT_IDLE: begin
           if (reg_req && !ack_seen) begin
             xfer_req <= 1'b1;
-            xfer_we <= reg_we;
-            xfer_addr <= reg_addr;
-            xfer_wdata <= reg_wdata;
             state <= PORT_WAIT;
           end
         end
@@ -88,4 +79,15 @@ module adige_reg_port (
     end
   end
 
+  // COMMAND FIELDS
+  // No reset, because the register file may still take them for two clk cycles after a port
+  // reset has cleared xfer_req. They change only with a new request.
+  always_ff @(posedge reg_clk) begin
+    if ((state == PORT_IDLE) && reg_req && !ack_seen) begin
+      xfer_we <= reg_we;
+      xfer_addr <= reg_addr;
+      xfer_wdata <= reg_wdata;
+    end
+  end
+
 endmodule
diff --git a/rtl/top/adige_top.sv b/rtl/top/adige_top.sv
index 05d6456..baff1d3 100644
--- a/rtl/top/adige_top.sv
+++ b/rtl/top/adige_top.sv
@@ -48,7 +48,6 @@ module adige_top
   // RESETS AND TEST MODE
   logic core_rst_n;
   logic port_rst_n;
-  logic port_core_rst_n;
   logic test_mode;
 
   // TAP AND BIST
@@ -168,13 +167,6 @@ module adige_top
     .rst_n_out (port_rst_n)
   );
 
-  adige_reset_sync u_port_core_reset (
-    .clk       (reg_clk),
-    .rst_n_in  (rst_n),
-    .test_mode (test_mode),
-    .rst_n_out (port_core_rst_n)
-  );
-
   // TAP
   // trst_n acts on the TAP directly both ways, as IEEE 1149.1 asks, so the
   // first tck edge after its release already samples TMS.
@@ -193,7 +185,6 @@ module adige_top
   adige_reg_port u_reg_port (
     .reg_clk    (reg_clk),
     .rst_n      (port_rst_n),
-    .core_rst_n (port_core_rst_n),
     .reg_req    (reg_req),
     .reg_we     (reg_we),
     .reg_addr   (reg_addr),
