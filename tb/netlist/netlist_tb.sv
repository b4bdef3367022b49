// Scan shift and TAP-driven BIST on the gate-level netlists of adige_top and adige_part.
`timescale 1ns / 1ps

module netlist_tb;

  localparam int CHAINS = 16;
  localparam int MACROS = 18;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_SCAN_SEL    = 4'b0010;
  localparam logic [3:0]  IR_BIST_SEL    = 4'b0011;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1AD1_C001;
  localparam int BIST_TIMEOUT = 30000;     // clk cycles
  localparam int BIST_POLL = 250;          // clk cycles between status reads

  // CLOCKS
  // Shift runs clk in phase with reg_clk at 40 ns, as the tester does. The
  // period is chosen before the first edge, so that the two stay in phase.
  logic clk = 0;
  logic reg_clk = 0;
  logic tck = 0;

  initial begin
    realtime clk_half;
    clk_half = $test$plusargs("test=scan_shift") ? 20.0 : 5.0;
    forever #(clk_half) clk = ~clk;
  end

  always #20 reg_clk = ~reg_clk;
  always #25 tck = ~tck;

  // PORTS
  logic         rst_n = 0;
  logic         reg_rst_n = 0;
  logic         trst_n = 0;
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

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("error at %0t: %s", $realtime, text);
  endtask

  // TAP
  task automatic tap_cycle(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    bit out;
    trst_n = 0;
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1;
    repeat (5) tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
  endtask

  task automatic shift_ir(input logic [3:0] code);
    bit out;
    logic [3:0] captured;
    tap_cycle(1, 0, out);
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    tap_cycle(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    if (captured !== IR_CAPTURE)
      fail($sformatf("Capture-IR shifted out %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic shift_dr(input int length, input logic [31:0] data, output logic [31:0] captured);
    bit out;
    captured = '0;
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    tap_cycle(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data[i], out);
      captured[i] = out;
    end
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
  endtask

  task automatic tap_select(input logic [3:0] code, input bit value, input string name);
    logic [31:0] captured;
    shift_ir(code);
    shift_dr(1, {31'd0, value}, captured);
    shift_dr(1, {31'd0, value}, captured);
    if (captured[0] !== value)
      fail($sformatf("%s reads back %b after writing %b", name, captured[0], value));
  endtask

  task automatic check_idcode();
    logic [31:0] captured;
    shift_ir(IR_IDCODE);
    shift_dr(32, '0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE shifted out %h, expected %h", captured, IDCODE_VALUE));
  endtask

  task automatic read_bist_status(output logic [18:0] status);
    logic [31:0] captured;
    shift_ir(IR_BIST_STATUS);
    shift_dr(19, '0, captured);
    status = captured[18:0];
  endtask

  task automatic core_reset();
    rst_n = 0;
    reg_rst_n = 0;
    repeat (8) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1;
    reg_rst_n = 1;
  endtask

  // SCAN SHIFT
  int length [CHAINS];
  bit inverted [CHAINS];
  int bits_checked = 0;
  string summary = "";

  function automatic bit stream_bit(input int pattern, input int chain, input int cycle, input int walk_at);
    case (pattern)
      0: return 1'((cycle + chain) % 2);
      1: return cycle == walk_at;
      default: return 1'(((cycle * 1103515245 + chain * 12345 + 7) >> 13) % 2);
    endcase
  endfunction

  task automatic scan_pattern(input int pattern, input string name, input int longest);
    int cycles;
    int walk_at;
    int first_miss [CHAINS];
    int misses [CHAINS];
    int ones [CHAINS];
    int checked = 0;
    bit expected;
    walk_at = longest;
    cycles = 2 * longest + 16;
    for (int k = 0; k < CHAINS; k++) begin
      first_miss[k] = -1;
      misses[k] = 0;
      ones[k] = 0;
    end

    // Inputs change on the falling edge. The output seen before rising edge
    // t must be the bit that went in before edge t - length.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k]) begin
          expected = stream_bit(pattern, k, t - length[k], walk_at) ^ inverted[k];
          checked++;
          if (scan_out[k] !== expected) begin
            misses[k]++;
            if (first_miss[k] < 0)
              first_miss[k] = t;
          end
          if (scan_out[k] === 1'b1)
            ones[k]++;
        end
        scan_in[k] = stream_bit(pattern, k, t, walk_at);
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (misses[k] != 0)
        fail($sformatf("%s: chain %0d (length %0d) missed %0d bits, first at cycle %0d", name, k, length[k], misses[k], first_miss[k]));
      else if (pattern == 1 && ones[k] != 1)
        fail($sformatf("%s: chain %0d gave %0d ones", name, k, ones[k]));
    end
    $display("%s: %0d cycles, %0d output bits checked", name, cycles, checked);
    bits_checked += checked;
  endtask

  task automatic scan_shift_test();
    int longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k])) begin
        fail($sformatf("no +chain_length_%0d given", k));
        return;
      end
      inverted[k] = 0;
      if ($value$plusargs($sformatf("chain_inverted_%0d=%%d", k), inverted[k])) ;
      if (length[k] > longest)
        longest = length[k];
    end
    // Resets are released before the test mode is set, because SCAN_SEL
    // bypasses the reset synchronisers and scan needs the flops out of reset.
    tap_reset();
    core_reset();
    repeat (4) @(posedge clk);
    tap_select(IR_SCAN_SEL, 1, "SCAN_SEL");
    @(negedge clk);
    scan_en = 1;

    scan_pattern(0, "alternating", longest);
    scan_pattern(1, "walking one", longest);
    scan_pattern(2, "random", longest);
    scan_en = 0;
    summary = $sformatf("%0d chains of %0d to %0d flops, 3 patterns, %0d output bits checked",
                        CHAINS, length.min()[0], longest, bits_checked);
  endtask

  // BIST
  task automatic bist_test();
    int expected_bit = 0;
    logic [18:0] expected;
    logic [18:0] status;
    logic [18:0] again;
    realtime start;
    int cycles = 0;
    if ($value$plusargs("expect_fail=%d", expected_bit)) ;
    expected = 19'd1;
    if (expected_bit != 0)
      expected[expected_bit] = 1'b1;

    tap_reset();
    core_reset();
    check_idcode();
    read_bist_status(status);
    if (status[0] !== 1'b0)
      fail($sformatf("BIST_STATUS is %h before any BIST", status));

    tap_select(IR_BIST_SEL, 1, "BIST_SEL");
    start = $realtime;
    do begin
      repeat (BIST_POLL) @(posedge clk);
      read_bist_status(status);
      cycles = int'(($realtime - start) / 10.0);
    end while (status[0] !== 1'b1 && cycles < BIST_TIMEOUT);

    if (status[0] !== 1'b1)
      fail($sformatf("BIST not done after %0d cycles", cycles));
    else if (status !== expected)
      fail($sformatf("BIST_STATUS is %h, expected %h (fail bits %b)", status, expected, status[18:1]));
    $display("BIST_STATUS %h after about %0d clk cycles", status, cycles);
    summary = $sformatf("BIST_STATUS %h after about %0d clk cycles, expected %h", status, cycles, expected);

    // The result must stay through leaving BIST mode.
    tap_select(IR_BIST_SEL, 0, "BIST_SEL");
    read_bist_status(again);
    if (again !== status)
      fail($sformatf("BIST_STATUS changed to %h after BIST_SEL 0", again));
  endtask

  // SEQUENCE
  string test_name;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    if (test_name == "scan_shift") begin
      scan_shift_test();
    end else if (test_name == "bist") begin
      bist_test();
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end
    if (errors == 0)
      $display("NETLIST PASS %s: %s", test_name, summary);
    else
      $display("NETLIST FAIL %s: %0d errors %s", test_name, errors, summary);
    $finish;
  end

  initial begin
    #2ms;
    $display("NETLIST FAIL watchdog");
    $finish;
  end

endmodule
