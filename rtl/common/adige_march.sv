// March C- engine and BIST enable sequencer for a group of SRAM macros.
module adige_march #(
  parameter int ADDR_BITS = 10,
  parameter int MACROS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        bist_req,
  input  logic                        func_idle,
  output logic                        mem_bist_en,
  output logic                        func_hold,
  output logic                        bist_men,
  output logic                        bist_wen,
  output logic                        bist_ren,
  output logic [ADDR_BITS-1:0]        bist_addr,
  output logic [63:0]                 bist_din,
  output logic [63:0]                 bist_bm,
  input  logic [MACROS-1:0][63:0]     dout,
  output logic                        done,
  output logic [MACROS-1:0]           fail,
  output logic                        exit_pulse
);

  localparam logic [ADDR_BITS-1:0] LAST_ADDR = '1;

  typedef enum logic [3:0] {
    FUNC,
    DRAIN,
    ENTER,
    SETTLE,
    RUN,
    FLUSH,
    FINISHED,
    LEAVE,
    RESUME
  } state_t;

  state_t                 state;
  logic [2:0]             element;       // 0 to 5, the March C- elements in order
  logic                   second;        // second operation of a two-operation element
  logic [ADDR_BITS-1:0]   address;
  logic [1:0]             flush_count;
  logic                   data_bit;
  logic                   check_1;
  logic                   check_2;
  logic                   expect_1;
  logic                   expect_2;

  // CURRENT OPERATION
  logic two_ops;
  logic down;
  logic op_read;
  logic op_value;
  logic op_last_of_word;
  logic word_last;
  logic march_last;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign op_read = (element != 3'd0) && !second;
  assign op_value = op_read ? !element[0] : element[0];
  assign op_last_of_word = !two_ops || second;
  assign word_last = down ? (address == '0) : (address == LAST_ADDR);
  assign march_last = (element == 3'd5) && word_last;

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FUNC;
      func_hold <= 1'b0;
      exit_pulse <= 1'b0;
      done <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      flush_count <= '0;
    end else begin
      exit_pulse <= 1'b0;
      case (state)
        FUNC: begin
          if (bist_req) begin
            func_hold <= 1'b1;
            done <= 1'b0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!bist_req) begin
            func_hold <= 1'b0;
            state <= FUNC;
          end else if (func_idle) begin
            state <= ENTER;
          end
        end

        ENTER: begin
          if (!bist_req) begin
            func_hold <= 1'b0;
            state <= FUNC;
          end else begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          if (!bist_req) begin
            state <= LEAVE;
          end else begin
            element <= '0;
            second <= 1'b0;
            address <= '0;
            state <= RUN;
          end
        end

        RUN: begin
          if (!bist_req) begin
            state <= LEAVE;
          end else if (op_last_of_word && march_last) begin
            flush_count <= 2'd2;
            state <= FLUSH;
          end else if (!op_last_of_word) begin
            second <= 1'b1;
          end else if (word_last) begin
            second <= 1'b0;
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDR : '0;
          end else begin
            second <= 1'b0;
            address <= down ? address - 1'b1 : address + 1'b1;
          end
        end

        FLUSH: begin
          if (!bist_req) begin
            state <= LEAVE;
          end else if (flush_count == 2'd0) begin
            done <= 1'b1;
            state <= FINISHED;
          end else begin
            flush_count <= flush_count - 2'd1;
          end
        end

        FINISHED: begin
          if (!bist_req) begin
            state <= LEAVE;
          end
        end

        LEAVE: begin
          state <= RESUME;
        end

        RESUME: begin
          func_hold <= 1'b0;
          exit_pulse <= 1'b1;
          state <= FUNC;
        end

        default: begin
          state <= FUNC;
        end
      endcase
    end
  end

  // PORT SELECT
  // Cleared synchronously, so that a reset in mid-march also leaves the macros idle on the edges
  // before and after A_BIST_EN falls: the access registers clear at once, the select one edge later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_bist_en <= 1'b0;
    end else if ((state == ENTER) && bist_req) begin
      mem_bist_en <= 1'b1;
    end else if (state == LEAVE) begin
      mem_bist_en <= 1'b0;
    end
  end

  // ACCESS REGISTERS
  logic issue;

  assign issue = (state == RUN) && bist_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      data_bit <= 1'b0;
    end else begin
      bist_men <= issue;
      bist_wen <= issue && !op_read;
      bist_ren <= issue && op_read;
      bist_addr <= address;
      data_bit <= op_value;
    end
  end

  assign bist_din = {64{data_bit}};
  assign bist_bm = '1;

  // READ CHECK
  // A read issued at edge n is in the wrappers' capture flops after edge n + 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      check_1 <= bist_ren;
      check_2 <= check_1;
      expect_1 <= data_bit;
      expect_2 <= expect_1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if ((state == FUNC) && bist_req) begin
      fail <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (check_2 && (dout[m] != {64{expect_2}})) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

endmodule
