// Twiddle multiplier between FFT stage pairs, three real products per sample in three register stages.
module tsr_fft_rotator
  import tsr_pkg::*;
#(
  parameter int IN_W = 10,
  parameter int OUT_W = 11,
  parameter int SUB_LOG2 = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ahead_valid,
  input  logic [FFT_LOG2-1:0]     ahead_index,
  input  logic                    lookup_valid,
  input  logic                    in_valid,
  input  logic [FFT_LOG2-1:0]     in_index,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  output logic                    out_valid,
  output logic [FFT_LOG2-1:0]     out_index,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int FRACTION = 10;
  localparam int HIGH_W = IN_W + 7;
  localparam int LOW_W = IN_W + 8;
  localparam int SUM_W = IN_W + 15;
  localparam logic signed [SUM_W-1:0] ROUND = SUM_W'(1 << (FRACTION - 1));

  logic signed [11:0]       twiddle_re;
  logic signed [11:0]       twiddle_im;
  logic                     operand_valid;
  logic [FFT_LOG2-1:0]      operand_index;
  logic signed [IN_W-1:0]   operand_re;
  logic signed [IN_W-1:0]   operand_im;
  logic signed [IN_W:0]     operand_sum;         // I + Q
  logic signed [11:0]       factor_re;           // wI
  logic signed [11:0]       factor_difference;   // wQ - wI
  logic signed [11:0]       factor_sum;          // wI + wQ
  logic                     product_valid;
  logic [FFT_LOG2-1:0]      product_index;
  logic signed [HIGH_W-1:0] common_high;         // (I + Q) wI
  logic signed [HIGH_W-1:0] re_high;             // I (wQ - wI)
  logic signed [HIGH_W-1:0] im_high;             // Q (wI + wQ)
  logic signed [LOW_W-1:0]  common_low;
  logic signed [LOW_W-1:0]  re_low;
  logic signed [LOW_W-1:0]  im_low;
  logic signed [SUM_W-1:0]  sum_re;
  logic signed [SUM_W-1:0]  sum_im;

  tsr_fft_twiddle #(
    .SUB_LOG2(SUB_LOG2)
  ) u_twiddle (
    .clk(clk),
    .ahead_valid(ahead_valid),
    .ahead_index(ahead_index),
    .lookup_valid(lookup_valid),
    .twiddle_re(twiddle_re),
    .twiddle_im(twiddle_im)
  );

  // OPERANDS
  // (I + jQ)(wI + j wQ) takes three products: I' = (I + Q) wI - Q (wI + wQ), Q' = (I + Q) wI + I (wQ - wI).
  // Both twiddle sums stay within 12 bits, since |wI| + |wQ| is at most 1,448.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      operand_re <= in_re;
      operand_im <= in_im;
      operand_sum <= in_re + in_im;
      factor_re <= twiddle_re;
      factor_difference <= twiddle_im - twiddle_re;
      factor_sum <= twiddle_re + twiddle_im;
    end
  end

  // PRODUCTS
  // Each factor is split as 64 x high + low, so that a product stage multiplies by 6 bits only.
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      common_high <= operand_sum * signed'(factor_re[11:6]);
      re_high <= operand_im * signed'(factor_sum[11:6]);
      im_high <= operand_re * signed'(factor_difference[11:6]);
      common_low <= operand_sum * signed'({1'b0, factor_re[5:0]});
      re_low <= operand_im * signed'({1'b0, factor_sum[5:0]});
      im_low <= operand_re * signed'({1'b0, factor_difference[5:0]});
    end
  end

  // ROUNDED SUMS
  assign sum_re = ((SUM_W'(common_high) - SUM_W'(re_high)) <<< 6) + SUM_W'(common_low) - SUM_W'(re_low) + ROUND;
  assign sum_im = ((SUM_W'(common_high) + SUM_W'(im_high)) <<< 6) + SUM_W'(common_low) + SUM_W'(im_low) + ROUND;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      out_re <= OUT_W'(sum_re >>> FRACTION);
      out_im <= OUT_W'(sum_im >>> FRACTION);
    end
  end

  // VALID AND INDEX
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_index <= '0;
      product_valid <= 1'b0;
      product_index <= '0;
      out_valid <= 1'b0;
      out_index <= '0;
    end else begin
      operand_valid <= in_valid;
      product_valid <= operand_valid;
      out_valid <= product_valid;
      if (in_valid) begin
        operand_index <= in_index;
      end
      if (operand_valid) begin
        product_index <= operand_index;
      end
      if (product_valid) begin
        out_index <= product_index;
      end
    end
  end

endmodule
