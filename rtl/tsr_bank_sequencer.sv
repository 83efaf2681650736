// Hypothesis sequencer: block start, frames of reads and restart slots, flush frame and overrun.
module tsr_bank_sequencer
  import tsr_pkg::*;
#(
  parameter int TAG_W = HYP_W + 2
) (
  input  logic                clk_dsp,
  input  logic                rst_dsp_n,

  // BLOCK AND ACTIVE SET
  input  logic                swap,
  input  logic                fill_half,
  input  logic [31:0]         active_base,
  input  logic [31:0]         active_step,
  input  logic [COUNT_W-1:0]  active_count,
  input  logic [SHIFT_W-1:0]  active_shift,

  // BUFFER READ
  output logic                read_enable,
  output logic                read_half,
  output logic [FFT_LOG2-1:0] read_index,

  // STREAM
  output logic                reading,      // slot 0 to N-1 of a frame
  output logic                stream_first,
  output logic                blank,        // flush frame
  output logic [31:0]         rate,
  output logic [SHIFT_W-1:0]  block_shift,
  output logic [TAG_W-1:0]    frame_tag,    // result, last, hypothesis

  // RESULT CONTROL
  output logic                null_result,
  output logic                last_start,   // a frame whose result will carry res_last
  output logic                cut,
  output logic [HYP_W-1:0]    cut_hyp
);

  localparam int SLOT_W = $clog2(FRAME_CYCLES);

  logic                busy;
  logic [SLOT_W-1:0]   slot;
  logic [COUNT_W-1:0]  next_hyp;
  logic [COUNT_W-1:0]  block_count;
  logic [31:0]         step;
  logic                flush_owed;
  logic                block_pending;
  logic                remaining;
  logic                frame_end;
  logic                free;
  logic                proceed;
  logic                start_hyp;
  logic                start_flush;
  logic                start_block;
  logic                block_empty;
  logic                start_first;
  logic                start_frame;
  logic [COUNT_W-1:0]  hyp;
  logic [COUNT_W-1:0]  hyp_count;
  logic                hyp_last;

  // START DECISION
  // A swap in the last slot of a frame cuts the block before the next
  // hypothesis, the same as a swap anywhere in the frame, and the flush
  // frame follows at once.
  assign remaining = next_hyp != block_count;
  assign cut = swap & remaining;
  assign frame_end = busy & (slot == SLOT_W'(FRAME_CYCLES - 1));
  assign free = ~busy | frame_end;
  assign proceed = remaining & ~swap;
  assign start_hyp = free & proceed;
  assign start_flush = free & ~proceed & (flush_owed | cut);
  assign start_block = free & ~proceed & ~flush_owed & block_pending;
  assign block_empty = active_count == '0;
  assign start_first = start_block & ~block_empty;
  assign start_frame = start_hyp | start_first | start_flush;

  assign hyp = start_hyp ? next_hyp : '0;
  assign hyp_count = start_hyp ? block_count : active_count;
  assign hyp_last = (hyp + 1'b1) == hyp_count;

  assign null_result = start_block & block_empty;
  assign last_start = ((start_hyp | start_first) & hyp_last) | cut;
  assign cut_hyp = HYP_W'(next_hyp - 1'b1);

  // FRAME TIMING
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      busy <= 1'b0;
      slot <= '0;
      reading <= 1'b0;
      read_enable <= 1'b0;
      blank <= 1'b0;
    end else if (start_frame) begin
      busy <= 1'b1;
      slot <= '0;
      reading <= 1'b1;
      read_enable <= ~start_flush;
      blank <= start_flush;
    end else begin
      if (frame_end) begin
        busy <= 1'b0;
      end else if (busy) begin
        slot <= slot + 1'b1;
      end
      if (slot == SLOT_W'(FFT_LEN - 1)) begin
        reading <= 1'b0;
        read_enable <= 1'b0;
      end
    end
  end

  assign read_index = slot[FFT_LOG2-1:0];
  assign stream_first = reading & (slot == '0);

  // HYPOTHESES
  // Each frame latches its read half, so a frame still running at a swap
  // keeps reading the old block.
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      next_hyp <= '0;
      block_count <= '0;
      step <= '0;
      rate <= '0;
      block_shift <= '0;
      read_half <= 1'b0;
      frame_tag <= '0;
    end else begin
      if (start_block) begin
        next_hyp <= '0;
        block_count <= active_count;
        step <= active_step;
        block_shift <= active_shift;
      end else if (cut) begin
        block_count <= next_hyp;
      end
      if (start_hyp | start_first) begin
        next_hyp <= hyp + 1'b1;
        read_half <= ~fill_half;
        frame_tag <= {1'b1, hyp_last, hyp[HYP_W-1:0]};
        rate <= start_hyp ? rate + step : active_base;
      end else if (start_flush) begin
        frame_tag <= '0;
      end
    end
  end

  // BLOCK STATE
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      flush_owed <= 1'b0;
      block_pending <= 1'b0;
    end else begin
      if (start_flush) begin
        flush_owed <= 1'b0;
      end else if (cut | ((start_hyp | start_first) & hyp_last)) begin
        flush_owed <= 1'b1;
      end
      if (swap) begin
        block_pending <= 1'b1;
      end else if (start_block) begin
        block_pending <= 1'b0;
      end
    end
  end

  // Swaps closer than two frames apart would find a block still waiting. The
  // check is armed once the reset has been seen low: before that the state is
  // whatever the simulator started from.
  bit assert_armed;
  initial assert_armed = 1'b0;
  always @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      assert_armed <= 1'b1;
    end else if (assert_armed) begin
      assert (!(swap && block_pending));
    end
  end

endmodule
