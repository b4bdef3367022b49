// Top of Adige-CLD with event routing, in-order merge, segment unit, registers, TAP and BIST around four partitions.
module adige_top
  import adige_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // EVENTS IN
  input  logic         ev_in_valid,
  input  logic [31:0]  ev_in_data,
  output logic         ev_in_ready,

  // TAGGED EVENTS OUT
  output logic         ev_out_valid,
  output logic [33:0]  ev_out_data,
  input  logic         ev_out_ready,

  // SEGMENTS OUT
  output logic         seg_out_valid,
  output logic [135:0] seg_out_data,
  input  logic         seg_out_ready,

  // REGISTER PORT
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int QUEUE_DEPTH = 32;

  // RESETS AND TEST MODE
  logic core_rst_n;
  logic port_rst_n;
  logic port_core_rst_n;
  logic test_mode;

  // TAP AND BIST
  logic        bist_sel;
  logic [18:0] bist_status;
  logic        part_bist_en;
  logic        march_req;
  logic        march_bist_en;
  logic        march_hold;
  logic        march_done;
  logic [1:0]  march_fail;
  logic        march_men;
  logic        march_wen;
  logic        march_ren;
  logic [7:0]  march_addr;
  logic [63:0] march_din;
  logic [63:0] march_bm;

  // REGISTER HANDSHAKE
  logic        xfer_req;
  logic        xfer_we;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  // CONFIGURATION AND STATUS
  logic [15:0] tick_cycles;
  logic [2:0]  slice_applied;
  logic [15:0] arc_applied;
  logic [12:0] seg_age;
  logic [6:0]  seg_min;
  logic        flush_request;
  logic        register_flush;
  logic        break_flush;
  logic        config_pending;
  logic        config_write_soon;
  logic        slice_changed;
  logic        config_apply;
  logic        status_fill;
  logic        status_bist;
  logic        event_taken;
  logic        corner_taken;
  logic        segment_taken;

  // SEQUENCER
  logic accept_enable;
  logic force_break;
  logic break_set;
  logic break_release;
  logic break_waiting;
  logic ingress_empty;
  logic order_empty;
  logic parts_quiet;
  logic time_fill;

  // TIME
  logic [12:0] time_base;
  logic [12:0] time_oldest;
  logic [6:0]  time_now;

  // ORDER QUEUE
  logic         queue_push;
  order_entry_t queue_data;
  logic         queue_pop;
  logic         queue_empty;
  order_entry_t queue_head;
  logic         order_return;

  // CORNERS AND SEGMENTS
  logic        corner_push;
  corner_t     corner_data;
  logic        corner_full;
  logic        merge_hold;
  logic        seg_clearing;
  logic        seg_flushing;
  logic        seg_idle;
  logic        clear_request;
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [7:0]  mem_addr;
  logic [127:0] mem_din;
  logic [127:0] mem_dout;

  // PARTITION PORTS
  logic [3:0]      part_valid;
  logic [3:0][6:0] part_x;
  logic [3:0][8:0] part_y;
  logic [3:0]      part_pol;
  logic [3:0][6:0] part_stamp;
  logic [3:0]      part_copy;
  logic [3:0]      part_credit;
  logic [3:0]      part_idle;
  logic [3:0]      res_valid;
  logic [3:0]      res_corner;
  logic [3:0]      res_credit;
  logic [3:0]      part_fill_busy;
  logic [3:0]      part_bist_done;
  logic [3:0][3:0] part_bist_fail;

  // RESET SYNCHRONISERS
  adige_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  adige_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  adige_reset_sync u_port_core_reset (
    .clk       (reg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_core_rst_n)
  );

  // TAP
  // trst_n acts on the TAP directly both ways, as IEEE 1149.1 asks, so the
  // first tck edge after its release already samples TMS.
  adige_tap u_tap (
    .tck         (tck),
    .rst_n       (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .bist_sel    (bist_sel),
    .bist_status (bist_status)
  );

  // REGISTER PORT AND FILE
  adige_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .rst_n      (port_rst_n),
    .core_rst_n (port_core_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_we    (xfer_we),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  adige_reg_file u_reg_file (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .xfer_req          (xfer_req),
    .xfer_we           (xfer_we),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_rdata        (xfer_rdata),
    .tick_cycles       (tick_cycles),
    .slice_applied     (slice_applied),
    .arc_applied       (arc_applied),
    .seg_age           (seg_age),
    .seg_min           (seg_min),
    .flush_request     (register_flush),
    .config_pending    (config_pending),
    .config_write_soon (config_write_soon),
    .slice_changed     (slice_changed),
    .config_apply      (config_apply),
    .time_base         (time_base),
    .event_taken       (event_taken),
    .corner_taken      (corner_taken),
    .segment_taken     (segment_taken),
    .break_taken       (break_set),
    .status_fill       (status_fill),
    .status_bist       (status_bist),
    .status_flush      (seg_flushing)
  );

  assign flush_request = register_flush || break_flush;

  // SEQUENCER
  adige_control u_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .break_waiting     (break_waiting),
    .ingress_empty     (ingress_empty),
    .order_empty       (order_empty),
    .parts_quiet       (parts_quiet),
    .accept_enable     (accept_enable),
    .force_break       (force_break),
    .break_set         (break_set),
    .break_release     (break_release),
    .config_pending    (config_pending),
    .config_write_soon (config_write_soon),
    .slice_changed     (slice_changed),
    .config_apply      (config_apply),
    .status_fill       (status_fill),
    .status_bist       (status_bist),
    .seg_idle          (seg_idle),
    .seg_clearing      (seg_clearing),
    .seg_flushing      (seg_flushing),
    .clear_request     (clear_request),
    .break_flush       (break_flush),
    .part_fill_busy    (part_fill_busy),
    .part_bist_done    (part_bist_done),
    .part_bist_fail    (part_bist_fail),
    .time_fill         (time_fill),
    .part_bist_en      (part_bist_en),
    .march_bist_en     (march_bist_en),
    .march_hold        (march_hold),
    .march_done        (march_done),
    .march_fail        (march_fail),
    .march_req         (march_req),
    .bist_sel          (bist_sel),
    .bist_status       (bist_status)
  );

  // INGRESS
  adige_ingress #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ev_in_valid     (ev_in_valid),
    .ev_in_data      (ev_in_data),
    .ev_in_ready     (ev_in_ready),
    .accept_enable   (accept_enable),
    .slice_applied   (slice_applied),
    .tick_applied    (tick_cycles),
    .force_break     (force_break),
    .break_set       (break_set),
    .break_release   (break_release),
    .break_waiting   (break_waiting),
    .ingress_empty   (ingress_empty),
    .order_empty     (order_empty),
    .parts_quiet     (parts_quiet),
    .time_base       (time_base),
    .time_oldest     (time_oldest),
    .time_now        (time_now),
    .queue_empty     (queue_empty),
    .queue_head_time (queue_head.time_effective),
    .order_return    (order_return),
    .queue_push      (queue_push),
    .queue_data      (queue_data),
    .part_credit     (part_credit),
    .part_idle       (part_idle),
    .part_valid      (part_valid),
    .part_x          (part_x),
    .part_y          (part_y),
    .part_pol        (part_pol),
    .part_stamp      (part_stamp),
    .part_copy       (part_copy)
  );

  // ORDER QUEUE
  adige_fifo #(
    .WIDTH ($bits(order_entry_t)),
    .DEPTH (QUEUE_DEPTH)
  ) u_order_queue (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (queue_data),
    .pop       (queue_pop),
    .empty     (queue_empty),
    // verilator lint_off PINCONNECTEMPTY
    .full      (),
    // verilator lint_on PINCONNECTEMPTY
    .head      (queue_head)
  );

  // MERGE
  adige_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .queue_empty  (queue_empty),
    .queue_head   (queue_head),
    .queue_pop    (queue_pop),
    .order_return (order_return),
    .res_valid    (res_valid),
    .res_corner   (res_corner),
    .res_credit   (res_credit),
    .merge_hold   (merge_hold),
    .corner_full  (corner_full),
    .corner_push  (corner_push),
    .corner_data  (corner_data),
    .ev_out_valid (ev_out_valid),
    .ev_out_data  (ev_out_data),
    .ev_out_ready (ev_out_ready),
    .event_taken  (event_taken),
    .corner_taken (corner_taken)
  );

  // SEGMENT UNIT
  adige_segment u_segment (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .corner_push   (corner_push),
    .corner_data   (corner_data),
    .corner_full   (corner_full),
    .merge_hold    (merge_hold),
    .func_hold     (march_hold),
    .clear_request (clear_request),
    .flush_request (flush_request),
    .time_oldest   (time_oldest),
    .seg_age       (seg_age),
    .seg_min       (seg_min),
    .clearing      (seg_clearing),
    .flushing      (seg_flushing),
    .idle          (seg_idle),
    .mem_men       (mem_men),
    .mem_wen       (mem_wen),
    .mem_ren       (mem_ren),
    .mem_addr      (mem_addr),
    .mem_din       (mem_din),
    .mem_dout      (mem_dout),
    .seg_out_valid (seg_out_valid),
    .seg_out_data  (seg_out_data),
    .seg_out_ready (seg_out_ready),
    .segment_taken (segment_taken)
  );

  // SEGMENT MACROS
  adige_sram_256x64 u_seg_lo (
    .clk       (clk),
    .men       (mem_men),
    .wen       (mem_wen),
    .ren       (mem_ren),
    .addr      (mem_addr),
    .din       (mem_din[63:0]),
    .bm        ({64{1'b1}}),
    .dout      (mem_dout[63:0]),
    .bist_en   (march_bist_en),
    .bist_men  (march_men),
    .bist_wen  (march_wen),
    .bist_ren  (march_ren),
    .bist_addr (march_addr),
    .bist_din  (march_din),
    .bist_bm   (march_bm),
    .test_mode (test_mode)
  );

  adige_sram_256x64 u_seg_hi (
    .clk       (clk),
    .men       (mem_men),
    .wen       (mem_wen),
    .ren       (mem_ren),
    .addr      (mem_addr),
    .din       (mem_din[127:64]),
    .bm        ({64{1'b1}}),
    .dout      (mem_dout[127:64]),
    .bist_en   (march_bist_en),
    .bist_men  (march_men),
    .bist_wen  (march_wen),
    .bist_ren  (march_ren),
    .bist_addr (march_addr),
    .bist_din  (march_din),
    .bist_bm   (march_bm),
    .test_mode (test_mode)
  );

  adige_march #(
    .ADDR_BITS (8),
    .MACROS    (2)
  ) u_seg_march (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_req    (march_req),
    .func_idle   (seg_idle),
    .mem_bist_en (march_bist_en),
    .func_hold   (march_hold),
    .bist_men    (march_men),
    .bist_wen    (march_wen),
    .bist_ren    (march_ren),
    .bist_addr   (march_addr),
    .bist_din    (march_din),
    .bist_bm     (march_bm),
    .dout        ({mem_dout[127:64], mem_dout[63:0]}),
    .done        (march_done),
    .fail        (march_fail),
    // verilator lint_off PINCONNECTEMPTY
    .exit_pulse  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // PARTITIONS
  adige_part u_part0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ev_in_valid    (part_valid[0]),
    .ev_in_x        (part_x[0]),
    .ev_in_y        (part_y[0]),
    .ev_in_pol      (part_pol[0]),
    .ev_in_stamp    (part_stamp[0]),
    .ev_in_copy     (part_copy[0]),
    .ev_in_credit   (part_credit[0]),
    .ev_in_idle     (part_idle[0]),
    .res_out_valid  (res_valid[0]),
    .res_out_corner (res_corner[0]),
    .res_out_credit (res_credit[0]),
    .cfg_arc        (arc_applied),
    .time_now       (time_now),
    .time_fill      (time_fill),
    .time_fill_busy (part_fill_busy[0]),
    .bist_en        (part_bist_en),
    .bist_done      (part_bist_done[0]),
    .bist_fail      (part_bist_fail[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    // verilator lint_off PINCONNECTEMPTY
    .scan_out       ()
    // verilator lint_on PINCONNECTEMPTY
  );

  adige_part u_part1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ev_in_valid    (part_valid[1]),
    .ev_in_x        (part_x[1]),
    .ev_in_y        (part_y[1]),
    .ev_in_pol      (part_pol[1]),
    .ev_in_stamp    (part_stamp[1]),
    .ev_in_copy     (part_copy[1]),
    .ev_in_credit   (part_credit[1]),
    .ev_in_idle     (part_idle[1]),
    .res_out_valid  (res_valid[1]),
    .res_out_corner (res_corner[1]),
    .res_out_credit (res_credit[1]),
    .cfg_arc        (arc_applied),
    .time_now       (time_now),
    .time_fill      (time_fill),
    .time_fill_busy (part_fill_busy[1]),
    .bist_en        (part_bist_en),
    .bist_done      (part_bist_done[1]),
    .bist_fail      (part_bist_fail[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    // verilator lint_off PINCONNECTEMPTY
    .scan_out       ()
    // verilator lint_on PINCONNECTEMPTY
  );

  adige_part u_part2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ev_in_valid    (part_valid[2]),
    .ev_in_x        (part_x[2]),
    .ev_in_y        (part_y[2]),
    .ev_in_pol      (part_pol[2]),
    .ev_in_stamp    (part_stamp[2]),
    .ev_in_copy     (part_copy[2]),
    .ev_in_credit   (part_credit[2]),
    .ev_in_idle     (part_idle[2]),
    .res_out_valid  (res_valid[2]),
    .res_out_corner (res_corner[2]),
    .res_out_credit (res_credit[2]),
    .cfg_arc        (arc_applied),
    .time_now       (time_now),
    .time_fill      (time_fill),
    .time_fill_busy (part_fill_busy[2]),
    .bist_en        (part_bist_en),
    .bist_done      (part_bist_done[2]),
    .bist_fail      (part_bist_fail[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    // verilator lint_off PINCONNECTEMPTY
    .scan_out       ()
    // verilator lint_on PINCONNECTEMPTY
  );

  adige_part u_part3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ev_in_valid    (part_valid[3]),
    .ev_in_x        (part_x[3]),
    .ev_in_y        (part_y[3]),
    .ev_in_pol      (part_pol[3]),
    .ev_in_stamp    (part_stamp[3]),
    .ev_in_copy     (part_copy[3]),
    .ev_in_credit   (part_credit[3]),
    .ev_in_idle     (part_idle[3]),
    .res_out_valid  (res_valid[3]),
    .res_out_corner (res_corner[3]),
    .res_out_credit (res_credit[3]),
    .cfg_arc        (arc_applied),
    .time_now       (time_now),
    .time_fill      (time_fill),
    .time_fill_busy (part_fill_busy[3]),
    .bist_en        (part_bist_en),
    .bist_done      (part_bist_done[3]),
    .bist_fail      (part_bist_fail[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    // verilator lint_off PINCONNECTEMPTY
    .scan_out       ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // SCAN OUTPUTS
  // Chains are stitched by the flow through the partitions and the top's own
  // flops, so the RTL holds the ports at zero.
  assign scan_out = '0;

endmodule
