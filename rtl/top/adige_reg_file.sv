// Register file and event counters on clk, served by the register port through a four-phase handshake.
module adige_reg_file (
  input  logic        clk,
  input  logic        rst_n,

  // HANDSHAKE FROM THE REGISTER PORT
  input  logic        xfer_req,
  input  logic        xfer_we,
  input  logic [7:0]  xfer_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] xfer_wdata,   // no register is wider than 16 bits
  // verilator lint_on UNUSEDSIGNAL
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,

  // CONFIGURATION
  output logic [15:0] tick_cycles,
  output logic [2:0]  slice_applied,
  output logic [15:0] arc_applied,
  output logic [12:0] seg_age,
  output logic [6:0]  seg_min,
  output logic        flush_request,
  output logic        config_pending,
  output logic        config_write_soon,
  output logic        slice_changed,
  input  logic        config_apply,

  // STATUS AND COUNTS
  input  logic [12:0] time_base,
  input  logic        event_taken,
  input  logic        corner_taken,
  input  logic        segment_taken,
  input  logic        break_taken,
  input  logic        status_fill,
  input  logic        status_bist,
  input  logic        status_flush
);

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CTRL     = 8'h01;
  localparam logic [7:0] ADDR_TICK     = 8'h02;
  localparam logic [7:0] ADDR_SLICE    = 8'h03;
  localparam logic [7:0] ADDR_ARC      = 8'h04;
  localparam logic [7:0] ADDR_SEG_AGE  = 8'h05;
  localparam logic [7:0] ADDR_SEG_MIN  = 8'h06;
  localparam logic [7:0] ADDR_TIME     = 8'h07;
  localparam logic [7:0] ADDR_EVENTS   = 8'h08;
  localparam logic [7:0] ADDR_CORNERS  = 8'h09;
  localparam logic [7:0] ADDR_SEGMENTS = 8'h0A;
  localparam logic [7:0] ADDR_BREAKS   = 8'h0B;
  localparam logic [7:0] ADDR_STATUS   = 8'h0C;

  localparam logic [31:0] BLOCK_ID = 32'hAD1C_0001;

  // HANDSHAKE
  logic        req_seen;
  logic        staged;
  logic        command_we;
  logic [7:0]  command_addr;
  logic [15:0] command_wdata;
  logic        write;
  logic [2:0]  slice_written;
  logic [31:0] read_value;

  // REGISTERS
  logic [2:0]  slice;
  logic [15:0] arc;
  logic [31:0] count_events;
  logic [31:0] count_corners;
  logic [31:0] count_segments;
  logic [31:0] count_breaks;

  adige_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (req_seen)
  );

  // The command fields are held by the port until the acknowledge, so they
  // are taken one cycle after the synchronised request and used the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
      command_we <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
      xfer_ack <= 1'b0;
      xfer_rdata <= '0;
    end else begin
      staged <= 1'b0;
      if (req_seen && !xfer_ack && !staged) begin
        staged <= 1'b1;
        command_we <= xfer_we;
        command_addr <= xfer_addr;
        command_wdata <= xfer_wdata[15:0];
      end
      if (staged) begin
        xfer_ack <= 1'b1;
        xfer_rdata <= command_we ? 32'd0 : read_value;
      end else if (!req_seen) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  assign write = staged && command_we;
  assign config_write_soon = write && ((command_addr == ADDR_ARC) || (command_addr == ADDR_SLICE));
  assign flush_request = write && (command_addr == ADDR_CTRL) && command_wdata[0];
  assign slice_written = (command_wdata[2:0] > 3'd6) ? 3'd6 : command_wdata[2:0];

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_cycles <= '0;
      slice <= 3'd2;
      arc <= 16'h8463;
      seg_age <= 13'd2048;
      seg_min <= 7'd2;
    end else if (write) begin
      case (command_addr)
        ADDR_TICK: begin
          tick_cycles <= command_wdata[15:0];
        end
        ADDR_SLICE: begin
          slice <= slice_written;
        end
        ADDR_ARC: begin
          arc <= command_wdata[15:0];
        end
        ADDR_SEG_AGE: begin
          seg_age <= command_wdata[12:0];
        end
        ADDR_SEG_MIN: begin
          seg_min <= command_wdata[6:0];
        end
        default: begin
        end
      endcase
    end
  end

  // APPLIED COPIES
  // ARC and SLICE reach the datapath only once the events accepted before
  // the write have left the partitions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_applied <= 3'd2;
      arc_applied <= 16'h8463;
      config_pending <= 1'b0;
      slice_changed <= 1'b0;
    end else begin
      if (config_apply) begin
        slice_applied <= slice;
        arc_applied <= arc;
        config_pending <= 1'b0;
        slice_changed <= 1'b0;
      end
      if (config_write_soon) begin
        config_pending <= 1'b1;
      end
      if (write && (command_addr == ADDR_SLICE) && (slice_written != slice)) begin
        slice_changed <= 1'b1;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_events <= '0;
      count_corners <= '0;
      count_segments <= '0;
      count_breaks <= '0;
    end else begin
      count_events <= count_events + 32'(event_taken);
      count_corners <= count_corners + 32'(corner_taken);
      count_segments <= count_segments + 32'(segment_taken);
      count_breaks <= count_breaks + 32'(break_taken);
    end
  end

  // READ SELECT
  always_comb begin
    case (command_addr)
      ADDR_ID:       read_value = BLOCK_ID;
      ADDR_TICK:     read_value = {16'd0, tick_cycles};
      ADDR_SLICE:    read_value = {29'd0, slice};
      ADDR_ARC:      read_value = {16'd0, arc};
      ADDR_SEG_AGE:  read_value = {19'd0, seg_age};
      ADDR_SEG_MIN:  read_value = {25'd0, seg_min};
      ADDR_TIME:     read_value = {19'd0, time_base};
      ADDR_EVENTS:   read_value = count_events;
      ADDR_CORNERS:  read_value = count_corners;
      ADDR_SEGMENTS: read_value = count_segments;
      ADDR_BREAKS:   read_value = count_breaks;
      ADDR_STATUS:   read_value = {29'd0, status_flush, status_bist, status_fill};
      default:       read_value = 32'd0;
    endcase
  end

endmodule
