// Core sequencer for the fill after reset, time breaks, configuration changes and BIST mode.
module adige_control (
  input  logic            clk,
  input  logic            rst_n,

  // INGRESS
  input  logic            break_waiting,
  input  logic            ingress_empty,
  input  logic            order_empty,
  input  logic            parts_quiet,
  output logic            accept_enable,
  output logic            force_break,
  output logic            break_set,
  output logic            break_release,

  // REGISTER FILE
  input  logic            config_pending,
  input  logic            config_write_soon,
  input  logic            slice_changed,
  output logic            config_apply,
  output logic            status_fill,
  output logic            status_bist,

  // SEGMENT UNIT
  input  logic            seg_idle,
  input  logic            seg_clearing,
  input  logic            seg_flushing,
  output logic            clear_request,
  output logic            break_flush,

  // PARTITIONS
  input  logic [3:0]      part_fill_busy,
  input  logic [3:0]      part_bist_done,
  input  logic [3:0][3:0] part_bist_fail,
  output logic            time_fill,
  output logic            part_bist_en,

  // SEGMENT MACRO BIST
  input  logic            march_bist_en,
  input  logic            march_hold,
  input  logic            march_done,
  input  logic [1:0]      march_fail,
  output logic            march_req,

  // TAP
  input  logic            bist_sel,
  output logic [18:0]     bist_status
);

  typedef enum logic [3:0] {
    CTRL_START        = 4'd0,
    CTRL_FILL         = 4'd1,
    CTRL_RUN          = 4'd2,
    CTRL_BREAK_WAIT   = 4'd3,
    CTRL_BREAK_SETTLE = 4'd4,
    CTRL_CONFIG       = 4'd5,
    CTRL_BIST_DRAIN   = 4'd6,
    CTRL_BIST_RUN     = 4'd7,
    CTRL_BIST_EXIT    = 4'd8,
    CTRL_BREAK_FLUSH  = 4'd9
  } ctrl_state_t;

  // The partitions answer a request through their own port registers, so
  // busy and done flags are ignored for this many cycles after a request.
  localparam logic [3:0] GUARD_CYCLES = 4'd15;
  localparam logic [3:0] SETTLE_CYCLES = 4'd3;

  ctrl_state_t     state;
  logic [3:0]      wait_count;
  logic            fill_for_break;
  logic            bist_sel_seen;
  logic [1:0]      bist_settle;
  logic            bist_armed;
  logic            bist_request;
  logic [3:0]      fill_busy_seen;
  logic [3:0]      bist_done_seen;
  logic [3:0][3:0] bist_fail_seen;
  logic            march_idle;

  // BIST REQUEST
  // A request still standing after rst_n must be withdrawn and set again
  // before BIST runs, because rst_n ends BIST mode. The synchroniser reads 0
  // for its first cycles after reset, so arming waits for it to settle.
  adige_sync #(
    .WIDTH (1)
  ) u_bist_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_sel),
    .q     (bist_sel_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_settle <= '0;
      bist_armed <= 1'b0;
    end else if (bist_settle != 2'd3) begin
      bist_settle <= bist_settle + 2'd1;
    end else if (!bist_sel_seen) begin
      bist_armed <= 1'b1;
    end
  end

  assign bist_request = bist_sel_seen && bist_armed;

  // PARTITION FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_busy_seen <= '0;
      bist_done_seen <= '0;
      bist_fail_seen <= '0;
    end else begin
      fill_busy_seen <= part_fill_busy;
      bist_done_seen <= part_bist_done;
      bist_fail_seen <= part_bist_fail;
    end
  end

  assign march_idle = !march_bist_en && !march_hold;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CTRL_START;
      wait_count <= GUARD_CYCLES;
      fill_for_break <= 1'b0;
      force_break <= 1'b0;
      break_set <= 1'b0;
      break_release <= 1'b0;
      config_apply <= 1'b0;
      clear_request <= 1'b0;
      break_flush <= 1'b0;
      time_fill <= 1'b0;
      part_bist_en <= 1'b0;
      march_req <= 1'b0;
      bist_status <= '0;
    end else begin
      force_break <= 1'b0;
      break_set <= 1'b0;
      break_release <= 1'b0;
      config_apply <= 1'b0;
      clear_request <= 1'b0;
      break_flush <= 1'b0;
      time_fill <= 1'b0;
      if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end

      case (state)
        CTRL_START: begin
          if ((wait_count == 4'd0) && march_idle && parts_quiet) begin
            time_fill <= 1'b1;
            clear_request <= 1'b1;
            fill_for_break <= 1'b0;
            wait_count <= GUARD_CYCLES;
            state <= CTRL_FILL;
          end
        end

        CTRL_FILL: begin
          if ((wait_count == 4'd0) && (fill_busy_seen == 4'd0) && !seg_clearing) begin
            break_release <= fill_for_break;
            state <= CTRL_RUN;
          end
        end

        // The waiting event keeps its flag for the cycle of the release.
        CTRL_RUN: begin
          if (break_waiting && !break_release) begin
            state <= CTRL_BREAK_WAIT;
          end else if (config_pending) begin
            state <= CTRL_CONFIG;
          end else if (bist_request) begin
            state <= CTRL_BIST_DRAIN;
          end
        end

        // Segment records end at a break, released as by a flush, before T moves.
        CTRL_BREAK_WAIT: begin
          if (order_empty && parts_quiet) begin
            break_flush <= 1'b1;
            wait_count <= GUARD_CYCLES;
            state <= CTRL_BREAK_FLUSH;
          end
        end

        CTRL_BREAK_FLUSH: begin
          if ((wait_count == 4'd0) && !seg_flushing && seg_idle) begin
            break_set <= 1'b1;
            wait_count <= SETTLE_CYCLES;
            state <= CTRL_BREAK_SETTLE;
          end
        end

        // T is loaded and reaches time_now two cycles later.
        CTRL_BREAK_SETTLE: begin
          if (wait_count == 4'd0) begin
            time_fill <= 1'b1;
            fill_for_break <= 1'b1;
            wait_count <= GUARD_CYCLES;
            state <= CTRL_FILL;
          end
        end

        CTRL_CONFIG: begin
          if (break_waiting) begin
            state <= CTRL_BREAK_WAIT;
          end else if (ingress_empty && parts_quiet) begin
            config_apply <= 1'b1;
            force_break <= slice_changed;
            state <= CTRL_RUN;
          end
        end

        // Leaving before the macros switch still ends BIST mode, so the next event is a break.
        CTRL_BIST_DRAIN: begin
          if (!bist_request) begin
            force_break <= 1'b1;
            state <= CTRL_RUN;
          end else if (break_waiting) begin
            state <= CTRL_BREAK_WAIT;
          end else if (ingress_empty && order_empty && parts_quiet && seg_idle) begin
            part_bist_en <= 1'b1;
            march_req <= 1'b1;
            bist_status <= '0;
            wait_count <= GUARD_CYCLES;
            state <= CTRL_BIST_RUN;
          end
        end

        CTRL_BIST_RUN: begin
          if (wait_count == 4'd0) begin
            bist_status[0] <= bist_status[0] || ((&bist_done_seen) && march_done);
            bist_status[18:1] <= bist_status[18:1] | {march_fail, bist_fail_seen};
          end
          if (!bist_request) begin
            part_bist_en <= 1'b0;
            march_req <= 1'b0;
            wait_count <= GUARD_CYCLES;
            state <= CTRL_BIST_EXIT;
          end
        end

        CTRL_BIST_EXIT: begin
          if ((wait_count == 4'd0) && march_idle && parts_quiet) begin
            time_fill <= 1'b1;
            clear_request <= 1'b1;
            force_break <= 1'b1;
            fill_for_break <= 1'b0;
            wait_count <= GUARD_CYCLES;
            state <= CTRL_FILL;
          end
        end

        default: begin
          state <= CTRL_START;
        end
      endcase
    end
  end

  // OUTPUTS
  assign accept_enable = (state == CTRL_RUN) && !config_pending && !config_write_soon && !bist_request;
  assign status_fill = (state == CTRL_START) || (state == CTRL_FILL) || (state == CTRL_BREAK_SETTLE) || (fill_busy_seen != 4'd0);
  assign status_bist = (state == CTRL_BIST_DRAIN) || (state == CTRL_BIST_RUN) || (state == CTRL_BIST_EXIT);

endmodule
