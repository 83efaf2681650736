// Two-port SRAM, written on port A and read on port B, mapped to an IHP macro by depth.
module tsr_sram_2p #(
  parameter int DEPTH = 512,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              wr_clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [31:0]       wr_data,
  input  logic              rd_clk,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [31:0]       rd_data
);

  localparam logic [31:0] ALL_BYTES = '1;

  // Every write is a full word, so the bit masks are tied high. The datasheet asks
  // for A_DLY and B_DLY at 1. BIST is not used.
  if (DEPTH == 256) begin : g_256
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK(wr_clk), .A_MEN(wr_en), .A_WEN(wr_en), .A_REN(1'b0),
      .A_ADDR(wr_addr), .A_DIN(wr_data), .A_DLY(1'b1), .A_DOUT(), .A_BM(ALL_BYTES),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
      .B_CLK(rd_clk), .B_MEN(rd_en), .B_WEN(1'b0), .B_REN(rd_en),
      .B_ADDR(rd_addr), .B_DIN('0), .B_DLY(1'b1), .B_DOUT(rd_data), .B_BM(ALL_BYTES),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
    );
  end else if (DEPTH == 512) begin : g_512
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK(wr_clk), .A_MEN(wr_en), .A_WEN(wr_en), .A_REN(1'b0),
      .A_ADDR(wr_addr), .A_DIN(wr_data), .A_DLY(1'b1), .A_DOUT(), .A_BM(ALL_BYTES),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
      .B_CLK(rd_clk), .B_MEN(rd_en), .B_WEN(1'b0), .B_REN(rd_en),
      .B_ADDR(rd_addr), .B_DIN('0), .B_DLY(1'b1), .B_DOUT(rd_data), .B_BM(ALL_BYTES),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
    );
  end else begin : g_1024
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
      .A_CLK(wr_clk), .A_MEN(wr_en), .A_WEN(wr_en), .A_REN(1'b0),
      .A_ADDR(wr_addr), .A_DIN(wr_data), .A_DLY(1'b1), .A_DOUT(), .A_BM(ALL_BYTES),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
      .B_CLK(rd_clk), .B_MEN(rd_en), .B_WEN(1'b0), .B_REN(rd_en),
      .B_ADDR(rd_addr), .B_DIN('0), .B_DLY(1'b1), .B_DOUT(rd_data), .B_BM(ALL_BYTES),
      .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
      .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
    );
  end

endmodule
