// Peak and mean: bin power of the FFT output, its maximum and bin, and the sum of all powers.
module tsr_bank_peak
  import tsr_pkg::*;
#(
  parameter int TAG_W = HYP_W + 2
) (
  input  logic                        clk_dsp,
  input  logic                        rst_dsp_n,

  input  logic                        bin_valid,
  input  logic                        bin_first,
  input  logic [TAG_W-1:0]            bin_tag,
  input  logic [FFT_LOG2-1:0]         bin_index,
  input  logic signed [FFT_OUT_W-1:0] bin_re,
  input  logic signed [FFT_OUT_W-1:0] bin_im,

  output logic                        done,
  output logic [TAG_W-1:0]            done_tag,
  output logic [31:0]                 peak,
  output logic [FFT_LOG2-1:0]         peak_bin,
  output logic [31:0]                 mean
);

  localparam int LOW_W = 9;
  localparam int HIGH_W = FFT_OUT_W - LOW_W;
  localparam int SQUARE_W = 2 * FFT_OUT_W + 1;
  localparam int SUM_W = 32 + FFT_LOG2;

  // The requantizer limits FFT inputs to 127, so a bin power is about
  // 2 (127 N)^2 at most. That is near 2^31 at N = 256, and only a longer
  // FFT needs the power saturated to 32 bits.
  localparam bit SATURATE = FFT_LOG2 > 8;

  // STAGE 1
  logic                      valid_1;
  logic                      first_1;
  logic                      final_1;
  logic [FFT_LOG2-1:0]       bin_1;
  logic [TAG_W-1:0]          tag_1;
  logic [FFT_LOG2-1:0]       position_count;
  logic [FFT_LOG2-1:0]       position;
  logic signed [HIGH_W-1:0]  re_high;
  logic signed [LOW_W:0]     re_low;
  logic signed [HIGH_W-1:0]  im_high;
  logic signed [LOW_W:0]     im_low;
  logic signed [2*HIGH_W-1:0] re_high_high;
  logic signed [HIGH_W+LOW_W:0] re_high_low;
  logic [2*LOW_W-1:0]        re_low_low;
  logic signed [2*HIGH_W-1:0] im_high_high;
  logic signed [HIGH_W+LOW_W:0] im_high_low;
  logic [2*LOW_W-1:0]        im_low_low;

  // STAGE 2
  logic                      valid_2;
  logic                      first_2;
  logic                      final_2;
  logic [FFT_LOG2-1:0]       bin_2;
  logic signed [SQUARE_W:0]  power_wide;

  // STAGE 3
  logic                      valid_3;
  logic                      first_3;
  logic                      final_3;
  logic [FFT_LOG2-1:0]       bin_3;
  logic [31:0]               power;

  // STAGE 4
  logic [SUM_W-1:0]          sum;
  logic                      larger;

  // PARTIAL SQUARES
  // Each value is split into a signed upper part and an unsigned lower nine
  // bits, giving three small products per square.
  assign position = bin_first ? '0 : position_count;
  assign re_high = bin_re[FFT_OUT_W-1:LOW_W];
  assign re_low = {1'b0, bin_re[LOW_W-1:0]};
  assign im_high = bin_im[FFT_OUT_W-1:LOW_W];
  assign im_low = {1'b0, bin_im[LOW_W-1:0]};

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      final_1 <= 1'b0;
      bin_1 <= '0;
      tag_1 <= '0;
      position_count <= '0;
      re_high_high <= '0;
      re_high_low <= '0;
      re_low_low <= '0;
      im_high_high <= '0;
      im_high_low <= '0;
      im_low_low <= '0;
    end else begin
      valid_1 <= bin_valid;
      first_1 <= bin_valid & bin_first;
      final_1 <= bin_valid & (position == FFT_LOG2'(FFT_LEN - 1));
      bin_1 <= bin_index;
      if (bin_valid) begin
        position_count <= position + 1'b1;
      end
      if (bin_valid & bin_first) begin
        tag_1 <= bin_tag;
      end
      re_high_high <= re_high * re_high;
      re_high_low <= re_high * re_low;
      re_low_low <= bin_re[LOW_W-1:0] * bin_re[LOW_W-1:0];
      im_high_high <= im_high * im_high;
      im_high_low <= im_high * im_low;
      im_low_low <= bin_im[LOW_W-1:0] * bin_im[LOW_W-1:0];
    end
  end

  // POWER
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      final_2 <= 1'b0;
      bin_2 <= '0;
      power_wide <= '0;
    end else begin
      valid_2 <= valid_1;
      first_2 <= first_1;
      final_2 <= final_1;
      bin_2 <= bin_1;
      power_wide <= ((SQUARE_W+1)'(re_high_high) <<< (2 * LOW_W))
                  + ((SQUARE_W+1)'(re_high_low) <<< (LOW_W + 1))
                  + (SQUARE_W+1)'({1'b0, re_low_low})
                  + ((SQUARE_W+1)'(im_high_high) <<< (2 * LOW_W))
                  + ((SQUARE_W+1)'(im_high_low) <<< (LOW_W + 1))
                  + (SQUARE_W+1)'({1'b0, im_low_low});
    end
  end

  // SATURATE
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      final_3 <= 1'b0;
      bin_3 <= '0;
      power <= '0;
    end else begin
      valid_3 <= valid_2;
      first_3 <= first_2;
      final_3 <= final_2;
      bin_3 <= bin_2;
      if (SATURATE && (|power_wide[SQUARE_W:32])) begin
        power <= '1;
      end else begin
        power <= power_wide[31:0];
      end
    end
  end

  // MAXIMUM AND SUM
  // Bins arrive in bit-reversed order, so an equal power wins only with a
  // lower bin number.
  assign larger = (power > peak) | ((power == peak) & (bin_3 < peak_bin));

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      peak <= '0;
      peak_bin <= '0;
      sum <= '0;
      done_tag <= '0;
      done <= 1'b0;
    end else begin
      done <= valid_3 & final_3;
      if (valid_3 & first_3) begin
        peak <= power;
        peak_bin <= bin_3;
        sum <= SUM_W'(power);
        done_tag <= tag_1;
      end else if (valid_3) begin
        if (larger) begin
          peak <= power;
          peak_bin <= bin_3;
        end
        sum <= sum + SUM_W'(power);
      end
    end
  end

  assign mean = sum[SUM_W-1:FFT_LOG2];

endmodule
