// Flop queue with one clock gate per entry and the oldest entry held in a register of its own.
module adige_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic                        head_valid;
  logic [PTR_BITS-1:0]         write_ptr;
  logic [DEPTH-1:0]            read_select;   // one-hot, so no bit of it loads more than one word
  logic [WIDTH-1:0]            stored_head;
  logic [PTR_BITS:0]           count;
  logic                        stored_any;
  logic                        to_head;
  logic                        to_store;
  logic                        from_store;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // ROUTING
  // A push goes straight to the head register when nothing older is waiting
  // behind it, otherwise to the store, which refills the head on a pop.
  assign stored_any = (count != '0);
  assign to_head = push && (!head_valid || (pop && !stored_any));
  assign to_store = push && !to_head;
  assign from_store = pop && stored_any;

  assign empty = !head_valid;
  assign full = (count == DEPTH[PTR_BITS:0]);

  // HEAD REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
    end else begin
      if (to_head) begin
        head <= push_data;
      end else if (from_store) begin
        head <= stored_head;
      end
      head_valid <= to_head || stored_any || (head_valid && !pop);
    end
  end

  // STORE POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (to_store) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (from_store) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (to_store && !from_store) begin
        count <= count + 1'b1;
      end else if (from_store && !to_store) begin
        count <= count - 1'b1;
      end
    end
  end

  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_head = stored_head | (entries[i] & {WIDTH{read_select[i]}});
    end
  end

  // STORE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] value;

    adige_clock_gate u_gate (
      .clk     (clk),
      .enable  (to_store && (write_ptr == i[PTR_BITS-1:0])),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

endmodule
