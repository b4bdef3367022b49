// Register port on reg_clk, passing each transfer to the clk domain by a four-phase handshake.
module adige_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // HOST SIDE
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  output logic        xfer_req,
  output logic        xfer_we,
  output logic [7:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE = 2'd0,
    PORT_WAIT = 2'd1,
    PORT_DONE = 2'd2
  } port_state_t;

  port_state_t state;
  logic        ack_seen;
  logic        ack_sync_rst_n;

  // ACKNOWLEDGE SYNCHRONISER
  // A core reset clears the acknowledge on its way in, so a transfer caught
  // by rst_n waits and is made again on the register file after reset.
  assign ack_sync_rst_n = rst_n && core_rst_n;

  adige_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (ack_sync_rst_n),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  // TRANSFER SEQUENCE
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      xfer_req <= 1'b0;
      xfer_we <= 1'b0;
      xfer_addr <= '0;
      xfer_wdata <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (reg_req && !ack_seen) begin
            xfer_req <= 1'b1;
            xfer_we <= reg_we;
            xfer_addr <= reg_addr;
            xfer_wdata <= reg_wdata;
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_seen) begin
            xfer_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= xfer_we ? 32'd0 : xfer_rdata;
            state <= PORT_DONE;
          end
        end
        PORT_DONE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            state <= PORT_IDLE;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

endmodule
