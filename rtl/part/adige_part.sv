// Detector partition: surface of one stripe, window reads, ring ranking and arc test.
module adige_part #(
  parameter int RANK_COLUMNS = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_in_valid,
  input  logic [6:0]  ev_in_x,
  input  logic [8:0]  ev_in_y,
  input  logic        ev_in_pol,
  input  logic [6:0]  ev_in_stamp,
  input  logic        ev_in_copy,
  output logic        ev_in_credit,
  output logic        ev_in_idle,
  output logic        res_out_valid,
  output logic        res_out_corner,
  input  logic        res_out_credit,
  input  logic [15:0] cfg_arc,
  input  logic [6:0]  time_now,
  input  logic        time_fill,
  output logic        time_fill_busy,
  input  logic        bist_en,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int PASSES = (RANK_COLUMNS >= 20) ? 1 : 2;
  localparam int WORDS = 960;

  // PORT REGISTERS
  logic        in_valid;
  logic [6:0]  in_x;
  logic [8:0]  in_y;
  logic        in_pol;
  logic [6:0]  in_stamp;
  logic        in_copy;
  logic        credit_back;
  logic [15:0] arc_bounds;
  logic [6:0]  time_q;
  logic        fill_pulse;
  logic        bist_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      credit_back <= 1'b0;
      time_q <= '0;
      fill_pulse <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      in_valid <= ev_in_valid;
      credit_back <= res_out_credit;
      time_q <= time_now;
      fill_pulse <= time_fill;
      bist_request <= bist_en;
    end
  end

  always_ff @(posedge clk) begin
    in_x <= ev_in_x;
    in_y <= ev_in_y;
    in_pol <= ev_in_pol;
    in_stamp <= ev_in_stamp;
    in_copy <= ev_in_copy;
    arc_bounds <= cfg_arc;
  end

  // ARC LENGTHS
  // Each event keeps the lengths that were set when it arrived: inner 3 to 6, outer 4 to 8.
  logic [3:0] in_inner_lengths;
  logic [4:0] in_outer_lengths;

  for (genvar length = 3; length <= 6; length++) begin : g_inner_length
    assign in_inner_lengths[length - 3] = (arc_bounds[3:0] <= 4'(length)) && (4'(length) <= arc_bounds[7:4]);
  end

  for (genvar length = 4; length <= 8; length++) begin : g_outer_length
    assign in_outer_lengths[length - 4] = (arc_bounds[11:8] <= 4'(length)) && (4'(length) <= arc_bounds[15:12]);
  end

  // INPUT QUEUE
  logic [33:0] in_entry;
  logic [33:0] head_entry;
  logic [33:0] next_entry;
  logic        queue_empty;
  logic        queue_push;
  logic        queue_pop;
  logic        start;

  assign in_entry = {in_copy, in_outer_lengths, in_inner_lengths, in_stamp, in_pol, in_y, in_x};

  adige_part_queue #(
    .WIDTH (34),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (in_entry),
    .pop       (queue_pop),
    .empty     (queue_empty),
    .head      (head_entry)
  );

  // The input register is bypassed into the slot when the queue is empty.
  logic       next_valid;
  logic [6:0] next_x;
  logic [8:0] next_y;
  logic       next_pol;
  logic [6:0] next_stamp;
  logic [3:0] next_inner_lengths;
  logic [4:0] next_outer_lengths;
  logic       next_copy;

  assign next_valid = !queue_empty || in_valid;
  assign next_entry = queue_empty ? in_entry : head_entry;
  assign {next_copy, next_outer_lengths, next_inner_lengths, next_stamp, next_pol, next_y, next_x} = next_entry;
  assign queue_push = in_valid && !(queue_empty && start);
  assign queue_pop = start && !queue_empty;

  // RESULT CREDITS
  logic [2:0] result_credits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_credits <= 3'd4;
    end else begin
      result_credits <= result_credits - 3'(start && !next_copy) + 3'(credit_back);
    end
  end

  // SLOT START
  logic func_hold;
  logic fill_request;
  logic fill_active;
  logic slot_active;

  assign start = next_valid && !slot_active && !func_hold && !fill_request && !fill_active
                 && (next_copy || (result_credits != 3'd0));

  // SLOT
  logic [3:0]      slot_read;
  logic [3:0]      slot_write;
  logic [3:0][9:0] slot_addr;
  logic [7:0]      write_byte;
  logic [7:0]      write_lanes;
  logic [9:0]      write_addr;
  logic            window_step;
  logic [2:0]      step;
  logic [1:0]      rotation;
  logic            row_a_ok;
  logic            row_b_ok;
  logic [6:0]      event_x;
  logic            event_pol;
  logic [6:0]      event_stamp;
  logic            event_copy;
  logic [8:0]      event_lengths;

  adige_part_slot u_slot (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .start_x     (next_x),
    .start_y     (next_y),
    .start_pol   (next_pol),
    .start_stamp (next_stamp),
    .start_copy  (next_copy),
    .active      (slot_active),
    .bank_read   (slot_read),
    .bank_write  (slot_write),
    .bank_addr   (slot_addr),
    .write_byte  (write_byte),
    .write_lanes (write_lanes),
    .write_addr  (write_addr),
    .window_step (window_step),
    .step        (step),
    .rotation    (rotation),
    .row_a_ok    (row_a_ok),
    .row_b_ok    (row_b_ok),
    .event_x     (event_x),
    .event_pol   (event_pol),
    .event_stamp (event_stamp),
    .event_copy  (event_copy)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      event_lengths <= {next_outer_lengths, next_inner_lengths};
    end
  end

  // FILL
  logic       exit_pulse;
  logic       fill_start;
  logic       fill_write;
  logic [9:0] fill_addr;
  logic [6:0] fill_time;
  logic       surface_filled;

  assign fill_start = fill_request && !slot_active && !func_hold;
  assign fill_write = fill_active && !func_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_request <= 1'b0;
      fill_active <= 1'b0;
      fill_addr <= '0;
      time_fill_busy <= 1'b0;
      surface_filled <= 1'b0;
    end else begin
      if (fill_start) begin
        fill_request <= 1'b0;
      end
      if (fill_pulse || exit_pulse) begin
        fill_request <= 1'b1;
      end
      if (fill_start) begin
        fill_active <= 1'b1;
        fill_addr <= '0;
        surface_filled <= 1'b1;
      end else if (fill_write) begin
        fill_active <= (fill_addr != 10'(WORDS - 1));
        fill_addr <= fill_addr + 10'd1;
      end
      time_fill_busy <= time_fill || fill_pulse || fill_request || fill_active;
    end
  end

  // Filled pixels are written as expired, at age 64 against the time of the request.
  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_time <= time_q ^ 7'h40;
    end
  end

  // SWEEP TIME
  // The sweep runs on the newer of time_now and the last stamp written here. Another partition can
  // hold time_now behind stamps that this stripe has already written, and the sweep would take those
  // bytes as expired. A fill restarts it from time_now, which can step back at a time break.
  logic [6:0] sweep_time;
  logic [6:0] sweep_source;
  logic [6:0] sweep_lead;

  assign sweep_source = (slot_write != '0) ? event_stamp : time_q;
  assign sweep_lead = sweep_source - sweep_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_time <= '0;
    end else if (fill_request || fill_active) begin
      sweep_time <= time_q;
    end else if ((sweep_lead != '0) && !sweep_lead[6]) begin
      sweep_time <= sweep_source;
    end
  end

  // SWEEP AND BANK ACCESS
  logic                   sweep_enable;
  logic [3:0]             access_men;
  logic [3:0]             access_wen;
  logic [3:0]             access_ren;
  logic [3:0][9:0]        access_addr;
  logic [3:0][7:0]        access_byte;
  logic [3:0][7:0]        access_lanes;
  logic [3:0][63:0]       bank_dout;
  logic [3:0][63:0]       bank_mask;
  logic                   mem_bist_en;
  logic                   bist_men;
  logic                   bist_wen;
  logic                   bist_ren;
  logic [9:0]             bist_addr;
  logic [63:0]            bist_din;
  logic [63:0]            bist_bm;

  // The sweep waits for the first fill after reset. Before it the banks hold unwritten words, and
  // their contents would drive the write-back enables and mask.
  assign sweep_enable = surface_filled && !func_hold && !fill_request && !fill_active;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_free;
    logic       sweep_request;
    logic       sweep_write;
    logic [9:0] sweep_addr;
    logic [7:0] sweep_byte;
    logic [7:0] sweep_lanes;

    assign bank_free = !slot_read[bank] && !slot_write[bank] && !fill_write;

    adige_part_sweep #(
      .WORDS (WORDS)
    ) u_sweep (
      .clk           (clk),
      .rst_n         (rst_n),
      .enable        (sweep_enable),
      .bank_free     (bank_free),
      .time_now      (sweep_time),
      .dout          (bank_dout[bank]),
      .event_write   (slot_write[bank]),
      .event_addr    (write_addr),
      .event_lanes   (write_lanes),
      .request       (sweep_request),
      .request_write (sweep_write),
      .request_addr  (sweep_addr),
      .request_byte  (sweep_byte),
      .request_lanes (sweep_lanes)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_men[bank] <= 1'b0;
        access_wen[bank] <= 1'b0;
        access_ren[bank] <= 1'b0;
      end else begin
        access_men[bank] <= fill_write || slot_read[bank] || slot_write[bank] || (sweep_request && bank_free);
        access_wen[bank] <= fill_write || slot_write[bank] || (sweep_request && bank_free && sweep_write);
        access_ren[bank] <= slot_read[bank] || (sweep_request && bank_free && !sweep_write);
      end
    end

    always_ff @(posedge clk) begin
      if (fill_write) begin
        access_addr[bank] <= fill_addr;
        access_byte[bank] <= {1'b0, fill_time};
        access_lanes[bank] <= '1;
      end else if (slot_read[bank] || slot_write[bank]) begin
        access_addr[bank] <= slot_addr[bank];
        access_byte[bank] <= write_byte;
        access_lanes[bank] <= write_lanes;
      end else begin
        access_addr[bank] <= sweep_addr;
        access_byte[bank] <= sweep_byte;
        access_lanes[bank] <= sweep_lanes;
      end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign bank_mask[bank][8*lane +: 8] = {8{access_lanes[bank][lane]}};
    end
  end

  // SURFACE BANKS
  adige_sram_1024x64 u_bank0 (
    .clk       (clk),
    .men       (access_men[0]),
    .wen       (access_wen[0]),
    .ren       (access_ren[0]),
    .addr      (access_addr[0]),
    .din       ({8{access_byte[0]}}),
    .bm        (bank_mask[0]),
    .dout      (bank_dout[0]),
    .bist_en   (mem_bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .test_mode (test_mode)
  );

  adige_sram_1024x64 u_bank1 (
    .clk       (clk),
    .men       (access_men[1]),
    .wen       (access_wen[1]),
    .ren       (access_ren[1]),
    .addr      (access_addr[1]),
    .din       ({8{access_byte[1]}}),
    .bm        (bank_mask[1]),
    .dout      (bank_dout[1]),
    .bist_en   (mem_bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .test_mode (test_mode)
  );

  adige_sram_1024x64 u_bank2 (
    .clk       (clk),
    .men       (access_men[2]),
    .wen       (access_wen[2]),
    .ren       (access_ren[2]),
    .addr      (access_addr[2]),
    .din       ({8{access_byte[2]}}),
    .bm        (bank_mask[2]),
    .dout      (bank_dout[2]),
    .bist_en   (mem_bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .test_mode (test_mode)
  );

  adige_sram_1024x64 u_bank3 (
    .clk       (clk),
    .men       (access_men[3]),
    .wen       (access_wen[3]),
    .ren       (access_ren[3]),
    .addr      (access_addr[3]),
    .din       ({8{access_byte[3]}}),
    .bm        (bank_mask[3]),
    .dout      (bank_dout[3]),
    .bist_en   (mem_bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .test_mode (test_mode)
  );

  // BIST
  logic write_flight;
  logic func_idle;

  assign func_idle = !slot_active && (access_men == '0);

  adige_march #(
    .ADDR_BITS (10),
    .MACROS    (4)
  ) u_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_req    (bist_request),
    .func_idle   (func_idle),
    .mem_bist_en (mem_bist_en),
    .func_hold   (func_hold),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .dout        (bank_dout),
    .done        (bist_done),
    .fail        (bist_fail),
    .exit_pulse  (exit_pulse)
  );

  // FLOW CONTROL
  // The idle and busy flags also take the port itself, so they change at the same edge as the input register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_in_credit <= 1'b0;
      ev_in_idle <= 1'b1;
      write_flight <= 1'b0;
    end else begin
      ev_in_credit <= start;
      write_flight <= (slot_write != '0);
      ev_in_idle <= !ev_in_valid && !in_valid && queue_empty && !slot_active && !write_flight;
    end
  end

  // WINDOW PIPELINE
  // Data read at step k is in the banks' capture flops two edges after the access registers.
  logic [2:0]       window_valid;
  logic [2:0][2:0]  window_step_number;
  logic [2:0][1:0]  window_rotation;
  logic [2:0]       window_row_a_ok;
  logic [2:0]       window_row_b_ok;
  logic [6:0]       window_x;
  logic             window_pol;
  logic [6:0]       window_stamp;
  logic [8:0]       window_lengths;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= {window_valid[1:0], window_step};
    end
  end

  always_ff @(posedge clk) begin
    window_step_number <= {window_step_number[1:0], step};
    window_rotation <= {window_rotation[1:0], rotation};
    window_row_a_ok <= {window_row_a_ok[1:0], row_a_ok};
    window_row_b_ok <= {window_row_b_ok[1:0], row_b_ok};
  end

  // Loaded in the second cycle of the slot, and held until the next owned slot's second cycle.
  always_ff @(posedge clk) begin
    if (slot_active && (step == 3'd1) && !event_copy) begin
      window_x <= event_x;
      window_pol <= event_pol;
      window_stamp <= event_stamp;
      window_lengths <= event_lengths;
    end
  end

  logic [15:0][6:0] inner_key;
  logic [19:0][6:0] outer_key;

  adige_part_window u_window (
    .clk       (clk),
    .scan_en   (scan_en),
    .valid     (window_valid[2]),
    .step      (window_step_number[2]),
    .rotation  (window_rotation[2]),
    .row_a_ok  (window_row_a_ok[2]),
    .row_b_ok  (window_row_b_ok[2]),
    .x         (window_x),
    .pol       (window_pol),
    .stamp     (window_stamp),
    .dout      (bank_dout),
    .inner_key (inner_key),
    .outer_key (outer_key)
  );

  // RANK
  // The ranking units take the keys at the edge after the last window step, one edge before the next
  // event's first step can overwrite the window, and rank them in the cycle after.
  logic             key_load;
  logic             rank_first;
  logic             rank_second;
  logic             arc_valid;
  logic [8:0]       rank_lengths;
  logic [15:0][4:0] inner_rank;
  logic [19:0][4:0] outer_rank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_load <= 1'b0;
      rank_first <= 1'b0;
      rank_second <= 1'b0;
      arc_valid <= 1'b0;
    end else begin
      key_load <= window_valid[2] && (window_step_number[2] == 3'd4);
      rank_first <= key_load;
      rank_second <= rank_first && (PASSES > 1);
      arc_valid <= (PASSES > 1) ? rank_second : rank_first;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid[2] && (window_step_number[2] == 3'd4)) begin
      rank_lengths <= window_lengths;
    end
  end

  adige_part_rank #(
    .PIXELS  (16),
    .COLUMNS (RANK_COLUMNS),
    .PASSES  (PASSES)
  ) u_inner_rank (
    .clk     (clk),
    .scan_en (scan_en),
    .capture (key_load),
    .load    (rank_first || rank_second),
    .pass    (rank_second),
    .key     (inner_key),
    .rank    (inner_rank)
  );

  adige_part_rank #(
    .PIXELS  (20),
    .COLUMNS (RANK_COLUMNS),
    .PASSES  (PASSES)
  ) u_outer_rank (
    .clk     (clk),
    .scan_en (scan_en),
    .capture (key_load),
    .load    (rank_first || rank_second),
    .pass    (rank_second),
    .key     (outer_key),
    .rank    (outer_rank)
  );

  // ARC TEST AND RESULT
  logic [3:0] inner_found;
  logic [4:0] outer_found;
  logic       corner;

  adige_part_arc #(
    .PIXELS   (16),
    .SHORTEST (3),
    .LONGEST  (6)
  ) u_inner_arc (
    .rank  (inner_rank),
    .found (inner_found)
  );

  adige_part_arc #(
    .PIXELS   (20),
    .SHORTEST (4),
    .LONGEST  (8)
  ) u_outer_arc (
    .rank  (outer_rank),
    .found (outer_found)
  );

  assign corner = ((inner_found & rank_lengths[3:0]) != '0) && ((outer_found & rank_lengths[8:4]) != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_out_valid <= 1'b0;
      res_out_corner <= 1'b0;
    end else begin
      res_out_valid <= arc_valid;
      res_out_corner <= arc_valid && corner;
    end
  end

  // SCAN
  // Chains, and the lockup latch that ends each one, are inserted by the flow.
  assign scan_out = '0;

endmodule
