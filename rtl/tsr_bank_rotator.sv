// Complex rotator: a 16-bit sample times the conjugate of a 12-bit cosine and sine, in two stages.
module tsr_bank_rotator (
  input  logic               clk_dsp,
  input  logic               rst_dsp_n,

  input  logic [31:0]        sample,      // I in [31:16], Q in [15:0]
  input  logic signed [11:0] sine,
  input  logic signed [11:0] cosine,
  output logic signed [27:0] x,
  output logic signed [27:0] y
);

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [5:0]  cosine_high;
  logic signed [6:0]  cosine_low;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  sine_low;
  logic signed [21:0] i_cosine_high;
  logic signed [21:0] i_cosine_low;
  logic signed [21:0] q_sine_high;
  logic signed [21:0] q_sine_low;
  logic signed [21:0] q_cosine_high;
  logic signed [21:0] q_cosine_low;
  logic signed [21:0] i_sine_high;
  logic signed [21:0] i_sine_low;

  // SAMPLE
  // The SRAM output goes straight into this register, because its clock to
  // output time leaves little of the cycle.
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= sample[31:16];
      sample_q <= sample[15:0];
    end
  end

  // PARTIAL PRODUCTS
  // Each 12-bit factor is split into a signed upper and an unsigned lower
  // six bits, so one stage holds only 16 x 6 multiplies.
  assign cosine_high = cosine[11:6];
  assign cosine_low = {1'b0, cosine[5:0]};
  assign sine_high = sine[11:6];
  assign sine_low = {1'b0, sine[5:0]};

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      i_cosine_high <= '0;
      i_cosine_low <= '0;
      q_sine_high <= '0;
      q_sine_low <= '0;
      q_cosine_high <= '0;
      q_cosine_low <= '0;
      i_sine_high <= '0;
      i_sine_low <= '0;
    end else begin
      i_cosine_high <= sample_i * cosine_high;
      i_cosine_low <= sample_i * cosine_low;
      q_sine_high <= sample_q * sine_high;
      q_sine_low <= sample_q * sine_low;
      q_cosine_high <= sample_q * cosine_high;
      q_cosine_low <= sample_q * cosine_low;
      i_sine_high <= sample_i * sine_high;
      i_sine_low <= sample_i * sine_low;
    end
  end

  // SUMS
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      x <= '0;
      y <= '0;
    end else begin
      x <= (28'(i_cosine_high) <<< 6) + 28'(i_cosine_low) + (28'(q_sine_high) <<< 6) + 28'(q_sine_low);
      y <= (28'(q_cosine_high) <<< 6) + 28'(q_cosine_low) - (28'(i_sine_high) <<< 6) - 28'(i_sine_low);
    end
  end

endmodule
