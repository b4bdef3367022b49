// In-order merge of partition results with the order queue, and the tagged event output.
module adige_merge
  import adige_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ORDER QUEUE HEAD
  input  logic         queue_empty,
  input  order_entry_t queue_head,
  output logic         queue_pop,
  output logic         order_return,

  // PARTITION RESULTS
  input  logic [3:0]   res_valid,
  input  logic [3:0]   res_corner,
  output logic [3:0]   res_credit,

  // CORNERS TO THE SEGMENT UNIT
  input  logic         merge_hold,
  input  logic         corner_full,
  output logic         corner_push,
  output corner_t      corner_data,

  // TAGGED EVENT PORT
  output logic         ev_out_valid,
  output logic [33:0]  ev_out_data,
  input  logic         ev_out_ready,
  output logic         event_taken,
  output logic         corner_taken
);

  // RESULT ARRIVAL
  logic [3:0] near_valid;
  logic [3:0] near_corner;
  logic [3:0] arrived_valid;
  logic [3:0] arrived_corner;

  // RESULT BUFFERS
  logic [3:0]      result_pop;
  logic [3:0]      result_ready;
  logic [3:0]      result_head;

  // MERGE
  logic        head_has_result;
  logic        head_corner;
  logic        skid_ready;
  logic [33:0] tagged_word;
  logic [3:0]  credit_east;
  logic [3:0]  credit_west;

  // WEST PAIR LONG HAUL
  // Results of u_part0 and u_part2 cross the block in one registered stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= '0;
      near_corner <= '0;
    end else begin
      near_valid <= res_valid & 4'b0101;
      near_corner <= res_corner & 4'b0101;
    end
  end

  assign arrived_valid = near_valid | (res_valid & 4'b1010);
  assign arrived_corner = near_corner | (res_corner & 4'b1010);

  // RESULT BUFFERS
  for (genvar d = 0; d < 4; d++) begin : g_result
    logic [3:0] corner_bits;
    logic [1:0] write_ptr;
    logic [1:0] read_ptr;
    logic [2:0] count;

    assign result_ready[d] = (count != 3'd0);
    assign result_head[d] = corner_bits[read_ptr];
    assign result_pop[d] = queue_pop && !queue_head.invalid && (queue_head.owner == 2'(d));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        corner_bits <= '0;
        write_ptr <= '0;
        read_ptr <= '0;
        count <= '0;
      end else begin
        if (arrived_valid[d]) begin
          corner_bits[write_ptr] <= arrived_corner[d];
          write_ptr <= write_ptr + 2'd1;
        end
        if (result_pop[d]) begin
          read_ptr <= read_ptr + 2'd1;
        end
        count <= count + {2'b0, arrived_valid[d]} - {2'b0, result_pop[d]};
      end
    end
  end

  // HEAD DECISION
  assign head_has_result = queue_head.invalid || result_ready[queue_head.owner];
  assign head_corner = !queue_head.invalid && result_head[queue_head.owner];
  assign queue_pop = !queue_empty && head_has_result && skid_ready && !merge_hold && !(head_corner && corner_full);
  assign tagged_word = {head_corner, queue_head.invalid, queue_head.word};

  assign corner_push = queue_pop && head_corner;
  assign corner_data.time_effective = queue_head.time_effective;
  assign corner_data.y = queue_head.word[17:9];
  assign corner_data.x = queue_head.word[8:0];

  // OUTPUT BUFFER
  adige_skid #(
    .WIDTH (34)
  ) u_out_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (queue_pop),
    .in_data   (tagged_word),
    .in_ready  (skid_ready),
    .out_valid (ev_out_valid),
    .out_data  (ev_out_data),
    .out_ready (ev_out_ready)
  );

  // TRANSFERS AT THE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_taken <= 1'b0;
      corner_taken <= 1'b0;
    end else begin
      event_taken <= ev_out_ready ? ev_out_valid : 1'b0;
      corner_taken <= ev_out_ready ? (ev_out_valid && ev_out_data[33]) : 1'b0;
    end
  end

  // CREDIT RETURNS
  // The west pair gets one more stage for the way back across the block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_return <= 1'b0;
      credit_east <= '0;
      credit_west <= '0;
    end else begin
      order_return <= queue_pop;
      credit_east <= result_pop;
      credit_west <= credit_east & 4'b0101;
    end
  end

  assign res_credit = credit_west | (credit_east & 4'b1010);

endmodule
