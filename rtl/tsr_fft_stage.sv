// Delay-feedback FFT stage whose delay line is a chain of clock-gated flops.
module tsr_fft_stage
  import tsr_pkg::*;
#(
  parameter int IN_W = 9,
  parameter int DELAY = 64,
  parameter bit ROTATE = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [FFT_LOG2-1:0]     in_index,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  output logic                    out_valid,
  output logic [FFT_LOG2-1:0]     out_index,
  output logic signed [IN_W:0]    out_re,
  output logic signed [IN_W:0]    out_im
);

  localparam int DELAY_LOG2 = $clog2(DELAY);

  logic                 gated_clk;
  logic                 second_half;
  logic                 rotate;
  logic [DELAY-1:0][IN_W:0] delay_re;  // packed, so that synthesis keeps flops by name
  logic [DELAY-1:0][IN_W:0] delay_im;
  logic signed [IN_W:0] result_re;
  logic signed [IN_W:0] result_im;
  logic signed [IN_W:0] feedback_re;
  logic signed [IN_W:0] feedback_im;

  // CONTROL
  assign second_half = in_index[DELAY_LOG2];

  if (ROTATE) begin : g_rotate
    assign rotate = second_half & in_index[DELAY_LOG2 + 1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // BUTTERFLY
  tsr_fft_butterfly #(
    .IN_W(IN_W)
  ) u_butterfly (
    .second_half(second_half),
    .rotate(rotate),
    .delayed_re(delay_re[DELAY - 1]),
    .delayed_im(delay_im[DELAY - 1]),
    .in_re(in_re),
    .in_im(in_im),
    .out_re(result_re),
    .out_im(result_im),
    .feedback_re(feedback_re),
    .feedback_im(feedback_im)
  );

  // DELAY LINE AND OUTPUT DATA
  // Both advance only with a sample, so they share the gated clock.
  tsr_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    delay_re[0] <= feedback_re;
    delay_im[0] <= feedback_im;
    for (int k = 1; k < DELAY; k++) begin
      delay_re[k] <= delay_re[k - 1];
      delay_im[k] <= delay_im[k - 1];
    end
    out_re <= result_re;
    out_im <= result_im;
  end

  // VALID AND INDEX
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_index <= in_index - FFT_LOG2'(DELAY);
      end
    end
  end

endmodule
