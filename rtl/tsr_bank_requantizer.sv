// Requantizer: divides by 2^(8+SHIFT), rounds half away from zero and saturates to [-127, 127].
module tsr_bank_requantizer
  import tsr_pkg::*;
(
  input  logic                       clk_dsp,
  input  logic                       rst_dsp_n,

  input  logic signed [27:0]         x,
  input  logic signed [27:0]         y,
  input  logic [SHIFT_W-1:0]         shift,
  output logic signed [FFT_IN_W-1:0] re,
  output logic signed [FFT_IN_W-1:0] im
);

  localparam int SHIFT_BASE = 8;
  localparam logic signed [28:0] LIMIT = 29'sd127;

  logic signed [28:0] x_rounded;
  logic signed [28:0] y_rounded;

  // Adding half less one for a negative value rounds ties away from zero,
  // which keeps the requantizer odd-symmetric.
  function automatic logic signed [28:0] round_away(input logic signed [27:0] value,
                                                    input logic [SHIFT_W-1:0] amount);
    logic signed [28:0] half;
    half = 29'sd1 <<< (SHIFT_BASE - 1 + int'(amount));
    round_away = 29'(value) + half - {28'b0, value[27]};
  endfunction

  function automatic logic signed [FFT_IN_W-1:0] saturate(input logic signed [28:0] value,
                                                          input logic [SHIFT_W-1:0] amount);
    logic signed [28:0] shifted;
    shifted = value >>> (SHIFT_BASE + int'(amount));
    if (shifted > LIMIT) begin
      saturate = FFT_IN_W'(LIMIT);
    end else if (shifted < -LIMIT) begin
      saturate = FFT_IN_W'(-LIMIT);
    end else begin
      saturate = shifted[FFT_IN_W-1:0];
    end
  endfunction

  // ROUND
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      x_rounded <= '0;
      y_rounded <= '0;
    end else begin
      x_rounded <= round_away(x, shift);
      y_rounded <= round_away(y, shift);
    end
  end

  // SHIFT AND SATURATE
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      re <= '0;
      im <= '0;
    end else begin
      re <= saturate(x_rounded, shift);
      im <= saturate(y_rounded, shift);
    end
  end

endmodule
