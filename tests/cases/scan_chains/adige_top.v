module adige_top (clk, reg_clk, rst_n, data_in, data_out, scan_en, scan_in, scan_out);
 input clk;
 input reg_clk;
 input rst_n;
 input data_in;
 output [3:0] data_out;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire [3:0] u_part0_scan_out;
 wire [3:0] u_part1_scan_out;
 wire [3:0] u_part2_scan_out;
 wire [3:0] u_part3_scan_out;
 wire \top_0[0] ;
 wire \top_0[1] ;
 wire \top_1[0] ;
 wire \top_1[1] ;
 wire \top_2[0] ;
 wire \top_2[1] ;
 wire \top_3[0] ;
 wire \top_3[1] ;
 wire \top_4[0] ;
 wire \top_4[1] ;
 wire \top_5[0] ;
 wire \top_5[1] ;
 wire \top_6[0] ;
 wire \top_6[1] ;
 wire \top_7[0] ;
 wire \top_7[1] ;
 wire \top_8[0] ;
 wire \top_8[1] ;
 wire \top_9[0] ;
 wire \top_9[1] ;
 wire \top_10[0] ;
 wire \top_10[1] ;
 wire \top_11[0] ;
 wire \top_11[1] ;
 wire \top_12[0] ;
 wire \top_12[1] ;
 wire \top_13[0] ;
 wire \top_13[1] ;
 wire \top_14[0] ;
 wire \top_14[1] ;
 wire \top_15[0] ;
 wire \top_15[1] ;
 wire scan_lockup_0_0_Q;
 wire scan_lockup_0_0_high;
 wire net7;

 adige_part u_part0 (.clk(clk),
    .rst_n(rst_n),
    .data_in(data_in),
    .data_out(data_out[0]),
    .scan_en(scan_en),
    .scan_in({scan_in[3],
    scan_in[2],
    scan_in[1],
    scan_in[0]}),
    .scan_out({u_part0_scan_out[3],
    u_part0_scan_out[2],
    u_part0_scan_out[1],
    u_part0_scan_out[0]}));
 adige_part u_part1 (.clk(clk),
    .rst_n(rst_n),
    .data_in(data_in),
    .data_out(data_out[1]),
    .scan_en(scan_en),
    .scan_in({scan_in[7],
    scan_in[6],
    scan_in[5],
    scan_in[4]}),
    .scan_out({u_part1_scan_out[3],
    u_part1_scan_out[2],
    u_part1_scan_out[1],
    u_part1_scan_out[0]}));
 adige_part u_part2 (.clk(clk),
    .rst_n(rst_n),
    .data_in(data_in),
    .data_out(data_out[2]),
    .scan_en(scan_en),
    .scan_in({scan_in[11],
    scan_in[10],
    scan_in[9],
    scan_in[8]}),
    .scan_out({u_part2_scan_out[3],
    u_part2_scan_out[2],
    u_part2_scan_out[1],
    u_part2_scan_out[0]}));
 adige_part u_part3 (.clk(clk),
    .rst_n(rst_n),
    .data_in(data_in),
    .data_out(data_out[3]),
    .scan_en(scan_en),
    .scan_in({scan_in[15],
    scan_in[14],
    scan_in[13],
    scan_in[12]}),
    .scan_out({u_part3_scan_out[3],
    u_part3_scan_out[2],
    u_part3_scan_out[1],
    u_part3_scan_out[0]}));
 sg13g2_sdfrbpq_1 \top_0[0]$_DFF_PN0_  (.Q(\top_0[0] ),
    .CLK(reg_clk),
    .RESET_B(rst_n),
    .SCD(u_part0_scan_out[0]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_0[1]$_DFF_PN0_  (.Q(\top_0[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_lockup_0_0_Q),
    .D(\top_0[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output0 (.A(\top_0[1] ),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \top_1[0]$_DFF_PN0_  (.Q(\top_1[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part0_scan_out[1]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_1[1]$_DFF_PN0_  (.Q(\top_1[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_1[0] ),
    .D(\top_1[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output1 (.A(\top_1[1] ),
    .X(scan_out[1]));
 sg13g2_sdfrbpq_1 \top_2[0]$_DFF_PN0_  (.Q(\top_2[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part0_scan_out[2]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_2[1]$_DFF_PN0_  (.Q(\top_2[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_2[0] ),
    .D(\top_2[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output2 (.A(\top_2[1] ),
    .X(scan_out[2]));
 sg13g2_sdfrbpq_1 \top_3[0]$_DFF_PN0_  (.Q(\top_3[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part0_scan_out[3]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_3[1]$_DFF_PN0_  (.Q(\top_3[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_3[0] ),
    .D(\top_3[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output3 (.A(\top_3[1] ),
    .X(scan_out[3]));
 sg13g2_sdfrbpq_1 \top_4[0]$_DFF_PN0_  (.Q(\top_4[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part1_scan_out[0]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_4[1]$_DFF_PN0_  (.Q(\top_4[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_4[0] ),
    .D(\top_4[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output4 (.A(\top_4[1] ),
    .X(scan_out[4]));
 sg13g2_sdfrbpq_1 \top_5[0]$_DFF_PN0_  (.Q(\top_5[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part1_scan_out[1]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_5[1]$_DFF_PN0_  (.Q(\top_5[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_5[0] ),
    .D(\top_5[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output5 (.A(\top_5[1] ),
    .X(scan_out[5]));
 sg13g2_sdfrbpq_1 \top_6[0]$_DFF_PN0_  (.Q(\top_6[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part1_scan_out[2]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_6[1]$_DFF_PN0_  (.Q(\top_6[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_6[0] ),
    .D(\top_6[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output6 (.A(\top_6[1] ),
    .X(scan_out[6]));
 sg13g2_sdfrbpq_1 \top_7[0]$_DFF_PN0_  (.Q(\top_7[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part1_scan_out[3]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_7[1]$_DFF_PN0_  (.Q(\top_7[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(net7),
    .D(\top_7[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output7 (.A(\top_7[1] ),
    .X(scan_out[7]));
 sg13g2_sdfrbpq_1 \top_8[0]$_DFF_PN0_  (.Q(\top_8[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part2_scan_out[0]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_8[1]$_DFF_PN0_  (.Q(\top_8[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_8[0] ),
    .D(\top_8[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output8 (.A(\top_8[1] ),
    .X(scan_out[8]));
 sg13g2_sdfrbpq_1 \top_9[0]$_DFF_PN0_  (.Q(\top_9[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part2_scan_out[1]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_9[1]$_DFF_PN0_  (.Q(\top_9[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_9[0] ),
    .D(\top_9[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output9 (.A(\top_9[1] ),
    .X(scan_out[9]));
 sg13g2_sdfrbpq_1 \top_10[0]$_DFF_PN0_  (.Q(\top_10[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part2_scan_out[2]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_10[1]$_DFF_PN0_  (.Q(\top_10[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_10[0] ),
    .D(\top_10[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output10 (.A(\top_10[1] ),
    .X(scan_out[10]));
 sg13g2_sdfrbpq_1 \top_11[0]$_DFF_PN0_  (.Q(\top_11[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part2_scan_out[3]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_11[1]$_DFF_PN0_  (.Q(\top_11[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_11[0] ),
    .D(\top_11[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output11 (.A(\top_11[1] ),
    .X(scan_out[11]));
 sg13g2_sdfrbpq_1 \top_12[0]$_DFF_PN0_  (.Q(\top_12[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part3_scan_out[0]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_12[1]$_DFF_PN0_  (.Q(\top_12[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_12[0] ),
    .D(\top_12[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output12 (.A(\top_12[1] ),
    .X(scan_out[12]));
 sg13g2_sdfrbpq_1 \top_13[0]$_DFF_PN0_  (.Q(\top_13[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part3_scan_out[1]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_13[1]$_DFF_PN0_  (.Q(\top_13[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_13[0] ),
    .D(\top_13[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output13 (.A(\top_13[1] ),
    .X(scan_out[13]));
 sg13g2_sdfrbpq_1 \top_14[0]$_DFF_PN0_  (.Q(\top_14[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part3_scan_out[2]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_14[1]$_DFF_PN0_  (.Q(\top_14[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_14[0] ),
    .D(\top_14[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output14 (.A(\top_14[1] ),
    .X(scan_out[14]));
 sg13g2_sdfrbpq_1 \top_15[0]$_DFF_PN0_  (.Q(\top_15[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(u_part3_scan_out[3]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \top_15[1]$_DFF_PN0_  (.Q(\top_15[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\top_15[0] ),
    .D(\top_15[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output15 (.A(\top_15[1] ),
    .X(scan_out[15]));
 sg13g2_dllrq_1 scan_lockup_0_0 (.D(\top_0[0] ),
    .GATE_N(reg_clk),
    .RESET_B(scan_lockup_0_0_high),
    .Q(scan_lockup_0_0_Q));
 sg13g2_tiehi scan_lockup_0_0_tie (.L_HI(scan_lockup_0_0_high));
 sg13g2_buf_2 rebuffer1 (.A(\top_7[0] ),
    .X(net7));
endmodule
