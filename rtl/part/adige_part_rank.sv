// Rank matrix of one ring, a set of comparator columns per cycle.
module adige_part_rank #(
  parameter int PIXELS = 20,
  parameter int COLUMNS = 20,
  parameter int PASSES = 1
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   capture,
  input  logic                   load,
  input  logic                   pass,
  input  logic [PIXELS-1:0][6:0] key,
  output logic [PIXELS-1:0][4:0] rank
);

  // Column c compares pixel c in the first pass, and pixel WIDTH + c in the second, with every pixel of the ring.
  localparam int WIDTH = (COLUMNS < PIXELS) ? COLUMNS : PIXELS;

  // KEY REGISTERS
  // The keys are held here, beside the comparators, so the window's registers drive one flop per bit and
  // the wire from the window has a cycle of its own. They load one cycle ahead of the first pass.
  // keep gives the flops this name, where synthesis would take column_key, its alias in one pass.
  logic                              key_clock;
  (* keep *) logic [PIXELS-1:0][6:0] held_key;

  adige_clock_gate u_key_gate (
    .clk     (clk),
    .enable  (capture),
    .test_en (scan_en),
    .gclk    (key_clock)
  );

  always_ff @(posedge key_clock) begin
    held_key <= key;
  end

  // COLUMN OPERANDS
  logic [WIDTH-1:0][6:0] column_key;
  logic [WIDTH-1:0][4:0] column_index;
  logic [WIDTH-1:0]      column_used;

  for (genvar column = 0; column < WIDTH; column++) begin : g_column
    localparam int SECOND = WIDTH + column;

    if (PASSES > 1) begin : g_two
      if (SECOND < PIXELS) begin : g_paired
        assign column_key[column] = pass ? held_key[SECOND] : held_key[column];
      end else begin : g_single
        assign column_key[column] = held_key[column];
      end
      assign column_index[column] = pass ? 5'(SECOND) : 5'(column);
      assign column_used[column] = !pass || (SECOND < PIXELS);
    end else begin : g_one
      assign column_key[column] = held_key[column];
      assign column_index[column] = 5'(column);
      assign column_used[column] = 1'b1;
    end
  end

  // ROW COUNTS
  logic [PIXELS-1:0][4:0] count;

  for (genvar row = 0; row < PIXELS; row++) begin : g_row
    logic [WIDTH-1:0] hit;

    for (genvar column = 0; column < WIDTH; column++) begin : g_hit
      assign hit[column] = column_used[column] && (column_index[column] != 5'(row)) && (column_key[column] <= held_key[row]);
    end

    logic [4:0] total;

    always_comb begin
      total = '0;
      for (int column = 0; column < WIDTH; column++) begin
        total = total + 5'(hit[column]);
      end
    end

    assign count[row] = total;
  end

  // RANK REGISTERS
  logic rank_clock;

  adige_clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (scan_en),
    .gclk    (rank_clock)
  );

  if (PASSES > 1) begin : g_accumulate
    always_ff @(posedge rank_clock) begin
      for (int row = 0; row < PIXELS; row++) begin
        rank[row] <= (pass ? rank[row] : 5'd0) + count[row];
      end
    end
  end else begin : g_direct
    always_ff @(posedge rank_clock) begin
      rank <= count;
    end
  end

endmodule
