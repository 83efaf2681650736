module tsr_bank (bb_valid,
    clk_dsp,
    res_valid,
    rst_dsp_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input bb_valid;
 input clk_dsp;
 output res_valid;
 input rst_dsp_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_dsp_n;
 wire clknet_0;
 wire clknet_1;
 wire clknet_2;
 wire gated_clk;
 wire bank_rst_n;
 wire one;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire lockup_q;
 wire \stage1 ;
 wire \stage2 ;
 wire \capture[0] ;
 wire \capture[1] ;
 wire \pipe[0] ;
 wire \pipe[1] ;
 wire \pipe[2] ;
 wire \count[0] ;
 wire \count[1] ;
 wire \count[2] ;
 wire _0_;
 wire _1_;
 wire _2_;

 sg13g2_tiehi tie1 (.L_HI(one));
 sg13g2_inv_1 clkinv (.Y(clk_dsp_n),
    .A(clk_dsp));
 sg13g2_buf_1 clkbuf_0 (.X(clknet_0),
    .A(clk_dsp));
 sg13g2_buf_1 clkbuf_1 (.X(clknet_1),
    .A(clknet_0));
 sg13g2_buf_1 clkbuf_2 (.X(clknet_2),
    .A(clknet_1));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GCLK(gated_clk),
    .GATE(bb_valid),
    .CLK(clknet_0),
    .SCE(scan_en));
 sg13g2_mux2_1 \u_reset_sync.bypass  (.X(bank_rst_n),
    .A0(\stage2 ),
    .A1(rst_dsp_n),
    .S(scan_mode));
 sg13g2_buf_1 input1 (.X(net1),
    .A(scan_in[0]));
 sg13g2_dlhrq_1 lockup_1 (.Q(lockup_q),
    .D(scan_in[1]),
    .GATE(clk_dsp),
    .RESET_B(one));
 sg13g2_sdfrbpq_1 \stage1$_DFF_PN0_  (.Q(\stage1 ),
    .CLK(clk_dsp),
    .RESET_B(rst_dsp_n),
    .SCD(net3),
    .D(one),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \stage2$_DFF_PN0_  (.Q(\stage2 ),
    .CLK(clk_dsp),
    .RESET_B(rst_dsp_n),
    .SCD(\stage1 ),
    .D(\stage1 ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \capture[0]$_DFF_NN0_  (.Q(\capture[0] ),
    .CLK(clk_dsp_n),
    .RESET_B(bank_rst_n),
    .SCD(net1),
    .D(bb_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \capture[1]$_DFF_NN0_  (.Q(\capture[1] ),
    .CLK(clk_dsp_n),
    .RESET_B(bank_rst_n),
    .SCD(\capture[0] ),
    .D(\capture[0] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \pipe[0]$_DFF_PN0_  (.Q(\pipe[0] ),
    .CLK(clknet_1),
    .RESET_B(bank_rst_n),
    .SCD(\capture[1] ),
    .D(_0_),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \pipe[1]$_DFF_PN0_  (.Q(\pipe[1] ),
    .CLK(clk_dsp),
    .RESET_B(bank_rst_n),
    .SCD(\pipe[0] ),
    .D(\pipe[0] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \pipe[2]$_DFF_PN0_  (.Q(\pipe[2] ),
    .CLK(gated_clk),
    .RESET_B(bank_rst_n),
    .SCD(\pipe[1] ),
    .D(\pipe[1] ),
    .SCE(scan_en));
 sg13g2_dlygate4sd3_1 hold1 (.X(net3),
    .A(\pipe[2] ));
 sg13g2_buf_1 output2 (.X(scan_out[0]),
    .A(\stage2 ));
 sg13g2_xor2_1 _3_ (.X(_0_),
    .A(\capture[1] ),
    .B(\count[2] ));
 sg13g2_sdfrbpq_1 \count[0]$_DFF_NN0_  (.Q(\count[0] ),
    .CLK(clk_dsp_n),
    .RESET_B(bank_rst_n),
    .SCD(lockup_q),
    .D(_1_),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \count[1]$_DFF_PN0_  (.Q(\count[1] ),
    .CLK(clknet_1),
    .RESET_B(bank_rst_n),
    .SCD(\capture[0] ),
    .D(_2_),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \count[2]$_DFF_PN0_  (.Q(\count[2] ),
    .CLK(clk_dsp),
    .RESET_B(bank_rst_n),
    .SCD(net4),
    .D(\count[1] ),
    .SCE(scan_en));
 sg13g2_buf_1 rebuffer3 (.X(net4),
    .A(\count[1] ));
 sg13g2_sdfrbpq_1 \result$_DFF_PN0_  (.Q(net5),
    .CLK(clknet_2),
    .RESET_B(bank_rst_n),
    .SCD(\count[2] ),
    .D(_2_),
    .SCE(scan_en));
 sg13g2_inv_1 _4_ (.Y(_1_),
    .A(\count[0] ));
 sg13g2_xor2_1 _5_ (.X(_2_),
    .A(\count[0] ),
    .B(\count[1] ));
 sg13g2_and2_1 _6_ (.X(res_valid),
    .A(net5),
    .B(\pipe[2] ));
 assign scan_out[1] = net5;
endmodule
