diff --git a/rtl/top/adige_ingress.sv b/rtl/top/adige_ingress.sv
index ede0791..7c52a5e 100644
--- a/rtl/top/adige_ingress.sv
+++ b/rtl/top/adige_ingress.sv
@@ -14,6 +14,7 @@ module adige_ingress
 
   // CONTROL
   input  logic               accept_enable,
+  input  logic               segment_stalled,
   input  logic [2:0]         slice_applied,
   input  logic [15:0]        tick_applied,
   input  logic               force_break,
@@ -214,7 +215,7 @@ module adige_ingress
       if (port_valid && !skid_valid && !load) begin
         skid_word <= port_word;
       end
-      ev_in_ready <= accept_enable && slice_settled && !skid_next_valid && !accepted;
+      ev_in_ready <= accept_enable && !segment_stalled && slice_settled && !skid_next_valid && !accepted;
     end
   end
 
@@ -330,8 +331,9 @@ module adige_ingress
   // reaches no flop of the base. The count stops while an event waits at the
   // port or in the port and skid registers, so back-pressure at the outputs
   // never makes a waiting event late. It also stops during a break, so the refill and the
-  // sweep after it run at the break event's own time.
-  assign count_hold = ev_in_valid || port_valid || skid_valid || break_waiting;
+  // sweep after it run at the break event's own time, and while a corner waits for a place
+  // in the segment unit, whose time stays at that corner's meanwhile.
+  assign count_hold = ev_in_valid || port_valid || skid_valid || break_waiting || segment_stalled;
   assign tick = (tick_cycles != 16'd0) && !count_hold && (prescale >= tick_cycles - 16'd1);
 
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/top/adige_segment.sv b/rtl/top/adige_segment.sv
index 6cc588a..c1e1405 100644
--- a/rtl/top/adige_segment.sv
+++ b/rtl/top/adige_segment.sv
@@ -22,6 +22,7 @@ module adige_segment
   output logic         clearing,
   output logic         flushing,
   output logic         idle,
+  output logic         stalled,
 
   // MACRO FUNCTIONAL PORT
   output logic         mem_men,
@@ -29,6 +30,7 @@ module adige_segment
   output logic         mem_ren,
   output logic [7:0]   mem_addr,
   output logic [127:0] mem_din,
+  output logic         mem_mark,
   input  logic [127:0] mem_dout,
 
   // SEGMENT PORT
@@ -52,6 +54,8 @@ module adige_segment
   logic [1:0] release_credit;
   logic       release_free;
   logic       job_done_quiet;
+  logic       marking_issued;  // aging visit issued without a release credit
+  logic       marking_data;
 
   // JOB PIPELINE
   segment_job_t job_next;
@@ -87,6 +91,7 @@ module adige_segment
   logic         aged;
   logic         meets_min;
   logic         write_now;
+  logic         mark_now;
   logic         release_now;
   logic [135:0] release_word;
   logic         release_valid;
@@ -168,7 +173,8 @@ module adige_segment
       job_next.vv = 9'(offset_y * offset_y);
       job_next.time_effective = corner_head.time_effective;
     end
-    issue = read_turn && records_ready && !func_hold && !clearing && release_free && (job_next.kind != OP_NONE);
+    issue = read_turn && records_ready && !func_hold && !clearing && (job_next.kind != OP_NONE)
+            && (release_free || (job_next.kind == OP_AGING));
     corner_pop = issue && (job_next.kind == OP_CORNER);
   end
 
@@ -178,13 +184,18 @@ module adige_segment
     if (!rst_n) begin
       job_issued <= '0;
       job_data <= '0;
+      marking_issued <= 1'b0;
+      marking_data <= 1'b0;
       age_addr <= '0;
     end else begin
       if (read_turn) begin
         job_issued <= issue ? job_next : '0;
         job_data <= job_issued;
+        marking_issued <= issue && !release_free;
+        marking_data <= marking_issued;
       end else begin
         job_data <= '0;
+        marking_data <= 1'b0;
       end
       if (issue && (job_next.kind == OP_AGING)) begin
         age_addr <= age_addr + 8'd1;
@@ -194,16 +205,30 @@ module adige_segment
 
   // RELEASE CREDITS
   // A job reserves a place in the output buffer when it is issued, because a
-  // read cannot be held once it has reached the macro.
+  // read cannot be held once it has reached the macro. While seg_out is held
+  // and no place is free, the aging sweep goes on without one and marks the
+  // records it finds aged, so that no age can wrap unvisited during the hold.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       release_credit <= 2'd2;
     end else begin
-      release_credit <= release_credit - 2'(issue) + 2'(job_done_quiet) + 2'(segment_taken);
+      release_credit <= release_credit - 2'(issue && release_free) + 2'(job_done_quiet) + 2'(segment_taken);
     end
   end
 
-  assign job_done_quiet = !read_turn && (job_data.kind != OP_NONE) && !release_now;
+  assign job_done_quiet = !read_turn && (job_data.kind != OP_NONE) && !release_now && !marking_data;
+
+  // STALL
+  // A corner that waits for a place holds the segment time at its own while
+  // the sweep goes on. The time base stops and takes no event meanwhile, so
+  // that no age can run past its wrap behind the waiting corner.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stalled <= 1'b0;
+    end else begin
+      stalled <= !corner_empty && !release_free;
+    end
+  end
 
   // FLUSH
   always_ff @(posedge clk or negedge rst_n) begin
@@ -311,7 +336,7 @@ module adige_segment
   assign reference_time = (job_data.kind == OP_CORNER) ? job_data.time_effective : aging_time_held;
   assign age = reference_time - record.update_t;
   assign occupied = (record.count != 7'd0);
-  assign aged = occupied && (age > seg_age);
+  assign aged = occupied && (record.aged_mark || (age > seg_age));
   assign meets_min = (record.count >= seg_min);
 
   always_comb begin
@@ -332,6 +357,7 @@ module adige_segment
     end
     grown.update_t = job_data.time_effective;
     grown.zero = '0;
+    grown.aged_mark = 1'b0;
   end
 
   always_comb begin
@@ -354,6 +380,7 @@ module adige_segment
     written = '0;
     released = record;
     write_now = 1'b0;
+    mark_now = 1'b0;
     release_now = 1'b0;
     if (!read_turn) begin
       case (job_data.kind)
@@ -373,7 +400,9 @@ module adige_segment
         end
         OP_AGING: begin
           write_now = aged;
-          release_now = aged && meets_min;
+          release_now = aged && meets_min && !marking_data;
+          mark_now = aged && meets_min && marking_data;
+          written.aged_mark = mark_now;
         end
         OP_FLUSH: begin
           write_now = occupied;
@@ -385,16 +414,21 @@ module adige_segment
       endcase
     end
     released.zero = '0;
+    released.aged_mark = 1'b0;
   end
 
   assign release_word = {job_data.addr[7:4], job_data.addr[3:0], released};
 
   // MACRO REQUESTS
+  // A mark writes only the mark bit (mem_mark masks the rest), so it is not
+  // forwarded: a job that reads the record before the mark lands finds it
+  // aged by its own time, which is no earlier than the sweep's.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mem_men <= 1'b0;
       mem_wen <= 1'b0;
       mem_ren <= 1'b0;
+      mem_mark <= 1'b0;
       mem_addr <= '0;
       mem_din <= '0;
       last_valid <= 1'b0;
@@ -403,6 +437,7 @@ module adige_segment
       mem_men <= 1'b1;
       mem_wen <= 1'b1;
       mem_ren <= 1'b0;
+      mem_mark <= 1'b0;
       mem_addr <= clear_addr[7:0];
       mem_din <= '0;
       last_valid <= 1'b0;
@@ -410,13 +445,15 @@ module adige_segment
       mem_men <= issue;
       mem_wen <= 1'b0;
       mem_ren <= issue;
+      mem_mark <= 1'b0;
       mem_addr <= job_next.addr;
     end else begin
       mem_men <= write_now;
       mem_wen <= write_now;
       mem_ren <= 1'b0;
+      mem_mark <= mark_now;
       mem_addr <= job_data.addr;
-      last_valid <= write_now;
+      last_valid <= write_now && !mark_now;
       last_addr <= job_data.addr;
       mem_din <= written;
     end
diff --git a/rtl/top/adige_top.sv b/rtl/top/adige_top.sv
index d6d2dca..74088d0 100644
--- a/rtl/top/adige_top.sv
+++ b/rtl/top/adige_top.sv
@@ -126,12 +126,14 @@ module adige_top
   logic        seg_clearing;
   logic        seg_flushing;
   logic        seg_idle;
+  logic        segment_stalled;
   logic        clear_request;
   logic        mem_men;
   logic        mem_wen;
   logic        mem_ren;
   logic [7:0]  mem_addr;
   logic [127:0] mem_din;
+  logic         mem_mark;
   logic [127:0] mem_dout;
 
   // PARTITION PORTS
@@ -283,6 +285,7 @@ module adige_top
     .ev_in_data      (ev_in_data),
     .ev_in_ready     (ev_in_ready),
     .accept_enable   (accept_enable),
+    .segment_stalled (segment_stalled),
     .slice_applied   (slice_applied),
     .tick_applied    (tick_cycles),
     .force_break     (force_break),
@@ -368,11 +371,13 @@ module adige_top
     .clearing      (seg_clearing),
     .flushing      (seg_flushing),
     .idle          (seg_idle),
+    .stalled       (segment_stalled),
     .mem_men       (mem_men),
     .mem_wen       (mem_wen),
     .mem_ren       (mem_ren),
     .mem_addr      (mem_addr),
     .mem_din       (mem_din),
+    .mem_mark      (mem_mark),
     .mem_dout      (mem_dout),
     .seg_out_valid (seg_out_valid),
     .seg_out_data  (seg_out_data),
@@ -381,9 +386,11 @@ module adige_top
   );
 
   // SEGMENT MACROS
+  // An aging mark writes only bit 125 of the record: the low macro is left
+  // idle and the high one masks every bit below the mark.
   adige_sram_256x64 u_seg_lo (
     .clk       (clk),
-    .men       (mem_men),
+    .men       (mem_men & ~mem_mark),
     .wen       (mem_wen),
     .ren       (mem_ren),
     .addr      (mem_addr),
@@ -407,7 +414,7 @@ module adige_top
     .ren       (mem_ren),
     .addr      (mem_addr),
     .din       (mem_din[127:64]),
-    .bm        ({64{1'b1}}),
+    .bm        ({{3{1'b1}}, {61{~mem_mark}}}),
     .dout      (mem_dout[127:64]),
     .bist_en   (march_bist_en),
     .bist_men  (march_men),
diff --git a/rtl/top/adige_top_pkg.sv b/rtl/top/adige_top_pkg.sv
index 86cd4f6..da4bca4 100644
--- a/rtl/top/adige_top_pkg.sv
+++ b/rtl/top/adige_top_pkg.sv
@@ -18,7 +18,8 @@ package adige_top_pkg;
 
   // SEGMENT RECORD AS STORED
   typedef struct packed {
-    logic [2:0]  zero;
+    logic [1:0]  zero;
+    logic        aged_mark;    // found aged while no release credit was free
     logic [12:0] update_t;
     logic [12:0] start_t;
     logic [4:0]  last_v;
