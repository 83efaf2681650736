// Butterfly of a delay-feedback FFT stage, with the optional -j factor on the new sample.
module tsr_fft_butterfly #(
  parameter int IN_W = 8
) (
  input  logic                   second_half,
  input  logic                   rotate,
  input  logic signed [IN_W:0]   delayed_re,
  input  logic signed [IN_W:0]   delayed_im,
  input  logic signed [IN_W-1:0] in_re,
  input  logic signed [IN_W-1:0] in_im,
  output logic signed [IN_W:0]   out_re,
  output logic signed [IN_W:0]   out_im,
  output logic signed [IN_W:0]   feedback_re,
  output logic signed [IN_W:0]   feedback_im
);

  logic signed [IN_W-1:0] operand_re;
  logic signed [IN_W-1:0] operand_im;
  logic signed [IN_W:0]   plus_re;
  logic signed [IN_W:0]   minus_re;
  logic signed [IN_W:0]   plus_im;
  logic signed [IN_W:0]   minus_im;

  // OPERANDS
  // With rotate, x' = -j x has I' = Q and Q' = -I; the sign of Q' is folded into the adders.
  assign operand_re = rotate ? in_im : in_re;
  assign operand_im = rotate ? in_re : in_im;

  assign plus_re = delayed_re + operand_re;
  assign minus_re = delayed_re - operand_re;
  assign plus_im = delayed_im + operand_im;
  assign minus_im = delayed_im - operand_im;

  // OUTPUT AND FEEDBACK
  always_comb begin
    if (!second_half) begin
      out_re = delayed_re;
      out_im = delayed_im;
      feedback_re = (IN_W + 1)'(in_re);
      feedback_im = (IN_W + 1)'(in_im);
    end else if (rotate) begin
      out_re = plus_re;
      out_im = minus_im;
      feedback_re = minus_re;
      feedback_im = plus_im;
    end else begin
      out_re = plus_re;
      out_im = plus_im;
      feedback_re = minus_re;
      feedback_im = minus_im;
    end
  end

endmodule
