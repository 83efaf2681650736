// Result register: one result per transform, a null result for an empty block, and the overrun mark.
module tsr_bank_result
  import tsr_pkg::*;
#(
  parameter int TAG_W = HYP_W + 2
) (
  input  logic                clk_dsp,
  input  logic                rst_dsp_n,

  input  logic                done,
  input  logic [TAG_W-1:0]    done_tag,      // result, last, hypothesis
  input  logic [31:0]         peak,
  input  logic [FFT_LOG2-1:0] peak_bin,
  input  logic [31:0]         mean,
  input  logic                null_result,
  input  logic                last_start,
  input  logic                cut,
  input  logic [HYP_W-1:0]    cut_hyp,

  output logic                res_valid,
  output logic                res_last,
  output logic                res_overrun,
  output logic [HYP_W-1:0]    res_hyp,
  output logic [FFT_LOG2-1:0] res_bin,
  output logic [31:0]         res_peak,
  output logic [31:0]         res_mean
);

  logic             report;
  logic             report_last;
  logic [HYP_W-1:0] done_hyp;
  logic             mark_valid;
  logic [HYP_W-1:0] mark_hyp;
  logic             marked;
  logic [1:0]       lasts_waiting;
  logic             null_waiting;
  logic             null_send;
  logic [2:0]       quiet;          // cycles since the last result, up to 7

  assign report = done & done_tag[TAG_W-1];
  assign done_hyp = done_tag[HYP_W-1:0];

  // OVERRUN MARK
  // The cut comes after the tag of the frame in flight was sent, so the
  // frame is marked here by its hypothesis and flagged when its result leaves.
  assign marked = mark_valid & (mark_hyp == done_hyp);

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      mark_valid <= 1'b0;
      mark_hyp <= '0;
    end else if (cut) begin
      mark_valid <= 1'b1;
      mark_hyp <= cut_hyp;
    end else if (report & marked) begin
      mark_valid <= 1'b0;
    end
  end

  // NULL RESULT ORDER
  // A block of count 0 can start while the last result of the block before
  // is still in the FFT, so its null result waits until that one has left.
  // The merge takes one result of a bank in eight cycles, so the null result
  // also waits until eight cycles have passed since the last result.
  assign report_last = report & (done_tag[TAG_W-2] | marked);
  assign null_send = (null_result | null_waiting) & (lasts_waiting == '0) & (quiet == 3'd7) & ~report;

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      lasts_waiting <= '0;
      null_waiting <= 1'b0;
    end else begin
      if (last_start & ~report_last) begin
        lasts_waiting <= lasts_waiting + 1'b1;
      end else if (report_last & ~last_start) begin
        lasts_waiting <= lasts_waiting - 1'b1;
      end
      null_waiting <= (null_result | null_waiting) & ~null_send;
    end
  end

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      quiet <= 3'd7;
    end else if (report | null_send) begin
      quiet <= '0;
    end else if (quiet != 3'd7) begin
      quiet <= quiet + 1'b1;
    end
  end

  // RESULT
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_overrun <= 1'b0;
      res_hyp <= '0;
      res_bin <= '0;
      res_peak <= '0;
      res_mean <= '0;
    end else if (report) begin
      res_valid <= 1'b1;
      res_last <= report_last;
      res_overrun <= marked;
      res_hyp <= done_hyp;
      res_bin <= peak_bin;
      res_peak <= peak;
      res_mean <= mean;
    end else if (null_send) begin
      res_valid <= 1'b1;
      res_last <= 1'b1;
      res_overrun <= 1'b0;
      res_hyp <= '0;
      res_bin <= '0;
      res_peak <= '0;
      res_mean <= '0;
    end else begin
      res_valid <= 1'b0;
    end
  end

endmodule
