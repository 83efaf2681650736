`timescale 1ns / 1ps

// OUTPUT WATCH
// Samples on the falling edge of the output's clock, where every register
// output has settled, and reports each stretch of unknown bits once.
module reset_sim_watch #(
  parameter NAME = "",
  parameter WIDTH = 1
) (
  input logic             clk,
  input logic             released,
  input logic             qualifier,            // value must be known while this is not 0
  input logic             done,
  input logic [WIDTH-1:0] value
);

  bit unknown;
  bit reported_released;
  int samples;

  always @(negedge clk) begin
    samples++;
    if (qualifier !== 1'b0 && $isunknown(value)) begin
      if (!unknown || released !== reported_released) begin
        $display("UNKNOWN %0s %0s at %0.3f ns: %b", NAME, released ? "after release" : "in reset", $realtime, value);
      end
      unknown = 1'b1;
      reported_released = released;
    end else if (unknown) begin
      $display("KNOWN %0s at %0.3f ns", NAME, $realtime);
      unknown = 1'b0;
    end
  end

  always @(posedge done) begin
    $display("CHECKED %0s %0d", NAME, samples);
  end

endmodule

// BANK
module reset_sim_bank;

  import tsr_pkg::*;

  localparam real DSP_PERIOD = 8.51;
  localparam int DSP_RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 300;

  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic released = 1'b0;
  logic done = 1'b0;

  always #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;

  logic                res_valid;
  logic                res_last;
  logic                res_overrun;
  logic [HYP_W-1:0]    res_hyp;
  logic [FFT_LOG2-1:0] res_bin;
  logic [31:0]         res_peak;
  logic [31:0]         res_mean;
  logic [3:0]          scan_out;

  tsr_bank dut (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(rst_dsp_n),
    .bb_valid(1'b0),
    .bb_index('0),
    .bb_data('0),
    .bb_swap(1'b0),
    .cfg_valid(1'b0),
    .cfg_addr('0),
    .cfg_data('0),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_overrun(res_overrun),
    .res_hyp(res_hyp),
    .res_bin(res_bin),
    .res_peak(res_peak),
    .res_mean(res_mean),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  reset_sim_watch #("res_valid", 1) u_res_valid (clk_dsp, released, 1'b1, done, res_valid);
  reset_sim_watch #("res_last", 1) u_res_last (clk_dsp, released, 1'b1, done, res_last);
  reset_sim_watch #("res_overrun", 1) u_res_overrun (clk_dsp, released, 1'b1, done, res_overrun);

  // DATA OUTPUTS
  reset_sim_watch #("res_hyp", HYP_W) u_res_hyp (clk_dsp, released, res_valid, done, res_hyp);
  reset_sim_watch #("res_bin", FFT_LOG2) u_res_bin (clk_dsp, released, res_valid, done, res_bin);
  reset_sim_watch #("res_peak", 32) u_res_peak (clk_dsp, released, res_valid, done, res_peak);
  reset_sim_watch #("res_mean", 32) u_res_mean (clk_dsp, released, res_valid, done, res_mean);

  // RESET AND RUN
  // The clock starts low, so the release at a whole number of periods falls
  // on a falling edge after exactly that many rising edges.
  initial begin
    #(DSP_RESET_CYCLES * DSP_PERIOD);
    rst_dsp_n = 1'b1;
    released = 1'b1;
    $display("RELEASE rst_dsp_n at %0.3f ns", $realtime);
    repeat (RUN_CYCLES) @(posedge clk_dsp);
    done = 1'b1;
    #1;
    $display("END at %0.3f ns", $realtime);
    $finish;
  end

endmodule

// TOP
module reset_sim_top;

  localparam real DSP_PERIOD = 8.51;
  localparam real FE_PERIOD = 25.0;
  localparam real RP_PERIOD = 10.0;
  localparam real AHB_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int DSP_RESET_CYCLES = 40;
  localparam int FE_RESET_CYCLES = 20;
  localparam int RP_RESET_CYCLES = 35;
  localparam int AHB_RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 300;                     // of clk_fe, the slowest clock

  logic clk_dsp = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_rp = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_rp_n = 1'b0;
  logic hresetn = 1'b0;
  logic done = 1'b0;

  always #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;
  always #(FE_PERIOD / 2) clk_fe = ~clk_fe;
  always #(RP_PERIOD / 2) clk_rp = ~clk_rp;
  always #(AHB_PERIOD / 2) hclk = ~hclk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  logic        trk_tvalid;
  logic [63:0] trk_tdata;
  logic        trk_tlast;
  logic        rp_tvalid;
  logic [63:0] rp_tdata;
  logic        rp_tlast;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [23:0] scan_out;

  // Idle sources and sinks: no samples, both streams ready, AHB-Lite IDLE
  tsr_top dut (
    .clk_dsp(clk_dsp),
    .clk_fe(clk_fe),
    .clk_rp(clk_rp),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .rst_dsp_n(rst_dsp_n),
    .rst_fe_n(rst_fe_n),
    .rst_rp_n(rst_rp_n),
    .hresetn(hresetn),
    .fe_valid(1'b0),
    .fe_i('0),
    .fe_q('0),
    .trk_tvalid(trk_tvalid),
    .trk_tready(1'b1),
    .trk_tdata(trk_tdata),
    .trk_tlast(trk_tlast),
    .rp_tvalid(rp_tvalid),
    .rp_tready(1'b1),
    .rp_tdata(rp_tdata),
    .rp_tlast(rp_tlast),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  reset_sim_watch #("trk_tvalid", 1) u_trk_tvalid (clk_dsp, rst_dsp_n, 1'b1, done, trk_tvalid);
  reset_sim_watch #("trk_tlast", 1) u_trk_tlast (clk_dsp, rst_dsp_n, 1'b1, done, trk_tlast);
  reset_sim_watch #("rp_tvalid", 1) u_rp_tvalid (clk_rp, rst_rp_n, 1'b1, done, rp_tvalid);
  reset_sim_watch #("rp_tlast", 1) u_rp_tlast (clk_rp, rst_rp_n, 1'b1, done, rp_tlast);
  reset_sim_watch #("ahb_hreadyout", 1) u_ahb_hreadyout (hclk, hresetn, 1'b1, done, ahb_hreadyout);
  reset_sim_watch #("ahb_hresp", 1) u_ahb_hresp (hclk, hresetn, 1'b1, done, ahb_hresp);

  // DATA OUTPUTS
  reset_sim_watch #("trk_tdata", 64) u_trk_tdata (clk_dsp, rst_dsp_n, trk_tvalid, done, trk_tdata);
  reset_sim_watch #("rp_tdata", 64) u_rp_tdata (clk_rp, rst_rp_n, rp_tvalid, done, rp_tdata);
  reset_sim_watch #("ahb_hrdata", 32) u_ahb_hrdata (hclk, hresetn, ahb_hreadyout, done, ahb_hrdata);

  // RESETS
  // All four are asserted from time 0 and each is released after its minimum
  // length. The clocks start low, so a release at a whole number of periods
  // falls on a falling edge after exactly that many rising edges, which also
  // keeps the hresetn release clear of the hclk edge as the fabric's is.
  initial begin
    fork
      begin
        #(DSP_RESET_CYCLES * DSP_PERIOD);
        rst_dsp_n = 1'b1;
        $display("RELEASE rst_dsp_n at %0.3f ns", $realtime);
      end
      begin
        #(FE_RESET_CYCLES * FE_PERIOD);
        rst_fe_n = 1'b1;
        $display("RELEASE rst_fe_n at %0.3f ns", $realtime);
      end
      begin
        #(RP_RESET_CYCLES * RP_PERIOD);
        rst_rp_n = 1'b1;
        $display("RELEASE rst_rp_n at %0.3f ns", $realtime);
      end
      begin
        #(AHB_RESET_CYCLES * AHB_PERIOD);
        hresetn = 1'b1;
        $display("RELEASE hresetn at %0.3f ns", $realtime);
      end
    join
    repeat (RUN_CYCLES) @(posedge clk_fe);
    done = 1'b1;
    #1;
    $display("END at %0.3f ns", $realtime);
    $finish;
  end

endmodule
