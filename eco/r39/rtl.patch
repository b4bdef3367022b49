diff -ruN a/rtl/top/adige_ingress.sv b/rtl/top/adige_ingress.sv
--- a/rtl/top/adige_ingress.sv
+++ b/rtl/top/adige_ingress.sv
@@ -15,6 +15,8 @@
   // CONTROL
   input  logic               accept_enable,
   input  logic               segment_stalled,
+  input  logic               output_valid,
+  input  logic               output_ready,
   input  logic [2:0]         slice_applied,
   input  logic [15:0]        tick_applied,
   input  logic               force_break,
@@ -109,6 +111,7 @@
   logic        stored_forward;
   logic        stored_late;
   logic        count_hold;
+  logic        output_held;                 // ev_out refused in the cycle before
   logic        high_same;
   logic        high_next;
   logic        high_prev;
@@ -332,8 +335,17 @@
   // port or in the port and skid registers, so back-pressure at the outputs
   // never makes a waiting event late. It also stops during a break, so the refill and the
   // sweep after it run at the break event's own time, and while a corner waits for a place
-  // in the segment unit, whose time stays at that corner's meanwhile.
-  assign count_hold = ev_in_valid || port_valid || skid_valid || break_waiting || segment_stalled;
+  // in the segment unit, whose time stays at that corner's meanwhile. For the same reason it
+  // stops while ev_out is held, since the segment time then stays at the oldest event in flight.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      output_held <= 1'b0;
+    end else begin
+      output_held <= output_valid && !output_ready;
+    end
+  end
+
+  assign count_hold = ev_in_valid || port_valid || skid_valid || break_waiting || segment_stalled || output_held;
   assign tick = (tick_cycles != 16'd0) && !count_hold && (prescale >= tick_cycles - 16'd1);
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/top/adige_top.sv b/rtl/top/adige_top.sv
--- a/rtl/top/adige_top.sv
+++ b/rtl/top/adige_top.sv
@@ -286,6 +286,8 @@
     .ev_in_ready     (ev_in_ready),
     .accept_enable   (accept_enable),
     .segment_stalled (segment_stalled),
+    .output_valid    (ev_out_valid),
+    .output_ready    (ev_out_ready),
     .slice_applied   (slice_applied),
     .tick_applied    (tick_cycles),
     .force_break     (force_break),
