module case_block (clk,
    d,
    q,
    VDD,
    VSS);
 input clk;
 input d;
 output [1:0] q;
 inout VDD;
 inout VSS;

 sg13g2_dfrbpq_1 q_reg_0 (.VDD(VDD), .VSS(VSS), .CLK(clk), .D(d), .Q(q[0]), .RESET_B(1'b1));
 sg13g2_dfrbpq_1 q_reg_1 (.VDD(VDD), .VSS(VSS), .CLK(clk), .D(q[0]), .Q(q[1]), .RESET_B(1'b1));
endmodule
