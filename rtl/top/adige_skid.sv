// Two-entry output buffer whose ready input drives only the last select before the flops.
module adige_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;

  // NEXT STATE IF THE WORD IS TAKEN
  logic             take_out_valid;
  logic [WIDTH-1:0] take_out_data;

  // NEXT STATE IF THE WORD IS HELD
  logic             hold_out_valid;
  logic [WIDTH-1:0] hold_out_data;
  logic             hold_spare_valid;
  logic [WIDTH-1:0] hold_spare_data;

  assign in_ready = !spare_valid;
  assign push = in_valid && !spare_valid;

  // An empty output register takes the same branch either way, so out_ready
  // needs no qualifying gate in front of the select.
  always_comb begin
    take_out_valid = spare_valid || push;
    take_out_data = spare_valid ? spare_data : in_data;
    hold_out_valid = out_valid || push;
    hold_out_data = out_valid ? out_data : in_data;
    hold_spare_valid = spare_valid || (push && out_valid);
    hold_spare_data = (push && out_valid) ? in_data : spare_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else begin
      out_valid <= out_ready ? take_out_valid : hold_out_valid;
      out_data <= out_ready ? take_out_data : hold_out_data;
      spare_valid <= out_ready ? 1'b0 : hold_spare_valid;
      spare_data <= out_ready ? spare_data : hold_spare_data;
    end
  end

endmodule
