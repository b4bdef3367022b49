// Event input register, time decision and dispatch to the four partitions.
module adige_ingress
  import adige_top_pkg::*;
#(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic               clk,
  input  logic               rst_n,

  // EVENT PORT
  input  logic               ev_in_valid,
  input  logic [31:0]        ev_in_data,
  output logic               ev_in_ready,

  // CONTROL
  input  logic               accept_enable,
  input  logic [2:0]         slice_applied,
  input  logic [15:0]        tick_applied,
  input  logic               force_break,
  input  logic               break_set,
  input  logic               break_release,
  output logic               break_waiting,
  output logic               ingress_empty,
  output logic               order_empty,
  output logic               parts_quiet,

  // TIME
  output logic [12:0]        time_base,
  output logic [12:0]        time_oldest,
  output logic [6:0]         time_now,

  // ORDER QUEUE
  input  logic               queue_empty,
  input  logic [12:0]        queue_head_time,
  input  logic               order_return,
  output logic               queue_push,
  output order_entry_t       queue_data,

  // PARTITIONS
  input  logic [3:0]         part_credit,
  input  logic [3:0]         part_idle,
  output logic [3:0]         part_valid,
  output logic [3:0][6:0]    part_x,
  output logic [3:0][8:0]    part_y,
  output logic [3:0]         part_pol,
  output logic [3:0][6:0]    part_stamp,
  output logic [3:0]         part_copy
);

  localparam int ORDER_BITS = $clog2(QUEUE_DEPTH) + 1;
  localparam logic [ORDER_BITS-1:0] ORDER_FULL = ORDER_BITS'(QUEUE_DEPTH);
  localparam logic [2:0] PART_CREDITS = 3'd4;
  localparam logic [2:0] QUIET_CYCLES = 3'd7;   // a partition's idle flag is trusted this long after a send
  localparam int GUARD_INTERVAL = 3400;         // cycles between two samples of time_now
  localparam int GUARD_SAMPLES = 5;

  // SKID REGISTER
  logic        port_valid;
  logic [31:0] port_word;
  logic        skid_valid;
  logic [31:0] skid_word;
  logic        skid_next_valid;
  logic        accepted;
  logic        source_valid;
  logic [31:0] source_word;
  logic        load;

  // LOCAL CONFIGURATION
  logic [2:0]  slice;
  logic [15:0] tick_cycles;
  logic        slice_settled;

  // DECODE
  logic [12:0]     source_t;
  logic [8:0]      source_x;
  logic [8:0]      source_y;
  logic            source_invalid;
  logic [1:0]      source_owner;
  logic [3:0]      source_want;
  logic [3:0]      source_copy;
  logic [3:0][6:0] source_x_local;

  // TIME DECISION
  logic        break_pending;
  logic [12:0] base_register;
  logic        base_catch_up;   // the event in the input register moved the base
  logic [15:0] prescale;
  logic        tick;
  logic [12:0] slice_mask;
  logic [12:0] high_mask;
  logic [12:0] base_next_high;
  logic [12:0] base_prev_high;
  logic [6:0]  base_stamp;
  logic [6:0]  source_stored;
  logic [31:0] low_hit;
  logic [31:0] same_forward;
  logic [31:0] same_late;
  logic [31:0] next_forward;
  logic [31:0] prev_late;
  logic [31:0] same_edge_forward;
  logic [31:0] next_edge_forward;
  logic [31:0] same_edge_late;
  logic [31:0] prev_edge_late;
  logic        edge_forward;   // 16 stored ticks ahead, decided by the finer bits
  logic        edge_late;      // 16 stored ticks behind, decided by the finer bits
  logic        fine_ahead;     // finer bits at or above the base's
  logic        fine_behind;    // finer bits at or below the base's
  logic        stored_forward;
  logic        stored_late;
  logic        count_hold;
  logic        high_same;
  logic        high_next;
  logic        high_prev;
  logic        forward;
  logic        late;
  logic        same_tick;
  logic        source_break;
  logic        use_base;
  logic        advance;

  // SWEEP GUARD
  logic [11:0]                   guard_count;
  logic [GUARD_SAMPLES-1:0][6:0] guard_sample;
  logic [6:0]                    guard_time;    // time_now 13,600 to 17,000 cycles ago
  logic [6:0]                    guard_lead;    // T past the guard time, stored ticks
  logic                          guard_stale;
  logic [6:0]                    guard_reach;   // event stamp past the guard time
  logic                          guard_forward;

  // INPUT REGISTER
  logic            in_valid;
  logic [31:0]     in_word;
  logic            in_invalid;
  logic [1:0]      in_owner;
  logic            in_use_base;   // late or invalid event, which takes the base time
  logic [12:0]     in_base_time;
  logic [6:0]      in_base_stamp;
  logic [6:0]      in_stored;
  logic [12:0]     in_time;
  logic [6:0]      in_stamp;
  logic            in_break;
  logic [3:0]      in_want;
  logic [3:0]      in_copy;
  logic [3:0][6:0] in_x;

  // DISPATCH
  logic                  go;
  logic [3:0]            credit_ok;
  logic [3:0]            credit_return;
  logic [3:0][2:0]       credit_count;
  logic [3:0][2:0]       quiet_count;
  logic [3:0]            idle_seen;
  logic [ORDER_BITS-1:0] order_credit;

  // LONG HAUL TO THE EAST PAIR
  logic            haul_valid;
  order_entry_t    haul_entry;
  logic [6:0]      haul_stamp;
  logic [1:0]      far_valid;   // index f serves u_part(2f+1)
  logic [1:0]      far_copy;
  logic [1:0][6:0] far_x;

  logic [12:0] oldest;

  function automatic logic [6:0] stored_stamp(input logic [12:0] value, input logic [2:0] shift);
    return 7'(value >> shift);
  endfunction

  // SKID AND SOURCE SELECT
  // The register file sits in the east strip, so its values are copied here
  // before they reach the time decision. Events wait until the copy of SLICE
  // has settled, which takes one cycle after a change that the sequencer
  // applies with the ingress empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice <= 3'd2;
      tick_cycles <= '0;
    end else begin
      slice <= slice_applied;
      tick_cycles <= tick_applied;
    end
  end

  assign slice_settled = (slice == slice_applied);

  // The event word is registered at the pins, and the time decision starts
  // from that register. ready falls for the cycle after each transfer, so a
  // word that the input register cannot take yet always finds the skid
  // register empty. The sensor sends at most one word every two cycles.
  assign accepted = ev_in_valid && ev_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_word <= '0;
    end else begin
      port_valid <= accepted;
      port_word <= ev_in_data;
    end
  end

  assign source_valid = skid_valid || port_valid;
  assign source_word = skid_valid ? skid_word : port_word;
  assign load = source_valid && (!in_valid || go);
  assign skid_next_valid = skid_valid ? !load : (port_valid && !load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_word <= '0;
      ev_in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_next_valid;
      if (port_valid && !skid_valid && !load) begin
        skid_word <= port_word;
      end
      ev_in_ready <= accept_enable && slice_settled && !skid_next_valid && !accepted;
    end
  end

  // OWNER AND NEIGHBOUR DECODE
  // Partition d keeps local columns 0 to 87, which are sensor columns
  // 80d - 4 to 80d + 83, so an event goes to every d whose window holds it.
  assign source_x = source_word[8:0];
  assign source_y = source_word[17:9];
  assign source_t = source_word[31:19];
  assign source_invalid = (source_x > 9'd319) || (source_y > 9'd319);

  always_comb begin
    if (source_x < 9'd80) begin
      source_owner = 2'd0;
    end else if (source_x < 9'd160) begin
      source_owner = 2'd1;
    end else if (source_x < 9'd240) begin
      source_owner = 2'd2;
    end else begin
      source_owner = 2'd3;
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic [9:0] local_column;
      local_column = {1'b0, source_x} + 10'd4 - 10'(80 * d);
      source_want[d] = !source_invalid && (local_column < 10'd88);
      source_copy[d] = source_want[d] && (source_owner != 2'(d));
      source_x_local[d] = local_column[6:0];
    end
  end

  // TIME DECISION
  // The port leaves about half a cycle, so the stored-tick difference is never
  // formed. The bits above the five low stored bits are compared for equality
  // with the base and with the base one step of 32 either side, and the five
  // low bits select from masks that are prepared from the base alone.
  assign slice_mask = 13'h1fff << slice;
  assign high_mask = 13'h1fff << ({1'b0, slice} + 4'd5);
  assign base_next_high = (time_base + (13'd32 << slice)) & high_mask;
  assign base_prev_high = (time_base - (13'd32 << slice)) & high_mask;
  assign base_stamp = stored_stamp(time_base, slice);

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [5:0] offset;
      offset = 6'(k) - {1'b0, base_stamp[4:0]};
      same_forward[k] = !offset[5] && (offset <= 6'd16);
      same_late[k] = offset[5] && (offset >= 6'd48);
      next_forward[k] = offset[5] && (offset <= 6'd48);
      prev_late[k] = !offset[5] && (offset >= 6'd16);
      same_edge_forward[k] = (offset == 6'd16);
      next_edge_forward[k] = (offset == 6'd48);
      same_edge_late[k] = (offset == 6'd48);
      prev_edge_late[k] = (offset == 6'd16);
    end
  end

  assign source_stored = stored_stamp(source_t, slice);
  assign low_hit = 32'd1 << source_stored[4:0];
  assign high_same = ((source_t & high_mask) == (time_base & high_mask));
  assign high_next = ((source_t & high_mask) == base_next_high);
  assign high_prev = ((source_t & high_mask) == base_prev_high);

  assign stored_forward = (high_same && ((low_hit & same_forward) != '0)) || (high_next && ((low_hit & next_forward) != '0));
  assign stored_late = (high_same && ((low_hit & same_late) != '0)) || (high_prev && ((low_hit & prev_late) != '0));
  assign edge_forward = (high_same && ((low_hit & same_edge_forward) != '0)) || (high_next && ((low_hit & next_edge_forward) != '0));
  assign edge_late = (high_same && ((low_hit & same_edge_late) != '0)) || (high_prev && ((low_hit & prev_edge_late) != '0));
  assign same_tick = high_same && (source_stored[4:0] == base_stamp[4:0]);
  assign fine_ahead = ((source_t & ~slice_mask) >= (time_base & ~slice_mask));
  assign fine_behind = ((source_t & ~slice_mask) <= (time_base & ~slice_mask));

  // The window is 16 stored ticks counted in sensor ticks, so the finer bits
  // decide at both ends and within the base's own stored tick.
  assign forward = (stored_forward && !edge_forward && !same_tick) || (edge_forward && fine_behind) || (same_tick && fine_ahead);
  assign late = (stored_late && !edge_late) || (edge_late && fine_ahead) || (same_tick && !fine_ahead);

  // SWEEP GUARD
  // The oldest sample of time_now is older than any sweep visit, so an effective stamp 64 or more past
  // it could read an expired byte as new and makes a break. Once T itself gets that far the sweep may
  // have misread the surface already, so the next event is a break whatever its stamp. T gains at most
  // one stored tick per cycle, so its difference is caught before it wraps. The stamp's difference
  // runs beside the window masks and meets them only in the last gate.
  assign guard_time = guard_sample[GUARD_SAMPLES-1];
  assign guard_lead = base_stamp - guard_time;
  assign guard_stale = guard_lead[6];
  assign guard_reach = source_stored - guard_time;
  assign guard_forward = forward && guard_reach[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_count <= '0;
      guard_sample <= '0;
    end else if (break_set) begin
      guard_count <= '0;
      guard_sample <= {GUARD_SAMPLES{stored_stamp(in_word[31:19], slice)}};
    end else if (guard_count == 12'(GUARD_INTERVAL - 1)) begin
      guard_count <= '0;
      guard_sample <= {guard_sample[GUARD_SAMPLES-2:0], time_now};
    end else begin
      guard_count <= guard_count + 12'd1;
    end
  end

  assign source_break = !source_invalid && (break_pending || guard_stale || guard_forward || !(forward || late));
  assign use_base = source_invalid || (late && !source_break);
  assign advance = !source_invalid && !source_break && forward;

  // TIME BASE
  // An event that moves the base is written to it one cycle later, and the
  // base is read through the input register meanwhile, so the event port
  // reaches no flop of the base. The count stops while an event waits at the
  // port or in the port and skid registers, so back-pressure at the outputs
  // never makes a waiting event late. It also stops during a break, so the refill and the
  // sweep after it run at the break event's own time.
  assign count_hold = ev_in_valid || port_valid || skid_valid || break_waiting;
  assign tick = (tick_cycles != 16'd0) && !count_hold && (prescale >= tick_cycles - 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
    end else if (tick || (tick_cycles == 16'd0) || break_set || base_catch_up) begin
      prescale <= '0;
    end else if (count_hold) begin
      prescale <= prescale;
    end else begin
      prescale <= prescale + 16'd1;
    end
  end

  assign time_base = base_catch_up ? in_word[31:19] : base_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_register <= '0;
      base_catch_up <= 1'b0;
    end else begin
      base_catch_up <= load && advance;
      if (break_set || base_catch_up) begin
        base_register <= in_word[31:19];
      end else if (tick) begin
        base_register <= base_register + 13'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_pending <= 1'b1;
    end else if (force_break) begin
      break_pending <= 1'b1;
    end else if (load && !source_invalid) begin
      break_pending <= 1'b0;
    end else if (guard_stale && !break_waiting) begin
      break_pending <= 1'b1;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_word <= '0;
      in_invalid <= 1'b0;
      in_owner <= '0;
      in_use_base <= 1'b0;
      in_base_time <= '0;
      in_base_stamp <= '0;
      in_stored <= '0;
      in_break <= 1'b0;
      in_want <= '0;
      in_copy <= '0;
      in_x <= '0;
    end else if (load) begin
      in_valid <= 1'b1;
      in_word <= source_word;
      in_invalid <= source_invalid;
      in_owner <= source_owner;
      in_use_base <= use_base;
      in_base_time <= time_base;
      in_base_stamp <= base_stamp;
      in_stored <= source_stored;
      in_break <= source_break;
      in_want <= source_want;
      in_copy <= source_copy;
      in_x <= source_x_local;
    end else begin
      if (go) begin
        in_valid <= 1'b0;
      end
      if (break_release) begin
        in_break <= 1'b0;
      end
    end
  end

  assign in_time = in_use_base ? in_base_time : in_word[31:19];
  assign in_stamp = in_use_base ? in_base_stamp : in_stored;
  assign break_waiting = in_valid && in_break;

  // CREDITS
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      credit_ok[d] = !in_want[d] || (credit_count[d] != 3'd0);
    end
  end

  assign go = in_valid && !in_break && (order_credit != '0) && (&credit_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      idle_seen <= '0;
      for (int d = 0; d < 4; d++) begin
        credit_count[d] <= PART_CREDITS;
        quiet_count[d] <= '0;
      end
      order_credit <= ORDER_FULL;
    end else begin
      credit_return <= part_credit;
      idle_seen <= part_idle;
      for (int d = 0; d < 4; d++) begin
        credit_count[d] <= credit_count[d] - {2'b0, go && in_want[d]} + {2'b0, credit_return[d]};
        if (go && in_want[d]) begin
          quiet_count[d] <= QUIET_CYCLES;
        end else if (quiet_count[d] != 3'd0) begin
          quiet_count[d] <= quiet_count[d] - 3'd1;
        end
      end
      order_credit <= order_credit - ORDER_BITS'(go) + ORDER_BITS'(order_return);
    end
  end

  always_comb begin
    parts_quiet = !go;
    for (int d = 0; d < 4; d++) begin
      if ((credit_count[d] != PART_CREDITS) || !idle_seen[d] || (quiet_count[d] != 3'd0)) begin
        parts_quiet = 1'b0;
      end
    end
  end

  assign ingress_empty = !port_valid && !skid_valid && !in_valid && !haul_valid;
  assign order_empty = (order_credit == ORDER_FULL);

  // LONG HAUL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      haul_valid <= 1'b0;
      haul_entry <= '0;
      haul_stamp <= '0;
      far_valid <= '0;
      far_copy <= '0;
      far_x <= '0;
    end else begin
      haul_valid <= go;
      for (int f = 0; f < 2; f++) begin
        far_valid[f] <= go && in_want[2 * f + 1];
      end
      if (go) begin
        haul_entry.time_effective <= in_time;
        haul_entry.owner <= in_owner;
        haul_entry.invalid <= in_invalid;
        haul_entry.word <= in_word;
        haul_stamp <= in_stamp;
        for (int f = 0; f < 2; f++) begin
          far_copy[f] <= in_copy[2 * f + 1];
          far_x[f] <= in_x[2 * f + 1];
        end
      end
    end
  end

  assign queue_push = haul_valid;
  assign queue_data = haul_entry;

  // PARTITION PORTS
  // The west pair is served from the input register and the east pair from
  // the long haul, so only the west pair's valid passes through logic.
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      part_valid[2 * f] = go && in_want[2 * f];
      part_x[2 * f] = in_x[2 * f];
      part_y[2 * f] = in_word[17:9];
      part_pol[2 * f] = in_word[18];
      part_stamp[2 * f] = in_stamp;
      part_copy[2 * f] = in_copy[2 * f];
      part_valid[2 * f + 1] = far_valid[f];
      part_x[2 * f + 1] = far_x[f];
      part_y[2 * f + 1] = haul_entry.word[17:9];
      part_pol[2 * f + 1] = haul_entry.word[18];
      part_stamp[2 * f + 1] = haul_stamp;
      part_copy[2 * f + 1] = far_copy[f];
    end
  end

  // OLDEST TIME IN FLIGHT
  // Effective times never decrease in acceptance order, so the oldest event
  // is the first one found from the queue head back to the input register.
  always_comb begin
    if (!queue_empty) begin
      oldest = queue_head_time;
    end else if (haul_valid) begin
      oldest = haul_entry.time_effective;
    end else if (in_valid && !in_break) begin
      oldest = in_time;
    end else begin
      oldest = time_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_oldest <= '0;
      time_now <= '0;
    end else begin
      time_oldest <= oldest;
      time_now <= stored_stamp(oldest, slice);
    end
  end

endmodule
