`timescale 1ns / 1ps

module adige_tb;

    // LIMITS
    localparam int OPS_MAX = 32768;
    localparam int EV_MAX = 32768;
    localparam int SEG_MAX = 2048;
    localparam int ERROR_LIMIT = 10;
    localparam int DEADLINE_CYCLES = 4096;        // aged record out after the event that aged it
    localparam int DRAIN_TIMEOUT = 50000;
    localparam int REG_TIMEOUT = 3000;            // reg_clk cycles
    localparam int BIST_TIMEOUT = 60000;          // clk cycles
    localparam longint WATCHDOG_NS = 6000000;

    // OPERATION CODES
    localparam logic [7:0] OP_EVENT = 8'h01;
    localparam logic [7:0] OP_WRITE = 8'h02;
    localparam logic [7:0] OP_READ = 8'h03;
    localparam logic [7:0] OP_POLL = 8'h04;
    localparam logic [7:0] OP_DRAIN = 8'h05;
    localparam logic [7:0] OP_WAIT = 8'h06;
    localparam logic [7:0] OP_READY = 8'h07;
    localparam logic [7:0] OP_RESET = 8'h08;
    localparam logic [7:0] OP_BIST = 8'h09;
    localparam logic [7:0] OP_BIST_ABORT = 8'h0A;
    localparam logic [7:0] OP_MARK = 8'h0B;
    localparam logic [7:0] OP_SIDE_RESET = 8'h0C;
    localparam logic [7:0] OP_END = 8'hFF;

    // REGISTERS
    localparam logic [7:0] R_ID = 8'h00;
    localparam logic [7:0] R_CTRL = 8'h01;
    localparam logic [7:0] R_TICK_CYCLES = 8'h02;
    localparam logic [7:0] R_SLICE = 8'h03;
    localparam logic [7:0] R_ARC = 8'h04;
    localparam logic [7:0] R_SEG_AGE = 8'h05;
    localparam logic [7:0] R_SEG_MIN = 8'h06;
    localparam logic [7:0] R_TIME = 8'h07;
    localparam logic [7:0] R_EVENTS = 8'h08;
    localparam logic [7:0] R_CORNERS = 8'h09;
    localparam logic [7:0] R_SEGMENTS = 8'h0A;
    localparam logic [7:0] R_BREAKS = 8'h0B;
    localparam logic [7:0] R_STATUS = 8'h0C;
    localparam logic [31:0] ID_VALUE = 32'hAD1C0001;
    localparam logic [31:0] IDCODE_VALUE = 32'h1AD1C001;
    localparam logic [31:0] SEG_AGE_RESET = 32'd2048;
    localparam logic [31:0] SEG_MIN_RESET = 32'd2;

    // TAP INSTRUCTIONS
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_SCAN_SEL = 4'b0010;
    localparam logic [3:0] IR_BIST_SEL = 4'b0011;
    localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
    localparam logic [3:0] IR_BYPASS = 4'b1111;
    localparam logic [3:0] IR_CAPTURE = 4'b0101;

    // DUT
    logic clk = 0;
    logic rst_n = 0;
    logic ev_in_valid = 0;
    logic [31:0] ev_in_data = 0;
    wire ev_in_ready;
    wire ev_out_valid;
    wire [33:0] ev_out_data;
    logic ev_out_ready = 0;
    wire seg_out_valid;
    wire [135:0] seg_out_data;
    logic seg_out_ready = 0;
    logic reg_clk = 0;
    logic reg_rst_n = 0;
    logic reg_req = 0;
    logic reg_we = 0;
    logic [7:0] reg_addr = 0;
    logic [31:0] reg_wdata = 0;
    wire reg_ack;
    wire [31:0] reg_rdata;
    logic tck = 0;
    logic trst_n = 0;
    logic tms = 1;
    logic tdi = 0;
    wire tdo;
    logic scan_en = 0;
    logic [15:0] scan_in = 0;
    wire [15:0] scan_out;

    adige_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .ev_in_valid(ev_in_valid),
        .ev_in_data(ev_in_data),
        .ev_in_ready(ev_in_ready),
        .ev_out_valid(ev_out_valid),
        .ev_out_data(ev_out_data),
        .ev_out_ready(ev_out_ready),
        .seg_out_valid(seg_out_valid),
        .seg_out_data(seg_out_data),
        .seg_out_ready(seg_out_ready),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // BENCH STATE
    real clk_half = 5.0;
    real reg_half = 20.0;
    real tck_half = 25.0;
    int unsigned random_state = 32'h1234_5678;
    longint cycle = 0;
    int errors = 0;
    string test_name = "traffic";

    // CASE DATA
    logic [63:0] ops [0:OPS_MAX-1];
    logic [35:0] ev_expect [0:EV_MAX-1];
    logic [159:0] seg_expect [0:SEG_MAX-1];
    bit seg_matched [0:SEG_MAX-1];
    longint take_cycle [0:OPS_MAX-1];
    int ev_total;
    int seg_total;
    int ev_ptr;
    int ev_sent;
    int seg_epoch;
    int seg_taken;
    int accepted_op [$];
    longint accepted_cycle [$];

    // HOST BEHAVIOUR
    int event_percent = 100;
    int segment_percent = 100;
    bit hold_events = 0;
    bit hold_segments = 0;
    bit reg_busy = 0;
    bit tap_busy = 0;
    int side_busy = 0;
    bit bist_hold = 0;
    bit fill_pending = 0;
    longint fill_start;
    bit figures_bist = 0;

    // MEASUREMENTS
    longint latency_max = 0;
    int latency_count = 0;
    longint load_first;
    longint load_last;
    int load_count = 0;

    // GENERAL TASKS
    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(next_random() % limit);
    endfunction

    task automatic finish_bench();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %t, cycle %0d: %s", $realtime, cycle, message);
        if (errors >= ERROR_LIMIT)
            finish_bench();
    endtask

    function automatic string register_name(input logic [7:0] address);
        case (address)
            R_ID: return "ID";
            R_CTRL: return "CTRL";
            R_TICK_CYCLES: return "TICK_CYCLES";
            R_SLICE: return "SLICE";
            R_ARC: return "ARC";
            R_SEG_AGE: return "SEG_AGE";
            R_SEG_MIN: return "SEG_MIN";
            R_TIME: return "TIME";
            R_EVENTS: return "EVENTS";
            R_CORNERS: return "CORNERS";
            R_SEGMENTS: return "SEGMENTS";
            R_BREAKS: return "BREAKS";
            R_STATUS: return "STATUS";
            default: return $sformatf("register 0x%02h", address);
        endcase
    endfunction

    // CLOCKS AND WATCHDOG
    initial begin
        real period;
        int seed;
        real reg_phase;
        real tck_phase;
        if (!$value$plusargs("period_ns=%f", period))
            period = 10.0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($value$plusargs("test=%s", test_name));
        $timeformat(-9, 1, " ns", 1);
        random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
        if (random_state == 0)
            random_state = 1;
        clk_half = period / 2.0;
        reg_phase = 1.0 + random_below(3700) / 100.0;
        tck_phase = 1.0 + random_below(4700) / 100.0;
        $display("test %s, seed %0d, clk %.3f ns, reg_clk phase %.2f ns, tck phase %.2f ns", test_name, seed, period, reg_phase, tck_phase);
        fork
            forever #(clk_half) clk = ~clk;
            begin
                #(reg_phase);
                forever #(reg_half) reg_clk = ~reg_clk;
            end
            begin
                #(tck_phase);
                forever #(tck_half) tck = ~tck;
            end
            begin
                #(WATCHDOG_NS);
                fail("watchdog: the run did not finish");
                finish_bench();
            end
        join_none
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // OUTPUT TIMING
    // Every output must change only at its own clock edge, or when a reset is asserted, since each one
    // comes from a flop of the top. A chain ending on a lockup latch would move scan_out at the falling edge.
    realtime clk_rise = -1;
    realtime reg_rise = -1;
    realtime tck_fall = -1;
    realtime reset_fall = -1;

    always @(posedge clk)
        clk_rise = $realtime;
    always @(posedge reg_clk)
        reg_rise = $realtime;
    always @(negedge tck)
        tck_fall = $realtime;
    always @(negedge rst_n or negedge reg_rst_n or negedge trst_n)
        reset_fall = $realtime;

    always @(ev_in_ready or ev_out_valid or ev_out_data or seg_out_valid or seg_out_data or scan_out)
        if ($realtime > 0 && $realtime != clk_rise && $realtime != reset_fall)
            fail("an output of the clk domain changed away from a rising edge of clk");
    always @(reg_ack or reg_rdata)
        if ($realtime > 0 && $realtime != reg_rise && $realtime != reset_fall)
            fail("reg_ack or reg_rdata changed away from a rising edge of reg_clk");
    always @(tdo)
        if ($realtime > 0 && $realtime != tck_fall && $realtime != reset_fall)
            fail("tdo changed away from a falling edge of tck");

    // EVENT OUTPUT
    bit ev_waiting = 0;
    logic [33:0] ev_waiting_data;

    always @(negedge clk) begin : EVENT_OUTPUT
        bit take;
        if (ev_waiting && rst_n && !(ev_out_valid && ev_out_data == ev_waiting_data))
            fail($sformatf("ev_out dropped or changed word %h before it was taken", ev_waiting_data));
        ev_out_ready = !hold_events && (event_percent >= 100 || random_below(100) < event_percent);
        take = rst_n && ev_out_valid && ev_out_ready;
        ev_waiting = rst_n && ev_out_valid && !ev_out_ready;
        ev_waiting_data = ev_out_data;
        if (take)
            event_taken(ev_out_data, cycle + 1);
    end

    task automatic event_taken(input logic [33:0] word, input longint at);
        int index;
        longint accepted;
        logic [63:0] op;
        if (accepted_op.size() == 0) begin
            fail($sformatf("ev_out offered %h with no event outstanding", word));
            return;
        end
        index = accepted_op.pop_front();
        accepted = accepted_cycle.pop_front();
        op = ops[index];
        if (ev_ptr >= ev_total) begin
            fail($sformatf("ev_out offered %h beyond the expected stream", word));
            return;
        end
        if (word !== ev_expect[ev_ptr][33:0])
            fail($sformatf("ev_out word %0d (operation %0d, event %h): got invalid %b corner %b, expected invalid %b corner %b",
                           ev_ptr, index, op[31:0], word[32], word[33], ev_expect[ev_ptr][32], ev_expect[ev_ptr][33]));
        ev_ptr++;
        take_cycle[index] = at;
        if (op[48]) begin
            latency_count++;
            if (at - accepted > latency_max)
                latency_max = at - accepted;
        end
    endtask

    // SEGMENT OUTPUT
    bit seg_waiting = 0;
    logic [135:0] seg_waiting_data;

    always @(negedge clk) begin : SEGMENT_OUTPUT
        bit take;
        if (seg_waiting && rst_n && !(seg_out_valid && seg_out_data == seg_waiting_data))
            fail("seg_out dropped or changed a word before it was taken");
        seg_out_ready = !hold_segments && (segment_percent >= 100 || random_below(100) < segment_percent);
        take = rst_n && seg_out_valid && seg_out_ready;
        seg_waiting = rst_n && seg_out_valid && !seg_out_ready;
        seg_waiting_data = seg_out_data;
        if (take)
            segment_taken(seg_out_data, cycle + 1);
    end

    function automatic string segment_text(input logic [135:0] word);
        return $sformatf("tile %0d,%0d count %0d sums %0d %0d %0d %0d %0d ends %0d,%0d %0d,%0d times %0d %0d",
                         word[131:128], word[135:132], word[6:0], word[18:7], word[30:19], word[46:31], word[62:47],
                         word[78:63], word[83:79], word[88:84], word[93:89], word[98:94], word[111:99], word[124:112]);
    endfunction

    task automatic segment_taken(input logic [135:0] word, input longint at);
        int found;
        int first_count;
        int trigger;
        found = -1;
        first_count = -1;
        for (int i = seg_epoch; i < seg_total; i++) begin
            if (!seg_matched[i] && seg_expect[i][136] && first_count < 0)
                first_count = i;
            if (found < 0 && !seg_matched[i] && seg_expect[i][135:0] == word && (!seg_expect[i][136] || i == first_count))
                found = i;
        end
        if (found < 0) begin
            for (int i = seg_epoch; i < seg_total; i++)
                if (!seg_matched[i] && seg_expect[i][135:0] == word)
                    found = i;
            if (found >= 0)
                fail($sformatf("seg_out count release out of corner order: %s", segment_text(word)));
            else
                fail($sformatf("seg_out word not expected: %s", segment_text(word)));
            return;
        end
        seg_matched[found] = 1;
        seg_taken++;
        trigger = int'(seg_expect[found][159:140]);
        if (seg_expect[found][137] && take_cycle[trigger] > 0 && at - take_cycle[trigger] > DEADLINE_CYCLES)
            fail($sformatf("aged record released %0d cycles after the event that aged it: %s", at - take_cycle[trigger], segment_text(word)));
    endtask

    // EVENT INPUT
    task automatic offer(input logic [31:0] word);
        ev_in_valid = 1;
        ev_in_data = word;
    endtask

    task automatic idle_input();
        @(negedge clk);
        ev_in_valid = 0;
    endtask

    task automatic send_event(input logic [31:0] word, input int gap, input int index);
        longint start;
        @(negedge clk);
        if (gap > 0) begin
            ev_in_valid = 0;
            repeat (gap) @(negedge clk);
        end
        offer(word);
        start = cycle;
        while (!ev_in_ready) begin
            @(negedge clk);
            if (cycle - start > DRAIN_TIMEOUT) begin
                fail($sformatf("ev_in_ready stayed low for %0d cycles with event %h offered", cycle - start, word));
                return;
            end
        end
        accepted_op.push_back(index);
        accepted_cycle.push_back(cycle + 1);
        if (ops[index][49]) begin
            if (load_count == 0)
                load_first = cycle + 1;
            load_last = cycle + 1;
            load_count++;
        end
    endtask

    always @(negedge clk)
        if (bist_hold && ev_in_valid && ev_in_ready)
            fail("an event was taken in BIST mode");

    // RESETS
    always @(negedge clk) begin : CORE_RESET_OUTPUTS
        if (fill_pending && rst_n && ev_in_ready) begin
            fill_pending = 0;
            $display("core reset: ev_in_ready rose %0d cycles after the release", cycle - fill_start);
        end
        if (!rst_n || fill_pending) begin
            if (ev_in_ready || ev_out_valid || seg_out_valid)
                fail($sformatf("ev_in_ready %b ev_out_valid %b seg_out_valid %b during rst_n or the fill after it",
                               ev_in_ready, ev_out_valid, seg_out_valid));
        end
    end

    task automatic pulse_core_reset(input int length);
        @(posedge clk);
        #1;
        rst_n = 0;
        repeat (length) @(posedge clk);
        #1;
        rst_n = 1;
        fill_pending = 1;
        fill_start = cycle;
    endtask

    task automatic pulse_register_reset(input int length);
        @(posedge reg_clk);
        #1;
        reg_rst_n = 0;
        repeat (length) @(posedge reg_clk);
        #1;
        reg_rst_n = 1;
    endtask

    task automatic pulse_tap_reset();
        @(posedge tck);
        #1;
        trst_n = 0;
        @(posedge tck);
        #1;
        trst_n = 1;
    endtask

    // trst_n, then an IDCODE scan that leaves Test-Logic-Reset in the first tck cycle after the release.
    // The TAP is then reset through TMS, so that a scan lost here does not upset the checks after it.
    task automatic tap_reset_probe(input string context_text);
        bit out;
        pulse_tap_reset();
        tap_cycle(0, 0, out);
        check_idcode(context_text);
        tap_logic_reset();
    endtask

    task automatic tap_reset_quiet();
        pulse_tap_reset();
        tap_logic_reset();
    endtask

    task automatic power_on();
        rst_n = 0;
        reg_rst_n = 0;
        trst_n = 0;
        repeat (3) @(posedge tck);
        #1;
        trst_n = 1;
        repeat (2) @(posedge reg_clk);
        #1;
        reg_rst_n = 1;
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1;
        fill_pending = 1;
        fill_start = cycle;
        tap_logic_reset();
    endtask

    task automatic wait_fill();
        longint start = cycle;
        while (fill_pending || !ev_in_ready) begin
            @(negedge clk);
            if (cycle - start > 20000) begin
                fail("ev_in_ready did not rise after the core reset");
                return;
            end
        end
    endtask

    // REGISTER PORT
    // The host drives a quarter period after the rising edge and samples at the falling edge.
    bit ack_before = 0;
    bit req_before = 0;
    logic [31:0] rdata_before = 0;

    always @(negedge reg_clk) begin : REGISTER_PROTOCOL
        if (!reg_rst_n) begin
            if (reg_ack)
                fail("reg_ack high while reg_rst_n is asserted");
        end else begin
            if (!reg_ack && reg_rdata != 0)
                fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
            if (reg_ack && !ack_before && !req_before)
                fail("reg_ack rose with no request");
            if (!reg_ack && ack_before && req_before && reg_req)
                fail("reg_ack fell while reg_req was still high");
            if (reg_ack && ack_before && reg_rdata != rdata_before)
                fail("reg_rdata changed while reg_ack was high");
        end
        ack_before = reg_ack;
        req_before = reg_req;
        rdata_before = reg_rdata;
    end

    task automatic register_lock();
        while (reg_busy)
            @(posedge reg_clk);
        reg_busy = 1;
    endtask

    // The earliest point to drive: a quarter period after a rising edge of reg_clk.
    task automatic register_drive_point();
        if (reg_clk && $realtime - reg_rise < reg_half / 2)
            #(reg_rise + reg_half / 2 - $realtime);
        else begin
            @(posedge reg_clk);
            #(reg_half / 2);
        end
    endtask

    // One four-phase transfer. The outcome is TRANSFER_DONE, TRANSFER_RESET when reg_rst_n ended
    // it, or TRANSFER_TIMEOUT.
    localparam int TRANSFER_DONE = 0;
    localparam int TRANSFER_RESET = 1;
    localparam int TRANSFER_TIMEOUT = 2;
    int transfer_phase = 0;                       // 1 requested, 2 acknowledged, 3 complete

    task automatic register_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                                     output logic [31:0] value, output int outcome);
        int waited;
        value = 0;
        outcome = TRANSFER_TIMEOUT;
        register_drive_point();
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1;
        transfer_phase = 1;
        waited = 0;
        do begin
            @(negedge reg_clk);
            if (!reg_rst_n) begin
                register_drive_point();
                reg_req = 0;
                transfer_phase = 0;
                outcome = TRANSFER_RESET;
                return;
            end
            if (++waited > REG_TIMEOUT) begin
                fail($sformatf("no reg_ack for %s of %s", write ? "a write" : "a read", register_name(address)));
                reg_req = 0;
                return;
            end
        end while (!reg_ack);
        value = reg_rdata;
        transfer_phase = 2;
        repeat (random_below(3)) @(posedge reg_clk);
        register_drive_point();
        reg_req = 0;
        waited = 0;
        do begin
            @(negedge reg_clk);
            if (!reg_rst_n) begin
                outcome = TRANSFER_RESET;
                return;
            end
            if (++waited > REG_TIMEOUT) begin
                fail("reg_ack stayed high after reg_req fell");
                return;
            end
        end while (reg_ack);
        reg_we = 0;
        reg_addr = 0;
        reg_wdata = 0;
        transfer_phase = 3;
        outcome = TRANSFER_DONE;
    endtask

    // A transfer that reg_rst_n ended is repeated once the reset is released.
    task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                   output logic [31:0] value);
        int outcome;
        do begin
            while (!reg_rst_n)
                @(posedge reg_clk);
            register_transfer(write, address, data, value, outcome);
        end while (outcome == TRANSFER_RESET);
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] value;
        register_lock();
        register_access(1, address, data, value);
        reg_busy = 0;
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
        register_lock();
        register_access(0, address, 0, value);
        reg_busy = 0;
    endtask

    task automatic reg_check(input logic [7:0] address, input logic [31:0] expected, input string context_text = "");
        logic [31:0] value;
        reg_read(address, value);
        if (value !== expected)
            fail($sformatf("%s reads %h, expected %h %s", register_name(address), value, expected, context_text));
    endtask

    task automatic reg_poll(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] wanted, input int tries);
        logic [31:0] value;
        for (int i = 0; i < tries; i++) begin
            reg_read(address, value);
            if ((value & mask) == wanted)
                return;
        end
        fail($sformatf("%s stayed at %h, waiting for %h under mask %h", register_name(address), value, wanted, mask));
    endtask

    // TAP
    task automatic tap_lock();
        while (tap_busy)
            @(posedge tck);
        tap_busy = 1;
    endtask

    task automatic tap_cycle(input bit mode, input bit data, output bit out);
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
        out = tdo;
    endtask

    task automatic tap_idle(input int count);
        bit out;
        repeat (count) tap_cycle(0, 0, out);
    endtask

    task automatic tap_logic_reset();
        bit out;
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

    task automatic shift_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
        bit out;
        captured = 0;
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

    task automatic tap_select(input logic [3:0] register_code, input bit value, output bit previous);
        logic [63:0] captured;
        shift_ir(register_code);
        shift_dr(1, {63'b0, value}, captured);
        previous = captured[0];
    endtask

    task automatic read_bist_status(output logic [18:0] status);
        logic [63:0] captured;
        shift_ir(IR_BIST_STATUS);
        shift_dr(19, 0, captured);
        status = captured[18:0];
    endtask

    // Zeros go in, so that a scan that the TAP took differently can set no select bit.
    task automatic check_idcode(input string context_text);
        logic [63:0] captured;
        shift_dr(32, 0, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE shifted out %h, expected %h %s", captured[31:0], IDCODE_VALUE, context_text));
    endtask

    // BIST
    task automatic bist_enter();
        bit previous;
        tap_lock();
        tap_select(IR_BIST_SEL, 1, previous);
        tap_busy = 0;
    endtask

    task automatic bist_leave();
        bit previous;
        tap_lock();
        tap_select(IR_BIST_SEL, 0, previous);
        tap_busy = 0;
    endtask

    task automatic bist_run(input logic [18:0] expected, input bit hold_next, input int next_index);
        logic [18:0] status;
        logic [18:0] again;
        longint start;
        longint finished;
        realtime start_ns;
        start_ns = $realtime;
        bist_enter();
        reg_poll(R_STATUS, 32'h2, 32'h2, 100);
        if (hold_next) begin
            if (ops[next_index][63:56] != OP_EVENT)
                fail("a held BIST entry must be followed by an event");
            @(negedge clk);
            bist_hold = 1;
            offer(ops[next_index][31:0]);
        end
        start = cycle;
        tap_lock();
        do begin
            repeat (2000) @(negedge clk);
            read_bist_status(status);
        end while (!status[0] && cycle - start < BIST_TIMEOUT);
        tap_busy = 0;
        finished = cycle;
        if (!status[0])
            fail($sformatf("BIST not done after %0d cycles", cycle - start));
        else if (status !== expected)
            fail($sformatf("BIST_STATUS is %h, expected %h (fail bits %b)", status, expected, status[18:1]));
        else
            $display("BIST_STATUS %h after about %0d cycles", status, finished - start);
        reg_check(R_STATUS, 32'h2, "during BIST");
        bist_leave();
        bist_hold = 0;
        tap_lock();
        read_bist_status(again);
        if (again !== status)
            fail($sformatf("BIST_STATUS changed to %h after leaving BIST mode", again));
        tap_reset_quiet();
        read_bist_status(again);
        tap_busy = 0;
        if (again !== status)
            fail($sformatf("BIST_STATUS changed to %h over trst_n", again));
        if (!figures_bist) begin
            figures_bist = 1;
            $display("FIGURE bist_start_ns %0d", longint'(start_ns));
            $display("FIGURE bist_end_ns %0d", longint'($realtime));
        end
    endtask

    task automatic bist_abort(input int delay, input bit by_core_reset);
        bist_enter();
        reg_poll(R_STATUS, 32'h2, 32'h2, 100);
        repeat (delay) @(negedge clk);
        if (by_core_reset) begin
            pulse_core_reset(4);
            core_reset_bookkeeping(seg_marker);
            reg_poll(R_STATUS, 32'h3, 32'h0, 400);
            bist_leave();
        end else begin
            tap_lock();
            tap_reset_quiet();
            tap_busy = 0;
        end
        reg_poll(R_STATUS, 32'h3, 32'h0, 400);
    endtask

    // CASE FILES
    task automatic load_case(input string name);
        string prefix;
        if (!$value$plusargs("cases=%s", prefix))
            prefix = "tests/cases/";
        prefix = {prefix, name};
        for (int i = 0; i < OPS_MAX; i++)
            ops[i] = 0;
        $readmemh({prefix, "_ops.hex"}, ops);
        $readmemh({prefix, "_ev.hex"}, ev_expect);
        $readmemh({prefix, "_seg.hex"}, seg_expect);
        ev_total = -1;
        for (int i = 0; i < OPS_MAX; i++)
            if (ops[i][63:56] == OP_END) begin
                ev_total = int'(ops[i][19:0]);
                seg_total = int'(ops[i][39:20]);
                break;
            end
        if (ev_total < 0) begin
            fail($sformatf("case %s: no END operation in %s_ops.hex", name, prefix));
            finish_bench();
        end
        for (int i = 0; i < SEG_MAX; i++)
            seg_matched[i] = 0;
        for (int i = 0; i < OPS_MAX; i++)
            take_cycle[i] = 0;
        ev_ptr = 0;
        ev_sent = 0;
        seg_epoch = 0;
        seg_taken = 0;
        accepted_op.delete();
        accepted_cycle.delete();
    endtask

    int seg_marker = 0;

    function automatic bit segments_complete(input int upto);
        if (seg_taken != upto - seg_epoch)
            return 0;
        for (int i = seg_epoch; i < upto; i++)
            if (!seg_matched[i])
                return 0;
        return 1;
    endfunction

    task automatic drain(input int upto);
        longint start = cycle;
        seg_marker = upto;
        while (!(ev_ptr == ev_sent && segments_complete(upto))) begin
            @(negedge clk);
            if (cycle - start > DRAIN_TIMEOUT) begin
                for (int i = seg_epoch; i < upto; i++)
                    if (!seg_matched[i])
                        $display("missing segment %0d: %s", i, segment_text(seg_expect[i][135:0]));
                fail($sformatf("drain timed out: %0d of %0d events back, %0d segments taken since the last reset, %0d expected",
                               ev_ptr, ev_sent, seg_taken, upto - seg_epoch));
                return;
            end
        end
    endtask

    task automatic core_reset_bookkeeping(input int next_segment);
        ev_ptr = ev_sent;
        accepted_op.delete();
        accepted_cycle.delete();
        seg_epoch = next_segment;
        seg_marker = next_segment;
        seg_taken = 0;
        ev_waiting = 0;
        seg_waiting = 0;
    endtask

    task automatic core_reset(input logic [55:0] argument);
        int length;
        bit with_register_reset;
        bit with_tap_reset;
        bit with_read;
        logic [31:0] value;
        string description;
        length = int'(argument[7:0]);
        with_register_reset = argument[9];
        with_tap_reset = argument[10];
        with_read = argument[11];
        if (with_tap_reset) begin
            tap_lock();
            shift_ir(IR_BYPASS);
        end
        if (with_read) begin
            register_lock();
            fork
                begin
                    register_access(0, R_SEG_AGE, 0, value);
                    if (value !== SEG_AGE_RESET)
                        fail($sformatf("a read of SEG_AGE in flight over rst_n returned %0d, expected the reset value %0d", value, SEG_AGE_RESET));
                    reg_busy = 0;
                end
            join_none
            @(posedge reg_clk);
            @(posedge reg_clk);
        end
        description = $sformatf("rst_n for %0d cycles from cycle %0d", length, cycle);
        if (with_register_reset)
            description = {description, ", with reg_rst_n"};
        if (with_tap_reset)
            description = {description, ", with trst_n"};
        if (with_read)
            description = {description, ", with a read in flight"};
        $display("%s", description);
        fork
            pulse_core_reset(length);
            if (with_register_reset) begin
                #(random_below(int'(2 * clk_half * length * 1000)) / 1000.0);
                pulse_register_reset(4);
            end
            if (with_tap_reset) begin
                #(random_below(int'(2 * clk_half * length * 1000)) / 1000.0);
                tap_reset_probe("in the first TAP cycles after trst_n inside rst_n");
                tap_busy = 0;
            end
        join
        core_reset_bookkeeping(int'(argument[51:32]));
        while (reg_busy)
            @(posedge reg_clk);
    endtask

    task automatic side_reset(input logic [55:0] argument);
        bit on_register_port;
        bit on_tap;
        logic [7:0] address;
        int delay;
        logic [31:0] expected;
        on_register_port = argument[0];
        on_tap = argument[1];
        address = argument[11:4];
        delay = int'(argument[23:12]);
        expected = argument[55:24];
        side_busy++;
        if (on_register_port) begin
            logic [31:0] value;
            int outcome;
            register_lock();
            repeat (delay) @(negedge clk);
            pulse_register_reset(4);
            register_transfer(0, address, 0, value, outcome);
            if (outcome != TRANSFER_DONE || value !== expected)
                fail($sformatf("%s reads %h in the first transfer after reg_rst_n, expected %h", register_name(address), value, expected));
            reg_busy = 0;
        end
        if (on_tap) begin
            tap_lock();
            shift_ir(IR_BYPASS);
            repeat (delay) @(negedge clk);
            tap_reset_probe("in the first TAP cycles after trst_n in mid-traffic");
            tap_busy = 0;
        end
        side_busy--;
    endtask

    task automatic mark(input int kind, input int value);
        case (kind)
            1: load_count = 0;
            2: begin
                if (load_count < 2)
                    fail("the load window saw fewer than two events");
                else
                    $display("FIGURE interval_cycles %.3f", real'(load_last - load_first) / (load_count - 1));
            end
            3: $display("FIGURE latency_cycles %0d", latency_max);
            4: begin
                $display("latency over %0d isolated events: at most %0d cycles (limit %0d)", latency_count, latency_max, value);
                if (latency_max > value)
                    fail($sformatf("latency %0d cycles over the limit of %0d", latency_max, value));
            end
            5: begin
                latency_max = 0;
                latency_count = 0;
            end
            6: $display("FIGURE load_start_ns %0d", longint'($realtime));
            7: $display("FIGURE load_end_ns %0d", longint'($realtime));
            default: fail($sformatf("unknown mark %0d", kind));
        endcase
    endtask

    task automatic hold_outputs(input int cycles, input bit events, input bit segments);
        hold_events = events;
        hold_segments = segments;
        repeat (cycles) @(negedge clk);
        hold_events = 0;
        hold_segments = 0;
    endtask

    task automatic run_case(input string name);
        logic [63:0] op;
        logic [55:0] argument;
        logic [31:0] value;
        int pc;
        longint start;
        load_case(name);
        start = cycle;
        $display("case %s: %0d events, %0d segments expected", name, ev_total, seg_total);
        pc = 0;
        forever begin
            op = ops[pc];
            argument = op[55:0];
            case (op[63:56])
                OP_EVENT: begin
                    send_event(op[31:0], int'(op[47:32]), pc);
                    ev_sent++;
                end
                OP_WRITE: begin
                    idle_input();
                    reg_write(op[39:32], op[31:0]);
                end
                OP_READ: begin
                    idle_input();
                    reg_read(op[39:32], value);
                    if (value !== op[31:0])
                        fail($sformatf("%s reads %0d (%h), expected %0d (%h) at operation %0d of %s",
                                       register_name(op[39:32]), value, value, op[31:0], op[31:0], pc, name));
                end
                OP_POLL: begin
                    idle_input();
                    reg_poll(op[39:32], op[31:0], 0, 400);
                end
                OP_DRAIN: begin
                    idle_input();
                    drain(int'(op[19:0]));
                end
                OP_WAIT: begin
                    idle_input();
                    repeat (int'(op[31:0])) @(negedge clk);
                end
                OP_READY: begin
                    event_percent = int'(op[7:0]);
                    segment_percent = int'(op[15:8]);
                    if (op[47:16] != 0)
                        fork
                            hold_outputs(int'(argument[47:16]), argument[48], argument[49]);
                        join_none
                end
                OP_RESET: begin
                    idle_input();
                    if (!argument[8])
                        drain(int'(argument[51:32]));
                    core_reset(argument);
                end
                OP_BIST: begin
                    idle_input();
                    bist_run(op[18:0], op[19], pc + 1);
                end
                OP_BIST_ABORT: begin
                    idle_input();
                    bist_abort(int'(op[31:0]), op[32]);
                end
                OP_MARK:
                    mark(int'(op[7:0]), int'(op[31:16]));
                OP_SIDE_RESET:
                    fork
                        side_reset(argument);
                    join_none
                OP_END: begin
                    idle_input();
                    while (side_busy != 0)
                        @(negedge clk);
                    drain(seg_total);
                    repeat (200) @(negedge clk);
                    if (ev_ptr != ev_total)
                        fail($sformatf("case %s: %0d of %0d tagged events returned", name, ev_ptr, ev_total));
                    if (seg_taken != seg_total - seg_epoch)
                        fail($sformatf("case %s: %0d segments taken after the last reset, %0d expected", name, seg_taken, seg_total - seg_epoch));
                    $display("case %s done in %0d cycles: %0d events and %0d segments checked", name, cycle - start, ev_ptr, seg_total);
                    return;
                end
                default: begin
                    fail($sformatf("unknown operation %h at %0d of %s", op, pc, name));
                    return;
                end
            endcase
            pc++;
        end
    endtask

    // PORTS TEST
    task automatic test_ports();
        logic [31:0] value;
        logic [31:0] first;
        logic [31:0] second;
        logic [63:0] captured;
        logic [63:0] pattern;
        bit previous;
        logic [7:0] unused [7] = '{8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'hFF};
        logic [7:0] read_only [7] = '{R_ID, R_TIME, R_EVENTS, R_CORNERS, R_SEGMENTS, R_BREAKS, R_STATUS};

        power_on();
        wait_fill();

        // RESET VALUES
        reg_check(R_ID, ID_VALUE);
        reg_check(R_CTRL, 0);
        reg_check(R_TICK_CYCLES, 0);
        reg_check(R_SLICE, 2);
        reg_check(R_ARC, 32'h8463);
        reg_check(R_SEG_AGE, SEG_AGE_RESET);
        reg_check(R_SEG_MIN, SEG_MIN_RESET);
        reg_check(R_TIME, 0);
        reg_check(R_EVENTS, 0);
        reg_check(R_CORNERS, 0);
        reg_check(R_SEGMENTS, 0);
        reg_check(R_BREAKS, 0);
        reg_check(R_STATUS, 0);

        // UNUSED NUMBERS AND READ-ONLY REGISTERS
        foreach (unused[i]) begin
            reg_write(unused[i], 32'hFFFF_FFFF);
            reg_check(unused[i], 0, "after a write of all ones");
        end
        foreach (read_only[i]) begin
            reg_read(read_only[i], first);
            reg_write(read_only[i], ~first);
            reg_check(read_only[i], first, "after a write to a read-only register");
        end

        // WRITABLE BITS
        reg_write(R_CTRL, 32'hFFFF_FFFE);
        reg_check(R_CTRL, 0);
        reg_write(R_TICK_CYCLES, 32'hFFFF_FFFF);
        reg_check(R_TICK_CYCLES, 32'h0000_FFFF);
        reg_write(R_TICK_CYCLES, 0);
        reg_write(R_ARC, 32'hFFFF_FFFF);
        reg_check(R_ARC, 32'h0000_FFFF);
        reg_write(R_SEG_AGE, 32'hFFFF_FFFF);
        reg_check(R_SEG_AGE, 32'h0000_1FFF);
        reg_write(R_SEG_MIN, 32'hFFFF_FFFF);
        reg_check(R_SEG_MIN, 32'h0000_007F);
        for (int slice = 0; slice < 8; slice++) begin
            reg_write(R_SLICE, 32'hFFFF_FFF8 | slice);
            reg_check(R_SLICE, slice > 6 ? 6 : slice, "after a write with the upper bits set");
        end
        repeat (6) begin
            pattern = {next_random(), next_random()};
            reg_write(R_ARC, pattern[31:0]);
            reg_write(R_SEG_AGE, pattern[63:32]);
            reg_write(R_SEG_MIN, pattern[31:0] ^ pattern[63:32]);
            reg_check(R_ARC, pattern[15:0]);
            reg_check(R_SEG_AGE, pattern[44:32]);
            reg_check(R_SEG_MIN, {25'b0, pattern[6:0] ^ pattern[38:32]});
        end
        foreach (unused[i])
            reg_check(unused[i], 0, "after writes elsewhere");
        reg_write(R_ARC, 32'h8463);
        reg_write(R_SEG_AGE, SEG_AGE_RESET);
        reg_write(R_SEG_MIN, SEG_MIN_RESET);
        reg_write(R_SLICE, 2);

        // FREE-RUNNING TIME
        reg_write(R_TICK_CYCLES, 40);
        reg_read(R_TIME, first);
        repeat (4000) @(negedge clk);
        reg_read(R_TIME, second);
        value = (second - first) & 32'h1FFF;
        if (value < 97 || value > 103 || second > 32'h1FFF)
            fail($sformatf("TIME moved from %0d to %0d over 4000 cycles at 40 cycles a tick", first, second));
        reg_write(R_TICK_CYCLES, 0);
        reg_read(R_TIME, first);
        repeat (500) @(negedge clk);
        reg_check(R_TIME, first, "with TICK_CYCLES at 0");

        // FLUSH WITH NO RECORDS
        reg_write(R_CTRL, 1);
        reg_poll(R_STATUS, 32'h4, 32'h0, 100);
        reg_check(R_CTRL, 0, "after a flush");
        reg_check(R_SEGMENTS, 0, "after a flush of empty tiles");

        // TAP REGISTERS
        tap_lock();
        tap_reset_probe("in the first TAP cycles after trst_n");
        check_idcode("after Test-Logic-Reset");
        shift_ir(IR_IDCODE);
        check_idcode("with IDCODE selected");
        shift_ir(IR_BYPASS);
        pattern = {next_random(), next_random()};
        shift_dr(33, pattern, captured);
        if (captured[0] !== 1'b0 || captured[32:1] !== pattern[31:0])
            fail($sformatf("BYPASS shifted %h out for %h in, expected a delay of one", captured[32:0], pattern[31:0]));
        for (int code = 0; code < 16; code++) begin
            if (code inside {IR_IDCODE, IR_SCAN_SEL, IR_BIST_SEL, IR_BIST_STATUS, IR_BYPASS})
                continue;
            shift_ir(code[3:0]);
            pattern = {next_random(), next_random()};
            shift_dr(9, pattern, captured);
            if (captured[0] !== 1'b0 || captured[8:1] !== pattern[7:0])
                fail($sformatf("instruction %b does not act as BYPASS", code[3:0]));
        end
        tap_select(IR_SCAN_SEL, 1, previous);
        if (previous !== 0)
            fail("SCAN_SEL captured 1 after trst_n");
        shift_dr(1, 1, captured);
        if (captured[0] !== 1)
            fail("SCAN_SEL does not read back 1");
        shift_dr(1, 0, captured);
        shift_dr(1, 0, captured);
        if (captured[0] !== 0)
            fail("SCAN_SEL does not read back 0");
        shift_dr(1, 1, captured);
        tap_reset_probe("in the first TAP cycles after trst_n with SCAN_SEL set");
        tap_select(IR_SCAN_SEL, 0, previous);
        if (previous !== 0)
            fail("trst_n did not clear SCAN_SEL");
        tap_select(IR_BIST_SEL, 1, previous);
        tap_busy = 0;
        reg_poll(R_STATUS, 32'h2, 32'h2, 100);
        tap_lock();
        tap_select(IR_BIST_SEL, 0, previous);
        if (previous !== 1)
            fail("BIST_SEL does not read back 1");
        tap_busy = 0;
        reg_poll(R_STATUS, 32'h3, 32'h0, 400);
        tap_lock();
        tap_select(IR_BIST_SEL, 0, previous);
        if (previous !== 0)
            fail("BIST_SEL does not read back 0");
        tap_busy = 0;

        // TRAFFIC AFTER A CORE RESET
        pulse_core_reset(4);
        run_case("fresh");
    endtask

    // RESETS TEST
    // rst_n falls at some point of a transfer. Before reg_ack is seen the transfer is made on the reset
    // register file, while reg_ack is high a write may land either side of the reset, and once the
    // transfer is complete the reset clears it.
    task automatic transfer_under_core_reset(input bit write, input int delay);
        logic [31:0] value;
        logic [31:0] result;
        int outcome;
        int phase;
        reg_write(R_SEG_AGE, 100 + delay);
        register_lock();
        transfer_phase = 0;
        fork
            register_transfer(write, write ? R_SEG_MIN : R_SEG_AGE, 30 + delay, result, outcome);
            begin
                repeat (delay) @(posedge reg_clk);
                @(posedge clk);
                #1;
                phase = reg_ack ? 2 : transfer_phase >= 2 ? 3 : 1;
                rst_n = 0;
                repeat (4) begin
                    @(negedge clk);
                    if (phase == 1 && reg_ack)
                        fail($sformatf("reg_ack rose during rst_n for a transfer not yet acknowledged (delay %0d)", delay));
                end
                @(posedge clk);
                #1;
                rst_n = 1;
                fill_pending = 1;
                fill_start = cycle;
            end
        join
        reg_busy = 0;
        if (outcome != TRANSFER_DONE)
            fail($sformatf("transfer under rst_n did not complete (delay %0d)", delay));
        if (write) begin
            reg_read(R_SEG_MIN, value);
            if (phase == 1 && value !== 30 + delay || phase == 2 && value !== 30 + delay && value !== SEG_MIN_RESET
                || phase == 3 && value !== SEG_MIN_RESET)
                fail($sformatf("SEG_MIN is %0d after a write with rst_n in phase %0d (delay %0d)", value, phase, delay));
        end else if (phase == 1 && result !== SEG_AGE_RESET || phase != 1 && result !== 100 + delay) begin
            fail($sformatf("a read of SEG_AGE with rst_n in phase %0d returned %0d (delay %0d)", phase, result, delay));
        end
        reg_check(R_SEG_AGE, SEG_AGE_RESET, "after rst_n");
    endtask

    // reg_rst_n ends the transfer, which the host repeats in the first cycle after the release.
    task automatic transfer_under_register_reset(input bit write, input int delay);
        logic [31:0] value;
        int outcome;
        reg_write(R_SEG_AGE, 200 + delay);
        reg_write(R_SEG_MIN, 40);
        register_lock();
        fork
            register_transfer(write, write ? R_SEG_MIN : R_SEG_AGE, 50 + delay, value, outcome);
            begin
                repeat (delay) @(posedge reg_clk);
                #1;
                reg_rst_n = 0;
                repeat (4) @(posedge reg_clk);
                #1;
                reg_rst_n = 1;
            end
        join
        if (outcome == TRANSFER_RESET)
            register_transfer(write, write ? R_SEG_MIN : R_SEG_AGE, 50 + delay, value, outcome);
        reg_busy = 0;
        if (outcome != TRANSFER_DONE)
            fail($sformatf("the transfer after reg_rst_n did not complete (delay %0d)", delay));
        else if (!write && value !== 200 + delay)
            fail($sformatf("a read of SEG_AGE around reg_rst_n returned %0d (delay %0d)", value, delay));
        reg_check(R_SEG_AGE, 200 + delay, "after reg_rst_n");
        reg_check(R_SEG_MIN, write ? 50 + delay : 40, "after reg_rst_n");
    endtask

    // A request raised while rst_n is asserted is held until the release.
    task automatic request_under_core_reset(input bit write, input logic [7:0] address, input logic [31:0] data,
                                            output logic [31:0] value);
        int outcome;
        @(posedge clk);
        #1;
        rst_n = 0;
        register_lock();
        fork
            register_transfer(write, address, data, value, outcome);
            begin
                repeat (40) begin
                    @(negedge clk);
                    if (reg_ack)
                        fail($sformatf("reg_ack rose during rst_n for %s", register_name(address)));
                end
                @(posedge clk);
                #1;
                rst_n = 1;
                fill_pending = 1;
                fill_start = cycle;
            end
        join
        reg_busy = 0;
        if (outcome != TRANSFER_DONE)
            fail($sformatf("a request raised during rst_n was not completed (%s)", register_name(address)));
    endtask

    task automatic test_resets();
        logic [31:0] value;
        bit previous;

        power_on();
        run_case("resets");

        // REQUESTS RAISED DURING RST_N
        reg_write(R_SEG_AGE, 333);
        request_under_core_reset(0, R_STATUS, 0, value);
        if (!value[0])
            fail($sformatf("STATUS read raised during rst_n shows no fill in progress (%h)", value));
        request_under_core_reset(1, R_SEG_MIN, 9, value);
        reg_check(R_SEG_MIN, 9, "after a write raised during rst_n");
        reg_write(R_SEG_AGE, 333);
        request_under_core_reset(0, R_SEG_AGE, 0, value);
        if (value !== SEG_AGE_RESET)
            fail($sformatf("SEG_AGE read raised during rst_n returned %0d", value));
        wait_fill();

        // RST_N AND REG_RST_N IN EACH CYCLE OF A TRANSFER
        for (int delay = 0; delay < 16; delay++) begin
            transfer_under_core_reset(1, delay);
            transfer_under_core_reset(0, delay);
        end
        for (int delay = 0; delay < 16; delay++) begin
            transfer_under_register_reset(1, delay);
            transfer_under_register_reset(0, delay);
        end
        wait_fill();

        // TRST_N IN EACH TCK CYCLE AFTER A BIST REQUEST
        for (int delay = 0; delay < 5; delay++) begin
            tap_lock();
            tap_select(IR_BIST_SEL, 1, previous);
            tap_idle(delay);
            tap_reset_quiet();
            tap_busy = 0;
            repeat (300) @(negedge clk);
            reg_poll(R_STATUS, 32'h3, 32'h0, 400);
        end

        // RST_N IN BIST MODE WITH BIST_SEL LEFT AT 1
        bist_enter();
        reg_poll(R_STATUS, 32'h2, 32'h2, 100);
        repeat (1000) @(negedge clk);
        pulse_core_reset(4);
        reg_poll(R_STATUS, 32'h3, 32'h0, 400);
        repeat (2000) @(negedge clk);
        reg_check(R_STATUS, 0, "with BIST_SEL still 1 after rst_n");
        bist_leave();
        bist_enter();
        reg_poll(R_STATUS, 32'h2, 32'h2, 100);
        bist_leave();
        reg_poll(R_STATUS, 32'h3, 32'h0, 400);

        // TRAFFIC AFTER THE LAST RESET
        pulse_core_reset(4);
        run_case("fresh");
    endtask

    // DIRECTED TRAFFIC
    // Events on a grid nine pixels apart never have a live ring pixel, so each one comes back without
    // the corner tag and no segment is released. Expected words are filled in as the events are sent.
    int grid_next = 0;
    int stripe_next = 0;
    int stamp_now = 0;

    task automatic directed_start();
        for (int i = 0; i < SEG_MAX; i++)
            seg_matched[i] = 0;
        ev_total = 0;
        seg_total = 0;
        ev_ptr = 0;
        ev_sent = 0;
        seg_epoch = 0;
        seg_marker = 0;
        seg_taken = 0;
        accepted_op.delete();
        accepted_cycle.delete();
        grid_next = 0;
        stripe_next = 0;
        stamp_now = 0;
    endtask

    function automatic logic [31:0] grid_word(input int stamp);
        int column;
        int row;
        column = grid_next % 35;
        row = (grid_next / 35) % 35;
        grid_next++;
        return {13'(stamp), 1'b0, 9'(4 + 9 * row), 9'(4 + 9 * column)};
    endfunction

    // Columns 4 to 67 only, so every event goes to u_part0 and to no neighbour.
    function automatic logic [31:0] stripe_word(input int stamp);
        int column;
        int row;
        column = stripe_next % 8;
        row = (stripe_next / 8) % 35;
        stripe_next++;
        return {13'(stamp), 1'b1, 9'(4 + 9 * row), 9'(4 + 9 * column)};
    endfunction

    task automatic send_directed(input logic [31:0] word, input int gap = 0);
        ops[ev_sent] = {OP_EVENT, 24'b0, word};
        ev_expect[ev_sent] = {3'b0, word[8:0] > 9'd319 || word[17:9] > 9'd319, word};
        ev_total = ev_sent + 1;
        send_event(word, gap, ev_sent);
        ev_sent++;
    endtask

    task automatic drain_directed();
        idle_input();
        drain(0);
    endtask

    // TAP STATE WALK
    // One scan of IR or DR with a Pause state after PAUSE_AT bits. With PAUSE_AT equal to the length
    // the scan leaves through Exit2 straight to Update.
    task automatic shift_paused(input bit instruction, input int length, input int pause_at, input logic [63:0] data,
                                output logic [63:0] captured);
        bit out;
        captured = 0;
        tap_cycle(1, 0, out);
        if (instruction)
            tap_cycle(1, 0, out);
        tap_cycle(0, 0, out);
        tap_cycle(0, 0, out);
        for (int i = 0; i < length; i++) begin
            tap_cycle(i == length - 1 || i == pause_at - 1, data[i], out);
            captured[i] = out;
            if (i == pause_at - 1) begin
                tap_cycle(0, 0, out);
                tap_cycle(0, 0, out);
                tap_cycle(1, 0, out);
                if (i != length - 1)
                    tap_cycle(0, 0, out);
            end
        end
        tap_cycle(1, 0, out);
        tap_cycle(0, 0, out);
    endtask

    task automatic check_bypass(input string context_text);
        logic [63:0] pattern;
        logic [63:0] captured;
        pattern = {next_random(), next_random()};
        shift_paused(0, 12, 5, pattern, captured);
        if (captured[0] !== 1'b0 || captured[11:1] !== pattern[10:0])
            fail($sformatf("a one-bit bypass was expected %s: %h out for %h in", context_text, captured[11:0], pattern[10:0]));
    endtask

    task automatic test_tap();
        bit out;
        logic [63:0] captured;
        logic [3:0] unknown [4] = '{4'b0000, 4'b0110, 4'b1000, 4'b1110};

        power_on();
        wait_fill();
        tap_lock();

        // PAUSE-IR AND PAUSE-DR
        shift_paused(1, 4, 2, {60'b0, IR_IDCODE}, captured);
        if (captured[3:0] !== IR_CAPTURE)
            fail($sformatf("Capture-IR shifted out %b across Pause-IR, expected %b", captured[3:0], IR_CAPTURE));
        shift_paused(0, 32, 16, 0, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE shifted out %h across Pause-DR, expected %h", captured[31:0], IDCODE_VALUE));
        shift_paused(0, 32, 1, 0, captured);
        if (captured[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE shifted out %h with a pause after the first bit", captured[31:0]));

        // EXIT2 TO UPDATE
        shift_paused(1, 4, 4, {60'b0, IR_BYPASS}, captured);
        if (captured[3:0] !== IR_CAPTURE)
            fail($sformatf("Capture-IR shifted out %b with the pause at the end", captured[3:0]));
        check_bypass("after an IR scan that left Pause-IR for Update-IR");
        shift_paused(1, 4, 3, {60'b0, IR_SCAN_SEL}, captured);
        shift_paused(0, 1, 1, 1, captured);
        if (captured[0] !== 1'b0)
            fail("SCAN_SEL captured 1 after power-on");
        shift_dr(1, 1, captured);
        if (captured[0] !== 1'b1)
            fail("SCAN_SEL written through Exit2-DR to Update-DR does not read back 1");

        // CAPTURE-DR STRAIGHT TO EXIT1-DR
        // An empty scan updates SCAN_SEL with the captured bit, so it must stay 1.
        tap_cycle(1, 0, out);
        tap_cycle(0, 0, out);
        tap_cycle(1, 0, out);
        tap_cycle(1, 0, out);
        tap_cycle(0, 0, out);
        shift_dr(1, 0, captured);
        if (captured[0] !== 1'b1)
            fail("an empty DR scan changed SCAN_SEL");
        shift_dr(1, 0, captured);
        if (captured[0] !== 1'b0)
            fail("SCAN_SEL does not read back 0");

        // UPDATE STRAIGHT TO SELECT-DR
        // Update-IR and then Update-DR are left with TMS high, so two scans follow with no Run-Test/Idle.
        tap_cycle(1, 0, out);
        tap_cycle(1, 0, out);
        tap_cycle(0, 0, out);
        tap_cycle(0, 0, out);
        for (int i = 0; i < 4; i++)
            tap_cycle(i == 3, IR_IDCODE[i], out);
        tap_cycle(1, 0, out);
        for (int scan = 0; scan < 2; scan++) begin
            tap_cycle(1, 0, out);
            tap_cycle(0, 0, out);
            tap_cycle(0, 0, out);
            for (int i = 0; i < 32; i++) begin
                tap_cycle(i == 31, 0, out);
                captured[i] = out;
            end
            tap_cycle(1, 0, out);
            if (captured[31:0] !== IDCODE_VALUE)
                fail($sformatf("IDCODE scan %0d from Update shifted out %h", scan, captured[31:0]));
        end
        tap_cycle(0, 0, out);

        // CAPTURE-IR STRAIGHT TO EXIT1-IR
        // The instruction becomes the captured 0101, which is no defined code, so it acts as BYPASS.
        tap_cycle(1, 0, out);
        tap_cycle(1, 0, out);
        tap_cycle(0, 0, out);
        tap_cycle(1, 0, out);
        tap_cycle(1, 0, out);
        tap_cycle(0, 0, out);
        check_bypass("after an empty IR scan");

        // SELECT-IR TO TEST-LOGIC-RESET
        tap_cycle(1, 0, out);
        tap_cycle(1, 0, out);
        tap_cycle(1, 0, out);
        tap_cycle(0, 0, out);
        check_idcode("after Select-IR to Test-Logic-Reset");

        // UNKNOWN CODES AND BIST_STATUS WITH PAUSES
        foreach (unknown[i]) begin
            shift_paused(1, 4, 1 + i % 4, {60'b0, unknown[i]}, captured);
            check_bypass($sformatf("for instruction %b", unknown[i]));
        end
        shift_paused(1, 4, 2, {60'b0, IR_BIST_STATUS}, captured);
        shift_paused(0, 19, 9, 0, captured);
        if (captured[18:0] !== 0)
            fail($sformatf("BIST_STATUS is %h before any BIST", captured[18:0]));
        tap_busy = 0;

        // TRAFFIC AFTER THE WALK
        directed_start();
        repeat (20)
            send_directed(grid_word(stamp_now), random_below(3));
        send_directed({13'(stamp_now), 1'b1, 9'd100, 9'd400});
        send_directed({13'(stamp_now), 1'b0, 9'd330, 9'd17});
        drain_directed();
        reg_check(R_EVENTS, ev_sent, "after the TAP walk");
        reg_check(R_CORNERS, 0, "after events with no live ring pixel");
    endtask

    // BIST ENTRY AND EXIT AT EVERY CYCLE
    // BIST_SEL is set to 1, and the task returns on the rising edge of tck that enters Update-DR.
    // TMS is lowered 1 ns later so that the TAP goes on to Run-Test/Idle and stays there.
    task automatic bist_select_to_update();
        bit out;
        shift_ir(IR_BIST_SEL);
        tap_cycle(1, 0, out);
        tap_cycle(0, 0, out);
        tap_cycle(0, 0, out);
        tap_cycle(1, 1, out);
        tap_cycle(1, 0, out);
        #1;
        tms = 0;
    endtask

    task automatic bist_done_bit(output bit done);
        bit out;
        tap_cycle(1, 0, out);
        tap_cycle(0, 0, out);
        tap_cycle(0, 0, out);
        tap_cycle(1, 0, out);
        done = out;
        tap_cycle(1, 0, out);
        tap_cycle(0, 0, out);
    endtask

    // trst_n DELAY clk cycles after Update-DR of BIST_SEL. BIST_STATUS must then hold the result of a
    // complete march or none at all, and the block must take and return an event.
    task automatic bist_cut(input int delay, output logic [18:0] status);
        tap_lock();
        bist_select_to_update();
        repeat (delay) @(negedge clk);
        trst_n = 0;
        @(posedge tck);
        @(posedge tck);
        #1;
        trst_n = 1;
        tap_logic_reset();
        tap_busy = 0;
        reg_poll(R_STATUS, 32'h3, 32'h0, 400);
        send_directed(grid_word(stamp_now));
        drain_directed();
        tap_lock();
        read_bist_status(status);
        tap_busy = 0;
        if (status !== 19'h00001 && status !== 19'h00000)
            fail($sformatf("BIST_STATUS is %h after trst_n %0d cycles into BIST", status, delay));
    endtask

    task automatic test_bist_abort();
        logic [18:0] status;
        logic [31:0] breaks;
        bit done;
        int finish;
        int low;
        int high;
        int middle;

        power_on();
        wait_fill();
        directed_start();
        send_directed(grid_word(stamp_now));
        drain_directed();

        // TIME OF DONE
        // A full march with BIST_STATUS polled, to find when done rises.
        tap_lock();
        bist_select_to_update();
        finish = 0;
        fork
            begin
                @(negedge tck);
                shift_ir(IR_BIST_STATUS);
                do
                    bist_done_bit(done);
                while (!done && finish < BIST_TIMEOUT);
            end
            while (!done && finish < BIST_TIMEOUT) begin
                @(negedge clk);
                finish++;
            end
        join
        tap_busy = 0;
        if (!done)
            fail("BIST did not finish");
        $display("BIST done seen %0d cycles after Update-DR", finish);
        bist_leave();
        reg_poll(R_STATUS, 32'h3, 32'h0, 400);

        // TRST_N IN EACH CYCLE OF THE ENTRY
        for (int delay = 0; delay < 40; delay++)
            bist_cut(delay, status);

        // TRST_N IN EACH CYCLE BEFORE DONE
        // The last cut that leaves done low is found by bisection, and the cycles before it are cut one by one.
        low = finish - 200;
        high = finish + 20;
        bist_cut(low, status);
        if (status[0])
            fail($sformatf("BIST_STATUS shows done for trst_n %0d cycles into BIST", low));
        bist_cut(high, status);
        if (!status[0])
            fail($sformatf("BIST_STATUS not done for trst_n %0d cycles into BIST", high));
        while (high - low > 1) begin
            middle = (low + high) / 2;
            bist_cut(middle, status);
            if (status[0])
                high = middle;
            else
                low = middle;
        end
        $display("trst_n up to %0d cycles after Update-DR abandons BIST", low);
        // The march starts once every partition is quiet, and that moves its end by a cycle or two
        // from one cut to the next, so the two cuts next to the boundary are not judged.
        for (int delay = low - 10; delay < low - 2; delay++) begin
            bist_cut(delay, status);
            if (status[0])
                fail($sformatf("BIST_STATUS shows done for trst_n %0d cycles into BIST, before the edge at %0d", delay, low));
        end

        // BIST MODE LEFT BEFORE THE MACROS SWITCH
        // Events held at ev_out keep the block draining. STATUS shows BIST mode, so the next event is a break.
        hold_events = 1;
        repeat (4)
            send_directed(grid_word(stamp_now));
        idle_input();
        reg_read(R_BREAKS, breaks);
        bist_enter();
        reg_poll(R_STATUS, 32'h2, 32'h2, 100);
        @(negedge clk);
        if (ev_in_ready)
            fail("ev_in_ready high in BIST mode");
        bist_leave();
        reg_poll(R_STATUS, 32'h3, 32'h0, 400);
        hold_events = 0;
        drain_directed();
        send_directed(grid_word(stamp_now));
        drain_directed();
        reg_check(R_BREAKS, breaks + 1, "after BIST mode left while events were held (the first event after BIST mode is a break)");
    endtask

    // RACES WITH A TIME BREAK
    // A break event is offered in each cycle around a register write, and around the entry of BIST.
    // Every event must come back, and each break must count once.
    task automatic test_config();
        logic [31:0] breaks;
        logic [31:0] value;
        logic [31:0] first;
        logic [31:0] second;
        bit previous;

        power_on();
        wait_fill();
        directed_start();
        send_directed(grid_word(stamp_now));
        drain_directed();
        reg_check(R_BREAKS, 1, "after the first event");
        breaks = 1;

        // WRITE AND BREAK IN EACH CYCLE
        // Every third write moves SLICE between 2 and 3, and the last of them leaves it at 2. A SLICE
        // change that lands after its own event makes the next event a break, which it is anyway.
        for (int delay = 0; delay < 24; delay++) begin
            stamp_now = (stamp_now + 2000) % 8192;
            fork
                if (delay % 3 == 1)
                    reg_write(R_SLICE, 2 + delay % 2);
                else
                    reg_write(R_ARC, 32'h8463);
                begin
                    repeat (delay) @(negedge clk);
                    send_directed(grid_word(stamp_now));
                    idle_input();
                end
            join
            drain_directed();
            breaks++;
            reg_check(R_BREAKS, breaks, $sformatf("after a break %0d cycles after a write", delay));
        end

        // WRITE AND BREAK BEHIND A BURST
        // Ten events for u_part0 back to back use up its credits, so the break event waits in the
        // skid register while the write arrives.
        for (int delay = 0; delay < 40; delay += 2) begin
            first = stamp_now;
            stamp_now = (stamp_now + 2000) % 8192;
            fork
                begin
                    repeat (delay) @(negedge clk);
                    reg_write(R_ARC, 32'h8463);
                end
                begin
                    for (int i = 0; i < 10; i++)
                        send_directed(stripe_word(int'(first)));
                    send_directed(grid_word(stamp_now));
                    idle_input();
                end
            join
            drain_directed();
            breaks++;
            reg_check(R_BREAKS, breaks, $sformatf("after a burst and a break with a write %0d cycles in", delay));
        end

        // SLICE WRITES
        reg_write(R_SLICE, 2);
        send_directed(grid_word(stamp_now));
        drain_directed();
        reg_check(R_BREAKS, breaks, "after a write of SLICE with its own value");
        reg_write(R_SLICE, 4);
        send_directed(grid_word(stamp_now));
        drain_directed();
        breaks++;
        reg_check(R_BREAKS, breaks, "after SLICE changed from 2 to 4");
        reg_write(R_SLICE, 7);
        reg_check(R_SLICE, 6);
        send_directed(grid_word(stamp_now));
        drain_directed();
        breaks++;
        reg_check(R_BREAKS, breaks, "after SLICE changed from 4 to 6");
        reg_write(R_SLICE, 2);
        send_directed(grid_word(stamp_now));
        drain_directed();
        breaks++;

        // BIST ENTRY AND BREAK IN EACH CYCLE
        for (int delay = 0; delay < 16; delay++) begin
            stamp_now = (stamp_now + 2000) % 8192;
            tap_lock();
            bist_select_to_update();
            fork
                begin
                    repeat (delay) @(negedge clk);
                    send_directed(grid_word(stamp_now));
                    idle_input();
                end
                begin
                    repeat (40) @(negedge clk);
                    tap_select(IR_BIST_SEL, 0, previous);
                end
            join
            tap_busy = 0;
            drain_directed();
            reg_poll(R_STATUS, 32'h7, 32'h0, 400);
        end
        send_directed(grid_word(stamp_now));
        drain_directed();
        reg_read(R_BREAKS, breaks);

        // TICK_CYCLES CHANGES
        // T moves about 37 stored ticks in all, well short of the 64 that would make the next event
        // a break under the sweep guard.
        reg_read(R_TIME, first);
        reg_write(R_TICK_CYCLES, 10);
        repeat (1000) @(negedge clk);
        reg_write(R_TICK_CYCLES, 25);
        reg_read(R_TIME, second);
        value = (second - first) & 32'h1FFF;
        if (value < 95 || value > 112)
            fail($sformatf("TIME moved by %0d in about 1000 cycles at 10 cycles a tick", value));
        repeat (1000) @(negedge clk);
        reg_write(R_TICK_CYCLES, 0);
        reg_read(R_TIME, first);
        value = (first - second) & 32'h1FFF;
        if (value < 36 || value > 48)
            fail($sformatf("TIME moved by %0d in about 1000 cycles at 25 cycles a tick", value));
        repeat (300) @(negedge clk);
        reg_check(R_TIME, first, "after TICK_CYCLES was set to 0");
        stamp_now = int'(first);
        send_directed(grid_word(stamp_now));
        drain_directed();
        reg_check(R_BREAKS, breaks, "after an event at the time the base had reached");

        // REQUEST HELD LONG AFTER THE ACKNOWLEDGE
        register_lock();
        register_drive_point();
        reg_addr = R_ID;
        reg_req = 1;
        for (int i = 0; i < REG_TIMEOUT && !reg_ack; i++)
            @(negedge reg_clk);
        repeat (50) @(negedge reg_clk);
        if (!reg_ack || reg_rdata !== ID_VALUE)
            fail($sformatf("reg_ack %b and reg_rdata %h after reg_req was held 50 cycles past the acknowledge", reg_ack, reg_rdata));
        register_drive_point();
        reg_req = 0;
        for (int i = 0; i < REG_TIMEOUT && reg_ack; i++)
            @(negedge reg_clk);
        reg_addr = 0;
        reg_busy = 0;

        // COUNTERS
        reg_check(R_EVENTS, ev_sent, "after the races");
        reg_check(R_CORNERS, 0, "after events with no live ring pixel");
        reg_check(R_SEGMENTS, 0, "with no corner");
    endtask

    // MAIN
    // A comma-separated list runs its tests one after the other in one simulation.
    task automatic run_test(input string name);
        case (name)
            "ports": test_ports();
            "resets": test_resets();
            "tap": test_tap();
            "bist_abort": test_bist_abort();
            "config": test_config();
            "traffic", "timebase", "segments", "workload", "bist", "sweep_race": begin
                power_on();
                run_case(name);
            end
            "review": begin
                power_on();
                run_case(name);
                $display("R5: every output, scan_out included, was checked to change only at its own clock edge or a reset");
                $display("R8: the channel width is a layout item; the bench checks only the latency of every partition");
            end
            "bist_fault": begin
                logic [18:0] status;
                power_on();
                run_case(name);
                pulse_core_reset(4);
                tap_lock();
                read_bist_status(status);
                tap_busy = 0;
                if (status !== 0)
                    fail($sformatf("BIST_STATUS is %h after rst_n, expected it cleared", status));
            end
            default: fail($sformatf("unknown test %s", name));
        endcase
    endtask

    initial begin
        int start;
        #1;
        start = 0;
        for (int i = 0; i <= test_name.len(); i++)
            if (i == test_name.len() || test_name[i] == ",") begin
                // The next test starts with resets asserted, so keep them off the edge that the checks sample on.
                if (start > 0) begin
                    @(posedge clk);
                    #1;
                end
                $display("test %s", test_name.substr(start, i - 1));
                run_test(test_name.substr(start, i - 1));
                start = i + 1;
            end
        finish_bench();
    end

endmodule
