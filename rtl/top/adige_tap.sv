// IEEE 1149.1 test access port with the scan and BIST select registers.
module adige_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // TEST CONTROL
  output logic        test_mode,
  output logic        bist_sel,
  input  logic [18:0] bist_status
);

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  // INSTRUCTIONS
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_SCAN_SEL    = 4'b0010;
  localparam logic [3:0]  IR_BIST_SEL    = 4'b0011;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [31:0] IDCODE         = 32'h1AD1_C001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr;
  logic [18:0] status_seen;
  logic        done_settled;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // BIST STATUS FROM CLK
  // Every bit has its own synchroniser. Done passes one more stage, so the
  // fail bits, which settle before done rises, are stable once done is seen.
  adige_sync #(
    .WIDTH (19)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_status),
    .q     (status_seen)
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      done_settled <= 1'b0;
    end else begin
      done_settled <= status_seen[0];
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= '0;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          ir <= IR_IDCODE;
        end
        CAPTURE_IR: begin
          ir_shift <= IR_CAPTURE;
        end
        SHIFT_IR: begin
          ir_shift <= {tdi, ir_shift[3:1]};
        end
        UPDATE_IR: begin
          ir <= ir_shift;
        end
        default: begin
        end
      endcase
    end
  end

  // DATA REGISTERS
  // One shift register serves every instruction, entered at the top bit of
  // the selected length.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:      dr <= IDCODE;
        IR_SCAN_SEL:    dr <= {31'd0, test_mode};
        IR_BIST_SEL:    dr <= {31'd0, bist_sel};
        IR_BIST_STATUS: dr <= {13'd0, status_seen[18:1], done_settled};
        default:        dr <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:      dr <= {tdi, dr[31:1]};
        IR_BIST_STATUS: dr <= {13'd0, tdi, dr[18:1]};
        default:        dr <= {31'd0, tdi};
      endcase
    end
  end

  // SELECT REGISTERS
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      test_mode <= 1'b0;
      bist_sel <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
      bist_sel <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_SCAN_SEL) begin
        test_mode <= dr[0];
      end
      if (ir == IR_BIST_SEL) begin
        bist_sel <= dr[0];
      end
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
