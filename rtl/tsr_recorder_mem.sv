// Recorder memories: four 1024x32 two-port SRAMs, written by word on clk_fe and read by beat on clk_rp.
module tsr_recorder_mem
  import tsr_pkg::*;
(
  // WRITE PORT
  input  logic                       wr_clk,
  input  logic                       wr_en,
  input  logic [REC_WORD_ADDR_W-1:0] wr_word,
  input  logic [31:0]                wr_data,

  // READ PORT
  input  logic                       rd_clk,
  input  logic                       rd_en,
  input  logic [REC_BEAT_ADDR_W-1:0] rd_beat,
  output logic [REC_MEMS-1:0][31:0]  rd_words
);

  // Word w sits in memory w[1:0] at address w >> 2, so beat b is words 2b and 2b+1
  // in memories {0, 1} or {2, 3} at address b >> 1.
  for (genvar m = 0; m < REC_MEMS; m++) begin : g_mem
    logic write_here;
    logic read_here;

    assign write_here = wr_en && (wr_word[1:0] == 2'(m));
    assign read_here = rd_en && (rd_beat[0] == 1'(m / 2));

    tsr_sram_2p #(
      .DEPTH(1 << REC_ADDR_W)
    ) u_sram (
      .wr_clk(wr_clk),
      .wr_en(write_here),
      .wr_addr(wr_word[REC_WORD_ADDR_W-1:2]),
      .wr_data(wr_data),
      .rd_clk(rd_clk),
      .rd_en(read_here),
      .rd_addr(rd_beat[REC_BEAT_ADDR_W-1:1]),
      .rd_data(rd_words[m])
    );
  end

endmodule
