// Segment records with corner accumulation, aging, flush and clearing on the two segment macros.
module adige_segment
  import adige_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CORNERS FROM THE MERGE
  input  logic         corner_push,
  input  corner_t      corner_data,
  output logic         corner_full,
  output logic         merge_hold,

  // CONTROL
  input  logic         func_hold,
  input  logic         clear_request,
  input  logic         flush_request,
  input  logic [12:0]  time_oldest,
  input  logic [12:0]  seg_age,
  input  logic [6:0]   seg_min,
  output logic         clearing,
  output logic         flushing,
  output logic         idle,

  // MACRO FUNCTIONAL PORT
  output logic         mem_men,
  output logic         mem_wen,
  output logic         mem_ren,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_din,
  input  logic [127:0] mem_dout,

  // SEGMENT PORT
  output logic         seg_out_valid,
  output logic [135:0] seg_out_data,
  input  logic         seg_out_ready,
  output logic         segment_taken
);

  localparam logic [6:0] COUNT_FULL = 7'd127;

  // CORNER QUEUE
  logic    corner_empty;
  logic    corner_pop;
  corner_t corner_head;

  // SCHEDULE
  logic       read_turn;
  logic [1:0] read_slot;
  logic       aging_slot;
  logic [1:0] release_credit;
  logic       release_free;
  logic       job_done_quiet;

  // JOB PIPELINE
  segment_job_t job_next;
  segment_job_t job_issued;
  segment_job_t job_data;
  logic         issue;
  logic         jobs_in_flight;
  logic [7:0]   age_addr;

  // FLUSH AND CLEAR
  logic       flush_pending;
  logic       flush_active;
  logic [8:0] flush_addr;
  logic       clear_pending;
  logic       clear_active;
  logic [8:0] clear_addr;
  logic       records_ready;

  // RECORD UPDATE
  logic         last_valid;
  logic [7:0]   last_addr;
  logic         forward_hit;
  record_t      record;
  record_t      grown;
  record_t      started;
  record_t      written;
  record_t      released;
  logic [12:0]  aging_time;
  logic [12:0]  aging_time_held;
  logic [12:0]  reference_time;
  logic [12:0]  age;
  logic         occupied;
  logic         aged;
  logic         meets_min;
  logic         write_now;
  logic         release_now;
  logic [135:0] release_word;
  logic         release_valid;
  logic         release_clk;
  logic [135:0] release_held;

  function automatic logic [3:0] tile_of(input logic [8:0] position);
    logic [3:0] tile;
    tile = 4'd0;
    for (int k = 1; k < 16; k++) begin
      if (position >= 9'(20 * k)) begin
        tile = 4'(k);
      end
    end
    return tile;
  endfunction

  // CORNER QUEUE
  adige_fifo #(
    .WIDTH ($bits(corner_t)),
    .DEPTH (8)
  ) u_corner_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (corner_push),
    .push_data (corner_data),
    .pop       (corner_pop),
    .empty     (corner_empty),
    .full      (corner_full),
    .head      (corner_head)
  );

  // SCHEDULE
  // Reads and writes alternate on the macros. Every fourth read turn belongs
  // to the aging sweep, so a full pass over 256 records takes 2048 cycles.
  assign aging_slot = (read_slot == 2'd3);
  assign release_free = (release_credit != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_turn <= 1'b1;
      read_slot <= '0;
    end else begin
      read_turn <= !read_turn;
      if (read_turn) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  // JOB SELECTION
  always_comb begin
    logic [3:0] tile_x;
    logic [3:0] tile_y;
    logic [4:0] offset_x;
    logic [4:0] offset_y;
    tile_x = tile_of(corner_head.x);
    tile_y = tile_of(corner_head.y);
    offset_x = 5'(corner_head.x - 9'(tile_x) * 9'd20);
    offset_y = 5'(corner_head.y - 9'(tile_y) * 9'd20);
    job_next = '0;
    corner_pop = 1'b0;
    if (flush_active) begin
      if (!flush_addr[8]) begin
        job_next.kind = OP_FLUSH;
        job_next.addr = flush_addr[7:0];
      end
    end else if (aging_slot) begin
      job_next.kind = OP_AGING;
      job_next.addr = age_addr;
    end else if (!corner_empty) begin
      job_next.kind = OP_CORNER;
      job_next.addr = {tile_y, tile_x};
      job_next.u = offset_x;
      job_next.v = offset_y;
      job_next.uu = 9'(offset_x * offset_x);
      job_next.uv = 9'(offset_x * offset_y);
      job_next.vv = 9'(offset_y * offset_y);
      job_next.time_effective = corner_head.time_effective;
    end
    issue = read_turn && records_ready && !func_hold && !clearing && release_free && (job_next.kind != OP_NONE);
    corner_pop = issue && (job_next.kind == OP_CORNER);
  end

  assign jobs_in_flight = (job_issued.kind != OP_NONE) || (job_data.kind != OP_NONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_issued <= '0;
      job_data <= '0;
      age_addr <= '0;
    end else begin
      if (read_turn) begin
        job_issued <= issue ? job_next : '0;
        job_data <= job_issued;
      end else begin
        job_data <= '0;
      end
      if (issue && (job_next.kind == OP_AGING)) begin
        age_addr <= age_addr + 8'd1;
      end
    end
  end

  // RELEASE CREDITS
  // A job reserves a place in the output buffer when it is issued, because a
  // read cannot be held once it has reached the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_credit <= 2'd2;
    end else begin
      release_credit <= release_credit - 2'(issue) + 2'(job_done_quiet) + 2'(segment_taken);
    end
  end

  assign job_done_quiet = !read_turn && (job_data.kind != OP_NONE) && !release_now;

  // FLUSH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_active <= 1'b0;
      flush_addr <= '0;
    end else begin
      if (flush_request) begin
        flush_pending <= 1'b1;
      end
      if (flush_pending && !flush_active && corner_empty && !jobs_in_flight && !clearing && !func_hold) begin
        flush_active <= 1'b1;
        flush_addr <= '0;
      end
      if (issue && (job_next.kind == OP_FLUSH)) begin
        flush_addr <= flush_addr + 9'd1;
      end
      if (flush_active && flush_addr[8] && !jobs_in_flight && !mem_men) begin
        flush_active <= 1'b0;
        flush_pending <= flush_request;
      end
    end
  end

  assign merge_hold = flush_pending;
  assign flushing = flush_pending;

  // CLEAR
  // The macros hold no records after power-up or a March test, so no job
  // reads them until every record has been cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_ready <= 1'b0;
    end else if (func_hold) begin
      records_ready <= 1'b0;
    end else if (clear_active && (clear_addr == 9'd255)) begin
      records_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_active <= 1'b0;
      clear_addr <= '0;
    end else begin
      if (clear_request) begin
        clear_pending <= 1'b1;
      end
      if (clear_pending && !clear_active && !jobs_in_flight && !mem_men && !func_hold) begin
        clear_active <= 1'b1;
        clear_addr <= '0;
      end
      if (clear_active) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_addr == 9'd255) begin
          clear_active <= 1'b0;
          clear_pending <= clear_request;
        end
      end
    end
  end

  assign clearing = clear_pending;
  assign idle = corner_empty && !jobs_in_flight && !mem_men && !release_valid && !clear_pending && !flush_pending;

  // SEGMENT TIME
  // The oldest corner not yet applied, else the oldest event in flight. It is
  // held one cycle to shorten the update path, and an older time only
  // delays an aging release.
  always_comb begin
    if (job_issued.kind == OP_CORNER) begin
      aging_time = job_issued.time_effective;
    end else if (!corner_empty) begin
      aging_time = corner_head.time_effective;
    end else begin
      aging_time = time_oldest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aging_time_held <= '0;
    end else begin
      aging_time_held <= aging_time;
    end
  end

  // RECORD UPDATE
  // A job reads in one read turn and writes three cycles later, after the
  // next job's read has reached the macro, so that job takes the record from
  // the write register when both name the same tile.
  // The write that the next job may have missed is known when that job
  // moves to its data stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_hit <= 1'b0;
    end else if (read_turn) begin
      forward_hit <= last_valid && (last_addr == job_issued.addr);
    end
  end

  assign record = forward_hit ? record_t'(mem_din) : record_t'(mem_dout);
  assign reference_time = (job_data.kind == OP_CORNER) ? job_data.time_effective : aging_time_held;
  assign age = reference_time - record.update_t;
  assign occupied = (record.count != 7'd0);
  assign aged = occupied && (age > seg_age);
  assign meets_min = (record.count >= seg_min);

  always_comb begin
    grown = record;
    grown.count = record.count + 7'd1;
    grown.sum_u = record.sum_u + 12'(job_data.u);
    grown.sum_v = record.sum_v + 12'(job_data.v);
    grown.sum_uu = record.sum_uu + 16'(job_data.uu);
    grown.sum_uv = record.sum_uv + 16'(job_data.uv);
    grown.sum_vv = record.sum_vv + 16'(job_data.vv);
    if ({job_data.u, job_data.v} < {record.first_u, record.first_v}) begin
      grown.first_u = job_data.u;
      grown.first_v = job_data.v;
    end
    if ({job_data.u, job_data.v} > {record.last_u, record.last_v}) begin
      grown.last_u = job_data.u;
      grown.last_v = job_data.v;
    end
    grown.update_t = job_data.time_effective;
    grown.zero = '0;
  end

  always_comb begin
    started = '0;
    started.count = 7'd1;
    started.sum_u = 12'(job_data.u);
    started.sum_v = 12'(job_data.v);
    started.sum_uu = 16'(job_data.uu);
    started.sum_uv = 16'(job_data.uv);
    started.sum_vv = 16'(job_data.vv);
    started.first_u = job_data.u;
    started.first_v = job_data.v;
    started.last_u = job_data.u;
    started.last_v = job_data.v;
    started.start_t = job_data.time_effective;
    started.update_t = job_data.time_effective;
  end

  always_comb begin
    written = '0;
    released = record;
    write_now = 1'b0;
    release_now = 1'b0;
    if (!read_turn) begin
      case (job_data.kind)
        OP_CORNER: begin
          write_now = 1'b1;
          if (occupied && !aged) begin
            if (grown.count == COUNT_FULL) begin
              released = grown;
              release_now = 1'b1;
            end else begin
              written = grown;
            end
          end else begin
            release_now = aged && meets_min;
            written = started;
          end
        end
        OP_AGING: begin
          write_now = aged;
          release_now = aged && meets_min;
        end
        OP_FLUSH: begin
          write_now = occupied;
          release_now = occupied && meets_min;
        end
        default: begin
          write_now = 1'b0;
        end
      endcase
    end
    released.zero = '0;
  end

  assign release_word = {job_data.addr[7:4], job_data.addr[3:0], released};

  // MACRO REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= '0;
      mem_din <= '0;
      last_valid <= 1'b0;
      last_addr <= '0;
    end else if (clear_active) begin
      mem_men <= 1'b1;
      mem_wen <= 1'b1;
      mem_ren <= 1'b0;
      mem_addr <= clear_addr[7:0];
      mem_din <= '0;
      last_valid <= 1'b0;
    end else if (read_turn) begin
      mem_men <= issue;
      mem_wen <= 1'b0;
      mem_ren <= issue;
      mem_addr <= job_next.addr;
    end else begin
      mem_men <= write_now;
      mem_wen <= write_now;
      mem_ren <= 1'b0;
      mem_addr <= job_data.addr;
      last_valid <= write_now;
      last_addr <= job_data.addr;
      mem_din <= written;
    end
  end

  // SEGMENT OUTPUT
  // A released record passes one register before the output buffer, whose
  // place was reserved when the job was issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_now;
    end
  end

  adige_clock_gate u_release_gate (
    .clk     (clk),
    .enable  (release_now),
    .test_en (scan_en),
    .gclk    (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_held <= '0;
    end else begin
      release_held <= release_word;
    end
  end

  adige_skid #(
    .WIDTH (136)
  ) u_out_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (release_valid),
    .in_data   (release_held),
    // verilator lint_off PINCONNECTEMPTY
    .in_ready  (),
    // verilator lint_on PINCONNECTEMPTY
    .out_valid (seg_out_valid),
    .out_data  (seg_out_data),
    .out_ready (seg_out_ready)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_taken <= 1'b0;
    end else begin
      segment_taken <= seg_out_ready ? seg_out_valid : 1'b0;
    end
  end

endmodule
