// Six-cycle event slot: window reads, own-pixel write and their bank addresses.
module adige_part_slot (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [6:0]      start_x,
  input  logic [8:0]      start_y,
  input  logic            start_pol,
  input  logic [6:0]      start_stamp,
  input  logic            start_copy,
  output logic            active,
  output logic [3:0]      bank_read,
  output logic [3:0]      bank_write,
  output logic [3:0][9:0] bank_addr,
  output logic [7:0]      write_byte,
  output logic [7:0]      write_lanes,
  output logic [9:0]      write_addr,
  output logic            window_step,
  output logic [2:0]      step,
  output logic [1:0]      rotation,
  output logic            row_a_ok,
  output logic            row_b_ok,
  output logic [6:0]      event_x,
  output logic            event_pol,
  output logic [6:0]      event_stamp,
  output logic            event_copy
);

  // SLOT STATE
  logic [2:0] phase;          // step of the next cycle while active, 1 to 5
  logic [8:0] event_y;
  logic [1:0] write_bank;

  // SOURCE OF THIS CYCLE
  // Step 0 is issued from the queue head in the start cycle, steps 1 to 5 from the slot registers.
  logic [6:0] source_x;
  logic [8:0] source_y;
  logic       source_copy;

  assign source_x = start ? start_x : event_x;
  assign source_y = start ? start_y : event_y;
  assign source_copy = start ? start_copy : event_copy;
  assign step = start ? 3'd0 : phase;

  // ROWS OF THIS STEP
  // Row A is y - 4 + step (steps 0 to 3) and row B is y + step (steps 0 to 4).
  logic [9:0] row_b;
  logic       kind_b;
  logic       kind_a;

  assign row_b = {1'b0, source_y} + {7'd0, step};
  assign row_a_ok = (row_b >= 10'd4) && (row_b <= 10'd323) && (step != 3'd4);
  assign row_b_ok = (row_b <= 10'd319);
  assign kind_b = row_b[0] ^ row_b[2];
  assign kind_a = ~kind_b;

  // WORDS OF THE WINDOW
  // The window's first word is (x - 4) / 8, one below x / 8 when x mod 8 is under 4.
  logic [4:0] first_word;
  logic [1:0] word_low;
  logic [2:0] word_high;

  assign first_word = {1'b0, source_x[6:3]} - {4'd0, ~source_x[2]};
  assign word_low = first_word[1:0];
  assign word_high = first_word[4:2];
  assign rotation = {kind_a ^ word_low[1], word_low[0]};

  // ADDRESSES
  // Word w of row r is at 3 r + w / 4, so the second word of a row moves up one address when w mod 4 is 3.
  // Rows below 0 wrap here, but they are never read.
  logic [9:0] y_triple;
  logic [9:0] offset_b;
  logic [9:0] addr_a0;
  logic [9:0] addr_a1;
  logic [9:0] addr_b0;
  logic [9:0] addr_b1;
  logic [9:0] own_addr;

  assign y_triple = {source_y, 1'b0} + {1'b0, source_y};
  assign offset_b = {{7{word_high[2]}}, word_high} + {5'd0, step, 2'd0} - {7'd0, step};
  assign addr_b0 = y_triple + offset_b;
  assign addr_b1 = y_triple + offset_b + 10'd1;
  assign addr_a0 = y_triple + offset_b - 10'd12;
  assign addr_a1 = y_triple + offset_b - 10'd11;
  assign own_addr = y_triple + {8'd0, source_x[6:5]};

  logic reading;
  logic writing;

  assign reading = (start || active) && !source_copy && (step <= 3'd4);
  assign writing = active && (phase == 3'd5);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] offset;
    logic       use_a;
    logic       second_high;

    assign offset = 2'(b) - word_low;
    assign use_a = (offset[1] == kind_a);
    assign second_high = offset[0] && (word_low == 2'd3);

    always_comb begin
      bank_write[b] = writing && (write_bank == 2'(b));
      bank_read[b] = reading && (use_a ? row_a_ok : row_b_ok);
      if (writing) begin
        bank_addr[b] = write_addr;
      end else if (use_a) begin
        bank_addr[b] = second_high ? addr_a1 : addr_a0;
      end else begin
        bank_addr[b] = second_high ? addr_b1 : addr_b0;
      end
    end
  end

  assign window_step = reading;
  assign write_byte = {event_pol, event_stamp};

  assign write_lanes = 8'd1 << event_x[2:0];

  // SLOT REGISTERS
  always_ff @(posedge clk) begin
    if (start) begin
      event_x <= start_x;
      event_y <= start_y;
      event_pol <= start_pol;
      event_stamp <= start_stamp;
      event_copy <= start_copy;
      write_addr <= own_addr;
      write_bank <= {start_y[0] ^ start_y[2] ^ start_x[4], start_x[3]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
    end else if (start) begin
      active <= 1'b1;
      phase <= 3'd1;
    end else if (active) begin
      active <= (phase != 3'd5);
      phase <= phase + 3'd1;
    end
  end

endmodule
