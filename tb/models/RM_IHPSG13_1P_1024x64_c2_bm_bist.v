module RM_IHPSG13_1P_1024x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [9:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [9:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    localparam WORDS = 1024;
    localparam BITS = 64;

    reg [BITS-1:0] memory [0:WORDS-1];
    reg [BITS-1:0] data_out;

    // PORT SELECT
    wire             clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire             enable = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire             write  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire             read   = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [9:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [BITS-1:0]  din    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [BITS-1:0]  mask   = A_BIST_EN ? A_BIST_BM   : A_BM;
    wire [BITS-1:0]  merged = (memory[address] & ~mask) | (din & mask);

    // FAULT INJECTION
    // +sram_fault=a,b|c makes every instance whose path holds a, and b or c, read one bit stuck at 1
    // Names are compared on their letters and digits alone, since a netlist writes hierarchy in its own way.
    // at address +sram_fault_addr (default the last word, which the surface never uses).
    reg        faulty;
    integer    fault_address;
    integer    fault_bit;

    initial begin : FAULT_SETUP
        string wanted, part, path;
        integer start, position;
        faulty = 0;
        fault_address = WORDS - 1;
        fault_bit = 0;
        path = plain($sformatf("%m"));
        if ($value$plusargs("sram_fault=%s", wanted)) begin
            faulty = 1;
            start = 0;
            for (position = 0; position <= wanted.len(); position = position + 1) begin
                if (position == wanted.len() || wanted[position] == ",") begin
                    part = plain(wanted.substr(start, position - 1));
                    if (!contains(path, part))
                        faulty = 0;
                    start = position + 1;
                end
            end
            if ($value$plusargs("sram_fault_addr=%d", fault_address)) ;
            if ($value$plusargs("sram_fault_bit=%d", fault_bit)) ;
            if (faulty)
                $display("SRAM fault: %m reads bit %0d of word %0d stuck at 1", fault_bit, fault_address);
        end
    end

    function automatic string plain(input string text);
        integer i;
        plain = "";
        for (i = 0; i < text.len(); i = i + 1)
            if (text[i] == "|" || text[i] >= "a" && text[i] <= "z" || text[i] >= "A" && text[i] <= "Z" || text[i] >= "0" && text[i] <= "9")
                plain = {plain, text.substr(i, i)};
    endfunction

    function automatic bit contains(input string text, input string part);
        integer i, start, stop;
        contains = 0;
        start = 0;
        for (stop = 0; stop <= part.len(); stop = stop + 1)
            if (stop == part.len() || part[stop] == "|") begin
                for (i = 0; i + stop - start <= text.len(); i = i + 1)
                    if (stop > start && text.substr(i, i + stop - start - 1) == part.substr(start, stop - 1))
                        contains = 1;
                start = stop + 1;
            end
    endfunction

    function automatic [BITS-1:0] faulted(input [BITS-1:0] value, input [9:0] where);
        faulted = value;
        if (faulty && where == fault_address[9:0])
            faulted[fault_bit] = 1'b1;
    endfunction

    // ARRAY
    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= merged;
            if (read)
                data_out <= faulted(merged, address);
        end else if (enable && read) begin
            data_out <= faulted(memory[address], address);
        end
    end

    assign A_DOUT = data_out;

    // BIST ENABLE SWITCH
    // Neither port may access the array at the last edge before A_BIST_EN changes, at the first edge
    // that sees the new value, or at the edge after that.
    wire access = (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN));

    // The check is armed after eight edges of each clock, because the first edges after time zero
    // come from an arbitrary start while reset is still asserted.
    reg  functional_known = 0, functional_enable, functional_access, functional_after = 0;
    reg  bist_known = 0, bist_enable, bist_access, bist_after = 0;
    reg  [3:0] functional_edges = 0;
    reg  [3:0] bist_edges = 0;

    always @(posedge A_CLK) begin
        if (functional_known && A_BIST_EN !== functional_enable) begin
            if (functional_access || access)
                $error("%m: access next to a change of A_BIST_EN (A_CLK, enable %b to %b)", functional_enable, A_BIST_EN);
            functional_after <= 1;
        end else begin
            if (functional_known && functional_after && access)
                $error("%m: access in the cycle after a change of A_BIST_EN (A_CLK)");
            functional_after <= 0;
        end
        if (functional_edges != 4'd8)
            functional_edges <= functional_edges + 4'd1;
        functional_known <= (functional_edges == 4'd8) && (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1);
        functional_enable <= A_BIST_EN;
        functional_access <= access;
    end

    always @(posedge A_BIST_CLK) begin
        if (bist_known && A_BIST_EN !== bist_enable) begin
            if (bist_access || access)
                $error("%m: access next to a change of A_BIST_EN (A_BIST_CLK, enable %b to %b)", bist_enable, A_BIST_EN);
            bist_after <= 1;
        end else begin
            if (bist_known && bist_after && access)
                $error("%m: access in the cycle after a change of A_BIST_EN (A_BIST_CLK)");
            bist_after <= 0;
        end
        if (bist_edges != 4'd8)
            bist_edges <= bist_edges + 4'd1;
        bist_known <= (bist_edges == 4'd8) && (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1);
        bist_enable <= A_BIST_EN;
        bist_access <= access;
    end

endmodule
