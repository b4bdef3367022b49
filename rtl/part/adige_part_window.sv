// Ring pixel selection from the window reads, with each pixel's age key.
module adige_part_window (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  valid,
  input  logic [2:0]            step,
  input  logic [1:0]            rotation,
  input  logic                  row_a_ok,
  input  logic                  row_b_ok,
  input  logic [6:0]            x,
  input  logic                  pol,
  input  logic [6:0]            stamp,
  input  logic [3:0][63:0]      dout,
  output logic [15:0][6:0]      inner_key,
  output logic [19:0][6:0]      outer_key
);

  // RING OFFSETS
  // Clockwise from straight above the event, y growing downwards.
  function automatic int inner_dx(int pixel);
    case (pixel)
      0, 8: return 0;
      1, 7: return 1;
      2, 6: return 2;
      3, 4, 5: return 3;
      9, 15: return -1;
      10, 14: return -2;
      default: return -3;
    endcase
  endfunction

  function automatic int inner_dy(int pixel);
    case (pixel)
      0, 1, 15: return -3;
      2, 14: return -2;
      3, 13: return -1;
      4, 12: return 0;
      5, 11: return 1;
      6, 10: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int outer_dx(int pixel);
    case (pixel)
      0, 10: return 0;
      1, 9: return 1;
      2, 8: return 2;
      3, 7: return 3;
      4, 5, 6: return 4;
      11, 19: return -1;
      12, 18: return -2;
      13, 17: return -3;
      default: return -4;
    endcase
  endfunction

  function automatic int outer_dy(int pixel);
    case (pixel)
      0, 1, 19: return -4;
      2, 18: return -3;
      3, 17: return -2;
      4, 16: return -1;
      5, 15: return 0;
      6, 14: return 1;
      7, 13: return 2;
      8, 12: return 3;
      default: return 4;
    endcase
  endfunction

  // ROW ALIGNMENT
  // Row A holds the window words in banks rotation and rotation + 1, row B in the other two.
  logic [127:0] row_a;
  logic [127:0] row_b;

  assign row_a = {dout[rotation + 2'd1], dout[rotation]};
  assign row_b = {dout[rotation + 2'd3], dout[rotation + 2'd2]};

  // COLUMN OFFSET
  // Column x + dx is byte (x - 4) mod 8 + 4 + dx of the two-word row.
  logic [2:0] first_byte;

  assign first_byte = {~x[2], x[1:0]};

  // KEYS OF COLUMNS X - 4 TO X + 4
  logic [8:0][6:0] key_a;
  logic [8:0][6:0] key_b;

  for (genvar column = 0; column < 9; column++) begin : g_column
    logic [3:0] index;
    logic [7:0] pixel_a;
    logic [7:0] pixel_b;
    logic       column_ok;
    logic [7:0] local_column;
    logic [6:0] age_a;
    logic [6:0] age_b;
    logic       live_a;
    logic       live_b;

    assign index = {1'b0, first_byte} + 4'(column);
    assign pixel_a = row_a[8*index +: 8];
    assign pixel_b = row_b[8*index +: 8];
    assign local_column = {1'b0, x} + 8'(column) - 8'd4;
    assign column_ok = (local_column <= 8'd87);

    assign age_a = stamp - pixel_a[6:0];
    assign age_b = stamp - pixel_b[6:0];
    assign live_a = row_a_ok && column_ok && (pixel_a[7] == pol) && !age_a[6];
    assign live_b = row_b_ok && column_ok && (pixel_b[7] == pol) && !age_b[6];

    // A pixel that is not live ranks as age 64, the oldest possible.
    assign key_a[column] = live_a ? age_a : 7'd64;
    assign key_b[column] = live_b ? age_b : 7'd64;
  end

  // RING REGISTERS
  // Each row of the window arrives in one step, so its ring pixels share a gated clock.
  logic [4:0] step_clock;

  for (genvar group = 0; group < 5; group++) begin : g_gate
    adige_clock_gate u_gate (
      .clk     (clk),
      .enable  (valid && (step == 3'(group))),
      .test_en (scan_en),
      .gclk    (step_clock[group])
    );
  end

  for (genvar pixel = 0; pixel < 16; pixel++) begin : g_inner
    localparam int DX = inner_dx(pixel);
    localparam int DY = inner_dy(pixel);
    localparam int GROUP = (DY < 0) ? DY + 4 : DY;

    logic [6:0] value;

    always_ff @(posedge step_clock[GROUP]) begin
      value <= (DY < 0) ? key_a[DX + 4] : key_b[DX + 4];
    end

    assign inner_key[pixel] = value;
  end

  for (genvar pixel = 0; pixel < 20; pixel++) begin : g_outer
    localparam int DX = outer_dx(pixel);
    localparam int DY = outer_dy(pixel);
    localparam int GROUP = (DY < 0) ? DY + 4 : DY;

    logic [6:0] value;

    always_ff @(posedge step_clock[GROUP]) begin
      value <= (DY < 0) ? key_a[DX + 4] : key_b[DX + 4];
    end

    assign outer_key[pixel] = value;
  end

endmodule
