module tsr_top (clk_dsp,
    clk_fe,
    clk_rp,
    fe_valid,
    hclk,
    hresetn,
    rst_dsp_n,
    rst_fe_n,
    rst_rp_n,
    scan_clk,
    scan_en,
    scan_mode,
    trk_tvalid,
    scan_in,
    scan_out);
 input clk_dsp;
 input clk_fe;
 input clk_rp;
 input fe_valid;
 input hclk;
 input hresetn;
 input rst_dsp_n;
 input rst_fe_n;
 input rst_rp_n;
 input scan_clk;
 input scan_en;
 input scan_mode;
 output trk_tvalid;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire dsp_clk;
 wire fe_clk;
 wire rp_clk;
 wire ahb_clk;
 wire clknet_dsp_0;
 wire clknet_dsp_1;
 wire clknet_fe_0;
 wire one;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire \bank_valid[0] ;
 wire \bank_valid[1] ;
 wire \sample_valid ;
 wire \sample_seen ;
 wire \ahb_state ;
 wire \rp_state ;
 wire \replay_state ;
 wire _0_;

 sg13g2_tiehi tie1 (.L_HI(one));
 sg13g2_mux2_2 \u_clock_mux_dsp.u_cell  (.X(dsp_clk),
    .A0(clk_dsp),
    .A1(scan_clk),
    .S(scan_mode));
 sg13g2_mux2_2 \u_clock_mux_fe.u_cell  (.X(fe_clk),
    .A0(clk_fe),
    .A1(scan_clk),
    .S(scan_mode));
 sg13g2_mux2_2 \u_clock_mux_rp.u_cell  (.X(rp_clk),
    .A0(clk_rp),
    .A1(scan_clk),
    .S(scan_mode));
 sg13g2_mux2_2 \u_clock_mux_hclk.u_cell  (.X(ahb_clk),
    .A0(hclk),
    .A1(scan_clk),
    .S(scan_mode));
 sg13g2_buf_4 clkbuf_dsp_0 (.X(clknet_dsp_0),
    .A(dsp_clk));
 sg13g2_buf_4 clkbuf_dsp_1 (.X(clknet_dsp_1),
    .A(clknet_dsp_0));
 sg13g2_buf_4 clkbuf_fe_0 (.X(clknet_fe_0),
    .A(fe_clk));
 sg13g2_dlhrq_1 \lockup[0]  (.Q(net1),
    .D(scan_in[0]),
    .GATE(clknet_dsp_1),
    .RESET_B(one));
 sg13g2_dlhrq_1 \lockup[1]  (.Q(net2),
    .D(scan_in[1]),
    .GATE(clknet_dsp_1),
    .RESET_B(one));
 sg13g2_dlhrq_1 \lockup[2]  (.Q(net3),
    .D(scan_in[2]),
    .GATE(clknet_dsp_0),
    .RESET_B(one));
 sg13g2_dlhrq_1 \lockup[3]  (.Q(net4),
    .D(scan_in[3]),
    .GATE(clknet_dsp_0),
    .RESET_B(one));
 tsr_bank u_bank0 (.bb_valid(\sample_valid ),
    .clk_dsp(clknet_dsp_1),
    .res_valid(\bank_valid[0] ),
    .rst_dsp_n(rst_dsp_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({net2,
    net1}),
    .scan_out({net6,
    net5}));
 tsr_bank u_bank1 (.bb_valid(\sample_valid ),
    .clk_dsp(clknet_dsp_0),
    .res_valid(\bank_valid[1] ),
    .rst_dsp_n(rst_dsp_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in({net4,
    net3}),
    .scan_out({net8,
    net7}));
 sg13g2_sdfrbpq_1 \bank_out[0]$_DFF_PN0_  (.Q(scan_out[0]),
    .CLK(clknet_dsp_1),
    .RESET_B(rst_dsp_n),
    .SCD(net5),
    .D(\bank_valid[0] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \bank_out[1]$_DFF_PN0_  (.Q(scan_out[1]),
    .CLK(clknet_dsp_0),
    .RESET_B(rst_dsp_n),
    .SCD(net6),
    .D(\bank_valid[0] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \bank_out[2]$_DFF_PN0_  (.Q(scan_out[2]),
    .CLK(clknet_dsp_1),
    .RESET_B(rst_dsp_n),
    .SCD(net7),
    .D(\bank_valid[1] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \bank_out[3]$_DFF_PN0_  (.Q(scan_out[3]),
    .CLK(dsp_clk),
    .RESET_B(rst_dsp_n),
    .SCD(net8),
    .D(\bank_valid[1] ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \sample_valid$_DFF_PN0_  (.Q(\sample_valid ),
    .CLK(clknet_fe_0),
    .RESET_B(rst_fe_n),
    .SCD(scan_in[4]),
    .D(fe_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \sample_seen$_DFF_PN0_  (.Q(\sample_seen ),
    .CLK(fe_clk),
    .RESET_B(rst_fe_n),
    .SCD(\sample_valid ),
    .D(\sample_valid ),
    .SCE(scan_en));
 sg13g2_buf_1 output1 (.X(scan_out[4]),
    .A(\sample_seen ));
 sg13g2_sdfrbpq_1 \ahb_state$_DFF_PN0_  (.Q(\ahb_state ),
    .CLK(ahb_clk),
    .RESET_B(hresetn),
    .SCD(scan_in[5]),
    .D(_0_),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \rp_state$_DFF_PN0_  (.Q(\rp_state ),
    .CLK(rp_clk),
    .RESET_B(rst_rp_n),
    .SCD(\ahb_state ),
    .D(\ahb_state ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \replay_state$_DFF_PN0_  (.Q(scan_out[5]),
    .CLK(rp_clk),
    .RESET_B(rst_rp_n),
    .SCD(\rp_state ),
    .D(\rp_state ),
    .SCE(scan_en));
 sg13g2_xor2_1 _1_ (.X(_0_),
    .A(\bank_valid[0] ),
    .B(\bank_valid[1] ));
 sg13g2_and2_1 _2_ (.X(trk_tvalid),
    .A(\sample_seen ),
    .B(\rp_state ));
endmodule
