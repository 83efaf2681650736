// Quadratic-phase NCO: the frequency steps by the rate and the phase by the frequency.
module tsr_bank_nco #(
  parameter int PHASE_W = 10
) (
  input  logic               clk_dsp,
  input  logic               rst_dsp_n,

  input  logic               advance,
  input  logic [31:0]        rate,
  output logic [PHASE_W-1:0] phase
);

  logic [31:0] phase_accumulator;
  logic [31:0] frequency;

  // Both accumulators rest at zero between frames, so every frame starts from
  // phase and frequency zero.
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      phase_accumulator <= '0;
      frequency <= '0;
    end else if (advance) begin
      phase_accumulator <= phase_accumulator + frequency;
      frequency <= frequency + rate;
    end else begin
      phase_accumulator <= '0;
      frequency <= '0;
    end
  end

  assign phase = phase_accumulator[31 -: PHASE_W];

endmodule
