// Background sweep of one surface bank, rewriting expired pixels in idle bank cycles.
module adige_part_sweep #(
  parameter int WORDS = 960
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        bank_free,
  input  logic [6:0]  time_now,
  input  logic [63:0] dout,
  input  logic        event_write,
  input  logic [9:0]  event_addr,
  input  logic [7:0]  event_lanes,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [7:0]  request_byte,
  output logic [7:0]  request_lanes
);

  typedef enum logic [2:0] {
    READ,
    WAIT_MACRO,
    WAIT_CAPTURE,
    CHECK,
    WRITE
  } state_t;

  state_t     state;
  logic [9:0] address;
  logic [6:0] read_time;
  logic [7:0] expired_held;
  logic [7:0] taken;          // bytes written by events since the read

  // EXPIRED BYTES
  // A byte has expired when its age against the time of the read is 64 or more.
  logic [7:0] expired;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [6:0] age;

    assign age = read_time - dout[8*lane +: 7];
    assign expired[lane] = age[6];
  end

  logic [7:0] lanes;
  logic       granted;
  logic       last_word;

  assign lanes = ((state == CHECK) ? expired : expired_held) & ~taken;
  assign request_addr = address;
  assign request_write = (state == CHECK) || (state == WRITE);
  assign request_byte = {1'b0, read_time ^ 7'h40};
  assign request_lanes = lanes;
  assign granted = request && bank_free;
  assign last_word = (address == 10'(WORDS - 1));

  always_comb begin
    case (state)
      READ: request = enable;
      CHECK: request = enable && (lanes != '0);
      WRITE: request = enable && (lanes != '0);
      default: request = 1'b0;
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READ;
      address <= '0;
    end else if (!enable) begin
      state <= READ;
    end else begin
      case (state)
        READ: begin
          if (granted) begin
            state <= WAIT_MACRO;
          end
        end

        WAIT_MACRO: begin
          state <= WAIT_CAPTURE;
        end

        WAIT_CAPTURE: begin
          state <= CHECK;
        end

        CHECK, WRITE: begin
          if (granted || (lanes == '0)) begin
            state <= READ;
            address <= last_word ? '0 : address + 10'd1;
          end else begin
            state <= WRITE;
          end
        end

        default: begin
          state <= READ;
        end
      endcase
    end
  end

  // WRITE-BACK MASK
  // An event that writes the word between the read and the write-back keeps its own byte.
  always_ff @(posedge clk) begin
    if ((state == READ) && granted) begin
      read_time <= time_now;
      taken <= '0;
    end else if (event_write && (event_addr == address)) begin
      taken <= taken | event_lanes;
    end
    if (state == CHECK) begin
      expired_held <= expired;
    end
  end

endmodule
