// One search bank: block buffer, hypothesis sequencer, dechirp, FFT, peak and mean.
module tsr_bank
  import tsr_pkg::*;
(
  input  logic                clk_dsp,
  input  logic                rst_dsp_n,

  // BROADCAST IN
  input  logic                bb_valid,
  input  logic [FFT_LOG2-1:0] bb_index,
  input  logic [31:0]         bb_data,           // I in [31:16], Q in [15:0]
  input  logic                bb_swap,

  // CONFIGURATION IN
  input  logic                cfg_valid,
  input  logic [2:0]          cfg_addr,
  input  logic [31:0]         cfg_data,

  // RESULT OUT
  output logic                res_valid,
  output logic                res_last,
  output logic                res_overrun,
  output logic [HYP_W-1:0]    res_hyp,
  output logic [FFT_LOG2-1:0] res_bin,
  output logic [31:0]         res_peak,
  output logic [31:0]         res_mean,

  // SCAN
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
