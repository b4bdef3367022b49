`timescale 1ns / 1ps

module x_reset_tb;

  // CLOCKS
  logic clk = 0;
  logic reg_clk = 0;
  logic tck = 0;

  always #5 clk = ~clk;
  always #20 reg_clk = ~reg_clk;
  always #25 tck = ~tck;

  // PORTS
  logic         rst_n;
  logic         reg_rst_n;
  logic         trst_n;
  logic         ev_in_valid = 0;
  logic [31:0]  ev_in_data = '0;
  logic         ev_in_ready;
  logic         ev_out_valid;
  logic [33:0]  ev_out_data;
  logic         ev_out_ready = 1;
  logic         seg_out_valid;
  logic [135:0] seg_out_data;
  logic         seg_out_ready = 1;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tms = 1;
  logic         tdi = 0;
  logic         tdo;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  adige_top dut (.*);

  int unknown_cycles = 0;
  int checked_cycles = 0;
  bit checking = 0;

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ((^{ev_in_ready, ev_out_valid, seg_out_valid, reg_ack, tdo}) === 1'bx) begin
        if (unknown_cycles < 5) begin
          $display("unknown control output at %0t: ev_in_ready %b ev_out_valid %b seg_out_valid %b reg_ack %b tdo %b",
                   $time, ev_in_ready, ev_out_valid, seg_out_valid, reg_ack, tdo);
        end
        unknown_cycles++;
      end
    end
  end

  // SEQUENCE
  // The resets are asserted from the first instant, released, and the outputs
  // are then watched through the fill, a few events and a register read.
  initial begin
    $timeformat(-9, 0, " ns", 0);
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1;
      reg_rst_n = 1;
      trst_n = 1;
    end else begin
      rst_n = 0;
      reg_rst_n = 0;
      trst_n = 0;
    end
    #400;
    rst_n = 1;
    reg_rst_n = 1;
    trst_n = 1;
    repeat (8) @(posedge clk);
    checking = 1;

    repeat (3000) @(posedge clk);

    for (int index = 0; index < 8; index++) begin
      @(negedge clk);
      ev_in_valid = 1;
      ev_in_data = {13'd100 + 13'(index), 1'b0, 9'd100, 9'(100 + 3 * index)};
      @(posedge clk);
      while (!ev_in_ready) begin
        @(posedge clk);
      end
    end
    @(negedge clk);
    ev_in_valid = 0;

    @(negedge reg_clk);
    reg_addr = 8'h00;
    reg_req = 1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    reg_req = 0;

    repeat (500) @(posedge clk);
    checking = 0;

    if (unknown_cycles == 0) begin
      $display("x-reset: %0d clk cycles after reset, no control output unknown", checked_cycles);
      $display("X-RESET PASS");
    end else begin
      $display("x-reset: %0d of %0d clk cycles with an unknown control output", unknown_cycles, checked_cycles);
      $display("X-RESET FAIL");
    end
    $finish;
  end

  initial begin
    #120000;
    $display("x-reset: watchdog");
    $display("X-RESET FAIL");
    $finish;
  end

endmodule
