// Keighley-TSR top: sample input, broadcast to four banks, merge, tracker, report, recorder, replay and registers.
module tsr_top
  import tsr_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_dsp,
  input  logic        clk_fe,
  input  logic        clk_rp,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        rst_dsp_n,
  input  logic        rst_fe_n,
  input  logic        rst_rp_n,
  input  logic        hresetn,

  // FRONT-END SAMPLES
  input  logic        fe_valid,
  input  logic [15:0] fe_i,
  input  logic [15:0] fe_q,

  // TRACKER REPORT
  output logic        trk_tvalid,
  input  logic        trk_tready,
  output logic [63:0] trk_tdata,
  output logic        trk_tlast,

  // REPLAY
  output logic        rp_tvalid,
  input  logic        rp_tready,
  output logic [63:0] rp_tdata,
  output logic        rp_tlast,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
