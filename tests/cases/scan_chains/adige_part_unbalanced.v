module adige_part (clk, rst_n, data_in, data_out, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input data_in;
 output data_out;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire \stage_0[0] ;
 wire \stage_0[1] ;
 wire scan_chain_out_0;
 wire scan_lockup_high_0;
 wire \stage_1[0] ;
 wire \stage_1[1] ;
 wire scan_chain_out_1;
 wire scan_lockup_high_1;
 wire \stage_2[0] ;
 wire \stage_2[1] ;
 wire scan_chain_out_2;
 wire scan_lockup_high_2;
 wire \stage_3[0] ;
 wire \stage_3[1] ;
 wire scan_chain_out_3;
 wire scan_lockup_high_3;
 wire net1;
 wire \stage_1[2] ;
 wire \stage_1[3] ;

 sg13g2_sdfrbpq_1 \stage_0[0]$_DFF_PN0_  (.Q(\stage_0[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(net1),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \stage_0[1]$_DFF_PN0_  (.Q(\stage_0[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\stage_0[0] ),
    .D(\stage_0[0] ),
    .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_0 (.D(\stage_0[1] ),
    .GATE_N(clk),
    .RESET_B(scan_lockup_high_0),
    .Q(scan_chain_out_0));
 sg13g2_tiehi scan_lockup_tie_0 (.L_HI(scan_lockup_high_0));
 sg13g2_buf_1 output0 (.A(scan_chain_out_0),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \stage_1[0]$_DFF_PN0_  (.Q(\stage_1[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \stage_1[1]$_DFF_PN0_  (.Q(\stage_1[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\stage_1[0] ),
    .D(\stage_1[0] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \stage_1[2]$_DFF_PN0_  (.Q(\stage_1[2] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\stage_1[1] ),
    .D(\stage_1[1] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \stage_1[3]$_DFF_PN0_  (.Q(\stage_1[3] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\stage_1[2] ),
    .D(\stage_1[2] ),
    .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_1 (.D(\stage_1[3] ),
    .GATE_N(clk),
    .RESET_B(scan_lockup_high_1),
    .Q(scan_chain_out_1));
 sg13g2_tiehi scan_lockup_tie_1 (.L_HI(scan_lockup_high_1));
 sg13g2_buf_1 output1 (.A(scan_chain_out_1),
    .X(scan_out[1]));
 sg13g2_sdfrbpq_1 \stage_2[0]$_DFF_PN0_  (.Q(\stage_2[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[2]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \stage_2[1]$_DFF_PN0_  (.Q(\stage_2[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\stage_2[0] ),
    .D(\stage_2[0] ),
    .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_2 (.D(\stage_2[1] ),
    .GATE_N(clk),
    .RESET_B(scan_lockup_high_2),
    .Q(scan_chain_out_2));
 sg13g2_tiehi scan_lockup_tie_2 (.L_HI(scan_lockup_high_2));
 sg13g2_buf_1 output2 (.A(scan_chain_out_2),
    .X(scan_out[2]));
 sg13g2_sdfrbpq_1 \stage_3[0]$_DFF_PN0_  (.Q(\stage_3[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \stage_3[1]$_DFF_PN0_  (.Q(\stage_3[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\stage_3[0] ),
    .D(\stage_3[0] ),
    .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_3 (.D(\stage_3[1] ),
    .GATE_N(clk),
    .RESET_B(scan_lockup_high_3),
    .Q(scan_chain_out_3));
 sg13g2_tiehi scan_lockup_tie_3 (.L_HI(scan_lockup_high_3));
 sg13g2_buf_1 output3 (.A(scan_chain_out_3),
    .X(scan_out[3]));
 sg13g2_dlygate4sd3_1 hold1 (.A(scan_in[0]),
    .X(net1));
 sg13g2_and2_1 _1_ (.A(\stage_3[1] ),
    .B(\stage_2[1] ),
    .X(data_out));
endmodule
