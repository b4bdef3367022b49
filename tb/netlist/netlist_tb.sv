// Scan shift and TAP-driven BIST on the gate-level netlists of adige_top and adige_part.
`timescale 1ns / 1ps

module netlist_tb;

  localparam int CHAINS = 16;
  localparam int PROBE_FLUSH = 64;         // tck cycles, longer than any register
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

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("error at %0t: %s", $realtime, text);
  endfunction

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

  task automatic shift_ir(input int length, input logic [31:0] code);
    bit out;
    tap_cycle(1, 0, out);
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    tap_cycle(0, 0, out);
    for (int i = 0; i < length; i++)
      tap_cycle(i == length - 1, code[i], out);
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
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

  // HAND-OFF SEQUENCES
  // Each sequence of tap_registers.json comes as strings of TMS and TDI,
  // one character a tck cycle, and TDO as seen, with x where it is free.
  function automatic string sequence_arg(input string name);
    string value;
    if (!$value$plusargs({name, "=%s"}, value)) begin
      fail($sformatf("no +%s given", name));
      return "";
    end
    return value;
  endfunction

  task automatic play(input string name, output string seen);
    string tms;
    string tdi;
    bit out;
    tms = sequence_arg({name, "_tms"});
    tdi = sequence_arg({name, "_tdi"});
    seen = "";
    if (tms.len() != tdi.len())
      fail($sformatf("%s: %0d TMS and %0d TDI bits", name, tms.len(), tdi.len()));
    for (int i = 0; i < tms.len() && i < tdi.len(); i++) begin
      tap_cycle(tms[i] == "1", tdi[i] == "1", out);
      seen = {seen, out ? "1" : "0"};
    end
  endtask

  task automatic play_checked(input string name);
    string seen;
    string expected;
    play(name, seen);
    expected = sequence_arg({name, "_tdo"});
    if (expected.len() != seen.len()) begin
      fail($sformatf("%s: %0d TDO bits expected for %0d cycles", name, expected.len(), seen.len()));
      return;
    end
    for (int i = 0; i < seen.len(); i++)
      if (expected[i] != "x" && expected[i] != seen[i]) begin
        fail($sformatf("%s: TDO is %s, expected %s", name, seen, expected));
        return;
      end
  endtask

  task automatic tap_start();
    trst_n = 0;
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1;
    play_checked("tap_reset");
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
    tap_start();
    core_reset();
    repeat (4) @(posedge clk);
    play_checked("tap_enter_scan");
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
  int status_at;
  int status_length;

  task automatic read_status(output logic [31:0] status);
    string seen;
    play("tap_read_status", seen);
    status = '0;
    for (int i = 0; i < status_length && status_at + i < seen.len(); i++)
      status[i] = seen[status_at + i] == "1";
  endtask

  task automatic bist_test();
    int expected_bit = 0;
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] again;
    realtime start;
    int cycles = 0;
    if (!$value$plusargs("tap_status_at=%d", status_at) || !$value$plusargs("tap_status_length=%d", status_length)) begin
      fail("no +tap_status_at or +tap_status_length given");
      return;
    end
    if ($value$plusargs("expect_fail=%d", expected_bit)) ;
    expected = 32'd1;
    if (expected_bit != 0)
      expected[expected_bit] = 1'b1;

    tap_start();
    core_reset();
    play_checked("tap_read_idcode");
    read_status(status);
    if (status[0] !== 1'b0)
      fail($sformatf("BIST_STATUS is %h before any BIST", status));

    play_checked("tap_start_bist");
    start = $realtime;
    do begin
      repeat (BIST_POLL) @(posedge clk);
      read_status(status);
      cycles = int'(($realtime - start) / 10.0);
    end while (status[0] !== 1'b1 && cycles < BIST_TIMEOUT);

    if (status[0] !== 1'b1)
      fail($sformatf("BIST not done after %0d cycles", cycles));
    else if (status !== expected)
      fail($sformatf("BIST_STATUS is %h, expected %h (fail bits %b)", status[18:0], expected[18:0], status[18:1]));
    $display("BIST_STATUS %h after about %0d clk cycles", status[18:0], cycles);
    summary = $sformatf("BIST_STATUS %h after about %0d clk cycles, expected %h", status[18:0], cycles, expected[18:0]);

    // The result must stay through leaving BIST mode.
    play_checked("tap_leave_bist");
    read_status(again);
    if (again !== status)
      fail($sformatf("BIST_STATUS changed to %h after BIST_SEL 0", again[18:0]));
  endtask

  // TAP PROBE
  // The hand-off generator learns the TAP from the netlist with these two
  // tests, which use the standard state sequences alone. A register's length
  // is the number of shifts that a single one takes from TDI to TDO.
  task automatic measure(input bit ir, output int length, output logic [31:0] captured);
    bit out;
    int seen_at = -1;
    captured = '0;
    tap_cycle(1, 0, out);
    if (ir)
      tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    tap_cycle(0, 0, out);
    for (int i = 0; i < 3 * PROBE_FLUSH; i++) begin
      tap_cycle(0, i == PROBE_FLUSH, out);
      if (i < 32)
        captured[i] = out;
      if (i > PROBE_FLUSH && out && seen_at < 0)
        seen_at = i;
    end
    tap_cycle(1, 0, out);
    tap_cycle(1, 0, out);
    tap_cycle(0, 0, out);
    length = seen_at < 0 ? 0 : seen_at - PROBE_FLUSH;
  endtask

  task automatic tap_probe_test();
    int ir_length;
    int length;
    logic [31:0] ir_capture;
    logic [31:0] captured;
    logic [31:0] again;
    tap_reset();
    core_reset();
    measure(0, length, captured);
    $display("PROBE reset length=%0d capture=%h", length, captured & ((64'd1 << length) - 1));
    measure(1, ir_length, ir_capture);
    $display("PROBE ir length=%0d capture=%h", ir_length, ir_capture & ((64'd1 << ir_length) - 1));
    if (ir_length < 1 || ir_length > 8) begin
      fail($sformatf("instruction register of length %0d", ir_length));
      return;
    end
    for (int code = 0; code < (1 << ir_length); code++) begin
      shift_ir(ir_length, code);
      measure(0, length, captured);
      captured &= (64'd1 << length) - 1;
      // Ones are shifted in, and the register is captured again: a register
      // that keeps what was shifted in reads back ones.
      shift_ir(ir_length, code);
      shift_dr(length, '1, again);
      shift_dr(length, '0, again);
      again &= (64'd1 << length) - 1;
      $display("PROBE dr code=%0d length=%0d capture=%h after_ones=%h", code, length, captured, again);
      repeat (4) @(posedge clk);
    end
    summary = $sformatf("instruction register of %0d bits", ir_length);
  endtask

  task automatic bist_probe_test();
    int ir_length;
    int ir_select;
    int ir_status;
    logic [31:0] status;
    logic [31:0] captured;
    realtime start;
    int cycles = 0;
    int previous = 0;
    if (!$value$plusargs("ir_length=%d", ir_length) || !$value$plusargs("ir_bist_sel=%d", ir_select)
        || !$value$plusargs("ir_bist_status=%d", ir_status) || !$value$plusargs("status_length=%d", status_length)) begin
      fail("no +ir_length, +ir_bist_sel, +ir_bist_status or +status_length given");
      return;
    end
    tap_reset();
    core_reset();
    shift_ir(ir_length, ir_select);
    shift_dr(1, 1, captured);
    start = $realtime;
    // The status is read back to back, so that done is seen within one read
    // of its rise.
    shift_ir(ir_length, ir_status);
    do begin
      previous = cycles;
      shift_dr(status_length, '0, status);
      cycles = int'(($realtime - start) / 10.0);
    end while (status[0] !== 1'b1 && cycles < BIST_TIMEOUT);
    status &= (64'd1 << status_length) - 1;
    $display("PROBE bist status=%h cycles=%0d previous=%0d", status, cycles, previous);
    summary = $sformatf("BIST_STATUS %h after about %0d clk cycles", status, cycles);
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
    end else if (test_name == "tap_probe") begin
      tap_probe_test();
    end else if (test_name == "bist_probe") begin
      bist_probe_test();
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
