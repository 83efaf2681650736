// Falling-edge capture of the broadcast and configuration ports, then a rising-edge register.
module tsr_bank_input
  import tsr_pkg::*;
(
  input  logic                clk_dsp,
  input  logic                rst_dsp_n,

  input  logic                bb_valid,
  input  logic [FFT_LOG2-1:0] bb_index,
  input  logic [31:0]         bb_data,
  input  logic                bb_swap,
  input  logic                cfg_valid,
  input  logic [2:0]          cfg_addr,
  input  logic [31:0]         cfg_data,

  output logic                sample_valid,
  output logic [FFT_LOG2-1:0] sample_index,
  output logic [31:0]         sample_data,
  output logic                sample_swap,
  output logic                write_valid,
  output logic [2:0]          write_addr,
  output logic [31:0]         write_data
);

  logic                bb_valid_fall;
  logic [FFT_LOG2-1:0] bb_index_fall;
  logic [31:0]         bb_data_fall;
  logic                bb_swap_fall;
  logic                cfg_valid_fall;
  logic [2:0]          cfg_addr_fall;
  logic [31:0]         cfg_data_fall;

  // FALLING-EDGE CAPTURE
  // Bank flops see clk_dsp up to 2.1 ns after the top flops that drive these
  // ports. Capturing on the falling edge gives half a period of hold margin.
  always_ff @(negedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      bb_valid_fall <= 1'b0;
      bb_index_fall <= '0;
      bb_data_fall <= '0;
      bb_swap_fall <= 1'b0;
      cfg_valid_fall <= 1'b0;
      cfg_addr_fall <= '0;
      cfg_data_fall <= '0;
    end else begin
      bb_valid_fall <= bb_valid;
      bb_index_fall <= bb_index;
      bb_data_fall <= bb_data;
      bb_swap_fall <= bb_swap;
      cfg_valid_fall <= cfg_valid;
      cfg_addr_fall <= cfg_addr;
      cfg_data_fall <= cfg_data;
    end
  end

  // RISING-EDGE REGISTER
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      sample_valid <= 1'b0;
      sample_index <= '0;
      sample_data <= '0;
      sample_swap <= 1'b0;
      write_valid <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      sample_valid <= bb_valid_fall;
      sample_index <= bb_index_fall;
      sample_data <= bb_data_fall;
      sample_swap <= bb_valid_fall & bb_swap_fall;
      write_valid <= cfg_valid_fall;
      write_addr <= cfg_addr_fall;
      write_data <= cfg_data_fall;
    end
  end

endmodule
