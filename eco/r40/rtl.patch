diff -ruN a/rtl/common/adige_sram_256x64.sv b/rtl/common/adige_sram_256x64.sv
--- a/rtl/common/adige_sram_256x64.sv
+++ b/rtl/common/adige_sram_256x64.sv
@@ -8,6 +8,7 @@
   input  logic [63:0] din,
   input  logic [63:0] bm,
   output logic [63:0] dout,
+  output logic [63:0] dout_early,
   input  logic        bist_en,
   input  logic        bist_men,
   input  logic        bist_wen,
@@ -52,4 +53,6 @@
     dout <= macro_dout;
   end
 
+  assign dout_early = macro_dout;
+
 endmodule
diff -ruN a/rtl/top/adige_ingress.sv b/rtl/top/adige_ingress.sv
--- a/rtl/top/adige_ingress.sv
+++ b/rtl/top/adige_ingress.sv
@@ -15,6 +15,7 @@
   // CONTROL
   input  logic               accept_enable,
   input  logic               segment_stalled,
+  input  logic               segment_flushing,
   input  logic               output_valid,
   input  logic               output_ready,
   input  logic [2:0]         slice_applied,
@@ -336,7 +337,8 @@
   // never makes a waiting event late. It also stops during a break, so the refill and the
   // sweep after it run at the break event's own time, and while a corner waits for a place
   // in the segment unit, whose time stays at that corner's meanwhile. For the same reason it
-  // stops while ev_out is held, since the segment time then stays at the oldest event in flight.
+  // stops while ev_out is held, since the segment time then stays at the oldest event in flight,
+  // and during a flush, which holds the merge and so the events in flight behind it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       output_held <= 1'b0;
@@ -345,7 +347,8 @@
     end
   end
 
-  assign count_hold = ev_in_valid || port_valid || skid_valid || break_waiting || segment_stalled || output_held;
+  assign count_hold = ev_in_valid || port_valid || skid_valid || break_waiting || segment_stalled || output_held
+                      || segment_flushing;
   assign tick = (tick_cycles != 16'd0) && !count_hold && (prescale >= tick_cycles - 16'd1);
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/top/adige_segment.sv b/rtl/top/adige_segment.sv
--- a/rtl/top/adige_segment.sv
+++ b/rtl/top/adige_segment.sv
@@ -32,6 +32,7 @@
   output logic [127:0] mem_din,
   output logic         mem_mark,
   input  logic [127:0] mem_dout,
+  input  logic [63:0]  mem_dout_early,   // high macro's output, a cycle before mem_dout
 
   // SEGMENT PORT
   output logic         seg_out_valid,
@@ -86,6 +87,10 @@
   logic [12:0]  aging_time;
   logic [12:0]  aging_time_held;
   logic [12:0]  reference_time;
+  logic [1:0]   aging_epoch;
+  logic [1:0]   aging_epoch_next;
+  logic [14:0]  age_early;
+  logic         wrapped;
   logic [12:0]  age;
   logic         occupied;
   logic         aged;
@@ -318,6 +323,37 @@
     end
   end
 
+  // SEGMENT EPOCH
+  // Bits 14:13 of the segment time, so that ages are taken in 15 bits. The
+  // segment time never decreases between breaks and moves by less than
+  // 8,192 ticks in a cycle, so it has wrapped exactly when it reads lower
+  // than in the cycle before. A break empties every record first, so an
+  // epoch that it changes meets no record written before it.
+  assign aging_epoch_next = aging_epoch + 2'(aging_time < aging_time_held);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      aging_epoch <= '0;
+    end else begin
+      aging_epoch <= aging_epoch_next;
+    end
+  end
+
+  // WRAPPED AGE
+  // Bits 14:13 of the age are taken a cycle ahead, from the macro's output
+  // and the segment time that the job's data stage will use, because the
+  // 13-bit compare of the data stage leaves no time after it. A record taken
+  // from the write register is at most a few ticks old, so it never wraps.
+  assign age_early = {aging_epoch_next, aging_time} - {mem_dout_early[63:62], mem_dout_early[60:48]};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wrapped <= 1'b0;
+    end else begin
+      wrapped <= (age_early[14:13] != 2'd0);
+    end
+  end
+
   // RECORD UPDATE
   // A job reads in one read turn and writes three cycles later, after the
   // next job's read has reached the macro, so that job takes the record from
@@ -336,7 +372,7 @@
   assign reference_time = (job_data.kind == OP_CORNER) ? job_data.time_effective : aging_time_held;
   assign age = reference_time - record.update_t;
   assign occupied = (record.count != 7'd0);
-  assign aged = occupied && (record.aged_mark || (age > seg_age));
+  assign aged = occupied && (record.aged_mark || (wrapped && !forward_hit) || (age > seg_age));
   assign meets_min = (record.count >= seg_min);
 
   always_comb begin
@@ -356,7 +392,6 @@
       grown.last_v = job_data.v;
     end
     grown.update_t = job_data.time_effective;
-    grown.zero = '0;
     grown.aged_mark = 1'b0;
   end
 
@@ -413,7 +448,10 @@
         end
       endcase
     end
-    released.zero = '0;
+    // Every write of the data stage stores the current epoch. It matters only
+    // in a record that a corner leaves, and this keeps the aged test off it.
+    written.update_epoch = aging_epoch;
+    released.update_epoch = '0;
     released.aged_mark = 1'b0;
   end
 
diff -ruN a/rtl/top/adige_top.sv b/rtl/top/adige_top.sv
--- a/rtl/top/adige_top.sv
+++ b/rtl/top/adige_top.sv
@@ -135,6 +135,7 @@
   logic [127:0] mem_din;
   logic         mem_mark;
   logic [127:0] mem_dout;
+  logic [63:0]  mem_dout_early;
 
   // PARTITION PORTS
   logic [3:0]      part_valid;
@@ -286,6 +287,7 @@
     .ev_in_ready     (ev_in_ready),
     .accept_enable   (accept_enable),
     .segment_stalled (segment_stalled),
+    .segment_flushing(seg_flushing),
     .output_valid    (ev_out_valid),
     .output_ready    (ev_out_ready),
     .slice_applied   (slice_applied),
@@ -381,6 +383,7 @@
     .mem_din       (mem_din),
     .mem_mark      (mem_mark),
     .mem_dout      (mem_dout),
+    .mem_dout_early(mem_dout_early),
     .seg_out_valid (seg_out_valid),
     .seg_out_data  (seg_out_data),
     .seg_out_ready (seg_out_ready),
@@ -399,6 +402,9 @@
     .din       (mem_din[63:0]),
     .bm        ({64{1'b1}}),
     .dout      (mem_dout[63:0]),
+    // verilator lint_off PINCONNECTEMPTY
+    .dout_early(),
+    // verilator lint_on PINCONNECTEMPTY
     .bist_en   (march_bist_en),
     .bist_men  (march_men),
     .bist_wen  (march_wen),
@@ -418,6 +424,7 @@
     .din       (mem_din[127:64]),
     .bm        ({{3{1'b1}}, {61{~mem_mark}}}),
     .dout      (mem_dout[127:64]),
+    .dout_early(mem_dout_early),
     .bist_en   (march_bist_en),
     .bist_men  (march_men),
     .bist_wen  (march_wen),
diff -ruN a/rtl/top/adige_top_pkg.sv b/rtl/top/adige_top_pkg.sv
--- a/rtl/top/adige_top_pkg.sv
+++ b/rtl/top/adige_top_pkg.sv
@@ -18,7 +18,7 @@
 
   // SEGMENT RECORD AS STORED
   typedef struct packed {
-    logic [1:0]  zero;
+    logic [1:0]  update_epoch; // bits 14:13 of the segment time when update_t was written
     logic        aged_mark;    // found aged while no release credit was free
     logic [12:0] update_t;
     logic [12:0] start_t;
