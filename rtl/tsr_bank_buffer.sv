// Block buffer of two halves: port A fills the next block, port B reads the current one.
module tsr_bank_buffer
  import tsr_pkg::*;
(
  input  logic                clk_dsp,
  input  logic                rst_dsp_n,

  input  logic                sample_valid,
  input  logic [FFT_LOG2-1:0] sample_index,
  input  logic [31:0]         sample_data,
  input  logic                sample_swap,
  output logic                fill_half,

  input  logic                read_enable,
  input  logic                read_half,
  input  logic [FFT_LOG2-1:0] read_index,
  output logic [31:0]         read_data
);

  // HALF EXCHANGE
  // The swap sample is written at the same edge, into the old fill half.
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      fill_half <= 1'b0;
    end else if (sample_swap) begin
      fill_half <= ~fill_half;
    end
  end

  // MEMORY
  tsr_sram_2p #(
    .DEPTH(2 * FFT_LEN)
  ) u_memory (
    .wr_clk(clk_dsp),
    .wr_en(sample_valid),
    .wr_addr({fill_half, sample_index}),
    .wr_data(sample_data),
    .rd_clk(clk_dsp),
    .rd_en(read_enable),
    .rd_addr({read_half, read_index}),
    .rd_data(read_data)
  );

endmodule
