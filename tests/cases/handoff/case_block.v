module case_block (clk,
    d,
    q);
 input clk;
 input d;
 output [1:0] q;

 sg13g2_dfrbpq_1 q_reg_0 (.CLK(clk), .D(d), .Q(q[0]), .RESET_B(1'b1));
 sg13g2_dfrbpq_1 q_reg_1 (.CLK(clk), .D(q[0]), .Q(q[1]), .RESET_B(1'b1));
endmodule
