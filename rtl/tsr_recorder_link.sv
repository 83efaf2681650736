// Recorder write pointer and activity in clk_rp, frozen while the crossing is restarted.
module tsr_recorder_link
  import tsr_pkg::*;
(
  input  logic                       clk,
  input  logic                       quiet_rst_n,
  input  logic                       run,
  input  logic                       clear,
  input  logic [REC_WORD_ADDR_W-1:0] word_gray,       // from clk_fe
  input  logic                       active,          // from clk_fe
  output logic [REC_WORD_ADDR_W-1:0] wptr_gray,
  output logic                       rec_active
);

  logic [REC_WORD_ADDR_W-1:0] gray_seen;
  logic                       active_seen;
  logic [REC_WORD_ADDR_W-1:0] gray_held;
  logic                       active_held;

  tsr_sync #(
    .WIDTH(REC_WORD_ADDR_W + 1)
  ) u_sync (
    .clk(clk),
    .rst_n(quiet_rst_n),
    .d({active, word_gray}),
    .q({active_seen, gray_seen})
  );

  // While the writer is restarted the replay sees the last settled pointer, and
  // then the cleared one with recording active, so every check stays valid.
  always_ff @(posedge clk or negedge quiet_rst_n) begin
    if (!quiet_rst_n) begin
      gray_held <= '0;
      active_held <= 1'b1;
    end else if (clear) begin
      gray_held <= '0;
      active_held <= 1'b1;
    end else if (run) begin
      gray_held <= gray_seen;
      active_held <= active_seen;
    end
  end

  assign wptr_gray = run ? gray_seen : gray_held;
  assign rec_active = run ? active_seen : active_held;

endmodule
