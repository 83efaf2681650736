// Recorder write side: 8-bit requantization, pairing into words and the write pointers.
module tsr_recorder_write
  import tsr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       restart,           // pointers back to sample 0 at this edge
  input  logic                       restart_keep,      // the restart keeps an even sample waiting for its partner

  // SAMPLES
  input  logic                       sample_valid,
  input  logic [15:0]                sample_i,
  input  logic [15:0]                sample_q,
  input  logic                       record_enable,

  // MEMORY WRITE
  output logic                       mem_wr_en,
  output logic [REC_WORD_ADDR_W-1:0] mem_wr_word,
  output logic [31:0]                mem_wr_data,

  // POINTERS AND STATUS
  output logic [REC_WORD_ADDR_W:0]   rec_wptr,
  output logic [REC_WORD_ADDR_W-1:0] rec_word_gray,
  output logic                       rec_active
);

  // REQUANTIZE
  function automatic logic [7:0] requantize(input logic [15:0] value);
    logic [16:0] rounded;
    rounded = {value[15], value} + 17'd128;
    if (!rounded[16] && rounded[15]) begin
      return 8'h7f;
    end
    return rounded[15:8];
  endfunction

  logic       enable_q;
  logic       held_valid;
  logic [7:0] held_i;
  logic [7:0] held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      held_valid <= 1'b0;
      held_i <= '0;
      held_q <= '0;
    end else begin
      enable_q <= record_enable;
      held_valid <= sample_valid && enable_q;
      held_i <= requantize(sample_i);
      held_q <= requantize(sample_q);
    end
  end

  // PAIR INTO WORDS
  // An even sample waits in the half word until its odd partner arrives, also across a freeze.
  // At a restart the sample in hand completes an open word at the old pointer,
  // or else becomes sample 0, so samples that keep arriving are never dropped.
  // With no sample in hand, an even sample waiting in the half word becomes
  // sample 0 when restart_keep is set (a reset of clk_rp alone), and is lost
  // when clk_fe's own reset caused the restart.
  logic [15:0]                half_word;
  logic [REC_WORD_ADDR_W:0]   wptr_next;

  assign wptr_next = rec_wptr + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_word <= '0;
      rec_wptr <= '0;
      rec_word_gray <= '0;
      mem_wr_en <= 1'b0;
      mem_wr_word <= '0;
      mem_wr_data <= '0;
    end else begin
      mem_wr_en <= held_valid && rec_wptr[0];
      if (held_valid) begin
        rec_wptr <= wptr_next;
        rec_word_gray <= wptr_next[REC_WORD_ADDR_W:1] ^ (wptr_next[REC_WORD_ADDR_W:1] >> 1);
        if (rec_wptr[0]) begin
          mem_wr_word <= rec_wptr[REC_WORD_ADDR_W:1];
          mem_wr_data <= {held_i, held_q, half_word};
        end else begin
          half_word <= {held_i, held_q};
        end
      end
      if (restart) begin
        rec_wptr <= {REC_WORD_ADDR_W'(0), restart_keep ? held_valid ^ rec_wptr[0] : held_valid && !rec_wptr[0]};
        rec_word_gray <= '0;
      end
    end
  end

  // ACTIVE
  // Rises with the enable, ahead of the first write, and falls only after the last write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_active <= 1'b0;
    end else begin
      rec_active <= record_enable || enable_q || held_valid || mem_wr_en;
    end
  end

endmodule
