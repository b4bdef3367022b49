// Single-port 1024 x 64 SRAM macro with its BIST port and a registered read port.
module adige_sram_1024x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        test_mode
);

  logic        macro_men;
  logic        macro_bist_men;
  logic [63:0] macro_dout;

  // Scan shifts random values through the drivers, so both enables are held off
  assign macro_men = men & ~test_mode;
  assign macro_bist_men = bist_men & ~test_mode;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // READ CAPTURE
  // The macro's clock-to-output takes most of the cycle, so A_DOUT goes straight into a flop.
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
