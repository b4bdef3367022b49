// Counts the duty and toggles of every SRAM's enables over the first BIST run of the bench.
module bist_activity;

  localparam int MACROS = 18;
  localparam int PINS = 7;

  adige_tb bench ();

  // MACRO PINS
  // One bit per macro, in the order of the BIST_STATUS fail bits.
  logic [MACROS-1:0] pin_value [PINS];
  string macro_level [MACROS];
  string macro_name [MACROS];
  string pin_name [PINS] = '{"A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_MEN", "A_WEN", "A_REN"};

`define BIST_ACTIVITY_TAP(index, level, instance, path) \
  assign pin_value[0][index] = path.A_BIST_EN; \
  assign pin_value[1][index] = path.A_BIST_MEN; \
  assign pin_value[2][index] = path.A_BIST_WEN; \
  assign pin_value[3][index] = path.A_BIST_REN; \
  assign pin_value[4][index] = path.A_MEN; \
  assign pin_value[5][index] = path.A_WEN; \
  assign pin_value[6][index] = path.A_REN; \
  initial begin \
    macro_level[index] = level; \
    macro_name[index] = instance; \
  end

  `BIST_ACTIVITY_TAP(0, "u_part0", "u_bank0.u_macro", bench.dut.u_part0.u_bank0.u_macro)
  `BIST_ACTIVITY_TAP(1, "u_part0", "u_bank1.u_macro", bench.dut.u_part0.u_bank1.u_macro)
  `BIST_ACTIVITY_TAP(2, "u_part0", "u_bank2.u_macro", bench.dut.u_part0.u_bank2.u_macro)
  `BIST_ACTIVITY_TAP(3, "u_part0", "u_bank3.u_macro", bench.dut.u_part0.u_bank3.u_macro)
  `BIST_ACTIVITY_TAP(4, "u_part1", "u_bank0.u_macro", bench.dut.u_part1.u_bank0.u_macro)
  `BIST_ACTIVITY_TAP(5, "u_part1", "u_bank1.u_macro", bench.dut.u_part1.u_bank1.u_macro)
  `BIST_ACTIVITY_TAP(6, "u_part1", "u_bank2.u_macro", bench.dut.u_part1.u_bank2.u_macro)
  `BIST_ACTIVITY_TAP(7, "u_part1", "u_bank3.u_macro", bench.dut.u_part1.u_bank3.u_macro)
  `BIST_ACTIVITY_TAP(8, "u_part2", "u_bank0.u_macro", bench.dut.u_part2.u_bank0.u_macro)
  `BIST_ACTIVITY_TAP(9, "u_part2", "u_bank1.u_macro", bench.dut.u_part2.u_bank1.u_macro)
  `BIST_ACTIVITY_TAP(10, "u_part2", "u_bank2.u_macro", bench.dut.u_part2.u_bank2.u_macro)
  `BIST_ACTIVITY_TAP(11, "u_part2", "u_bank3.u_macro", bench.dut.u_part2.u_bank3.u_macro)
  `BIST_ACTIVITY_TAP(12, "u_part3", "u_bank0.u_macro", bench.dut.u_part3.u_bank0.u_macro)
  `BIST_ACTIVITY_TAP(13, "u_part3", "u_bank1.u_macro", bench.dut.u_part3.u_bank1.u_macro)
  `BIST_ACTIVITY_TAP(14, "u_part3", "u_bank2.u_macro", bench.dut.u_part3.u_bank2.u_macro)
  `BIST_ACTIVITY_TAP(15, "u_part3", "u_bank3.u_macro", bench.dut.u_part3.u_bank3.u_macro)
  `BIST_ACTIVITY_TAP(16, "top", "u_seg_lo.u_macro", bench.dut.u_seg_lo.u_macro)
  `BIST_ACTIVITY_TAP(17, "top", "u_seg_hi.u_macro", bench.dut.u_seg_hi.u_macro)

`undef BIST_ACTIVITY_TAP

  // COUNTS OVER THE WINDOW
  // The window runs from the first edge with any A_BIST_EN high to the first
  // edge after that with every one low again. Each macro is counted only from
  // its first to its last cycle with A_BIST_MEN high, because the two segment
  // macros finish long before the banks. The figures are then those of all 18
  // macros running at once.
  localparam int BIST_MEN_PIN = 1;
  longint window_cycles = 0;
  longint run_cycles [MACROS];
  longint pending_cycles [MACROS];
  longint high_count [PINS][MACROS];
  longint toggle_count [PINS][MACROS];
  longint pending_high [PINS][MACROS];
  longint pending_toggles [PINS][MACROS];
  logic [MACROS-1:0] last_value [PINS];
  bit started [MACROS];
  bit in_window = 0;

  initial begin
    for (int macro = 0; macro < MACROS; macro++) begin
      run_cycles[macro] = 0;
      pending_cycles[macro] = 0;
      started[macro] = 0;
      for (int pin = 0; pin < PINS; pin++) begin
        high_count[pin][macro] = 0;
        toggle_count[pin][macro] = 0;
        pending_high[pin][macro] = 0;
        pending_toggles[pin][macro] = 0;
      end
    end
  end

  always @(posedge bench.clk) begin
    if (!in_window && |pin_value[0] === 1'b1) begin
      in_window = 1;
      $display("ACTIVITY window_start_ns %0d", longint'($realtime));
    end
    if (in_window) begin
      if (pin_value[0] === '0) begin
        report();
        $finish;
      end
      window_cycles++;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (pin_value[BIST_MEN_PIN][macro] === 1'b1)
          started[macro] = 1;
        if (!started[macro])
          continue;
        pending_cycles[macro]++;
        for (int pin = 0; pin < PINS; pin++) begin
          if (pin_value[pin][macro] === 1'b1)
            pending_high[pin][macro]++;
          if (pending_cycles[macro] + run_cycles[macro] > 1 && pin_value[pin][macro] !== last_value[pin][macro])
            pending_toggles[pin][macro]++;
        end
        if (pin_value[BIST_MEN_PIN][macro] === 1'b1) begin
          run_cycles[macro] += pending_cycles[macro];
          pending_cycles[macro] = 0;
          for (int pin = 0; pin < PINS; pin++) begin
            high_count[pin][macro] += pending_high[pin][macro];
            toggle_count[pin][macro] += pending_toggles[pin][macro];
            pending_high[pin][macro] = 0;
            pending_toggles[pin][macro] = 0;
          end
        end
      end
      for (int pin = 0; pin < PINS; pin++)
        last_value[pin] = pin_value[pin];
    end
  end

  // REPORT
  // Duty is the share of cycles high, activity the transitions per clk cycle,
  // both over the macro's own run.
  task automatic report();
    $display("ACTIVITY window_end_ns %0d", longint'($realtime));
    $display("ACTIVITY window_cycles %0d", window_cycles);
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("ACTIVITY run %s %s %0d", macro_level[macro], macro_name[macro], run_cycles[macro]);
      for (int pin = 0; pin < PINS; pin++) begin
        $display("ACTIVITY pin %s %s %s %.5f %.5f", macro_level[macro], macro_name[macro], pin_name[pin],
                 real'(high_count[pin][macro]) / run_cycles[macro], real'(toggle_count[pin][macro]) / run_cycles[macro]);
      end
    end
    $display("ACTIVITY end");
  endtask

  // NO BIST SEEN
  final begin
    if (!in_window)
      $display("ACTIVITY no BIST window seen");
  end

endmodule
