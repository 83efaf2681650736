// Replay of recorded beats on the replay stream, each read checked against the write pointer.
module tsr_replay
  import tsr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // CONTROL
  input  logic                       start,
  input  logic [REC_BEAT_ADDR_W-1:0] start_beat,
  input  logic [REC_BEAT_ADDR_W:0]   length,
  input  logic [REC_WORD_ADDR_W-1:0] wptr_gray,
  input  logic                       rec_active,

  // MEMORY READ
  output logic                       mem_rd_en,
  output logic [REC_BEAT_ADDR_W-1:0] mem_rd_beat,
  input  logic [REC_MEMS-1:0][31:0]  mem_rd_words,

  // REPLAY STREAM
  output logic                       rp_tvalid,
  input  logic                       rp_tready,
  output logic [63:0]                rp_tdata,
  output logic                       rp_tlast,

  // STATUS
  output logic                       busy,
  output logic                       overran,
  output logic [15:0]                overrun_count
);

  localparam int BEATS = 1 << REC_BEAT_ADDR_W;
  localparam int QUEUE_DEPTH = 5;                     // beats in flight or queued for one beat a cycle
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam logic [REC_BEAT_ADDR_W-1:0] GUARD_LOW = REC_BEAT_ADDR_W'(REC_GUARD_BEATS);
  localparam logic [REC_BEAT_ADDR_W-1:0] GUARD_HIGH = REC_BEAT_ADDR_W'(BEATS - REC_GUARD_BEATS);

  // BEAT BEING WRITTEN
  // Binary word pointer bits 11 to 1 from the Gray code; bit 0 is not needed.
  logic [REC_BEAT_ADDR_W-1:0] write_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat <= '0;
    end else begin
      for (int i = 0; i < REC_BEAT_ADDR_W; i++) begin
        write_beat[i] <= ^(wptr_gray >> (i + 1));
      end
    end
  end

  // GUARD CHECK
  logic [REC_BEAT_ADDR_W-1:0] beat;                   // next beat to read
  logic [REC_BEAT_ADDR_W-1:0] distance;
  logic                       readable;

  assign distance = beat - write_beat;
  assign readable = !rec_active || (distance >= GUARD_LOW && distance <= GUARD_HIGH);

  // ISSUE
  logic                       issuing;                // data beats left to read
  logic                       status_due;
  logic [REC_BEAT_ADDR_W:0]   remaining;
  logic [REC_BEAT_ADDR_W:0]   sent;
  logic [REC_BEAT_ADDR_W-1:0] first_beat;
  logic [CREDIT_W-1:0]        in_flight;
  logic                       credit;
  logic                       fail;
  logic                       issue_data;
  logic                       issue_status;
  logic                       pop;
  logic                       begin_replay;
  logic [REC_BEAT_ADDR_W:0]   beats_asked;

  // The next beat is checked in every cycle, also while the queue is full, so a writer that
  // passes a stalled replay is always seen inside the guard.
  assign credit = in_flight != CREDIT_W'(QUEUE_DEPTH);
  assign fail = issuing && !readable;
  assign issue_data = issuing && readable && credit;
  assign issue_status = status_due && credit;
  assign pop = rp_tvalid && rp_tready;
  assign begin_replay = start && !busy;
  assign beats_asked = (length > (REC_BEAT_ADDR_W + 1)'(BEATS)) ? (REC_BEAT_ADDR_W + 1)'(BEATS) : length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      status_due <= 1'b0;
      beat <= '0;
      remaining <= '0;
      sent <= '0;
      first_beat <= '0;
      overran <= 1'b0;
      overrun_count <= '0;
    end else begin
      if (begin_replay) begin
        busy <= 1'b1;
        issuing <= beats_asked != '0;
        status_due <= beats_asked == '0;
        beat <= start_beat;
        remaining <= beats_asked;
        sent <= '0;
        first_beat <= start_beat;
        overran <= 1'b0;
      end else if (pop && rp_tlast) begin
        busy <= 1'b0;
      end

      if (issue_data) begin
        beat <= beat + 1'b1;
        remaining <= remaining - 1'b1;
        sent <= sent + 1'b1;
        if (remaining == (REC_BEAT_ADDR_W + 1)'(1)) begin
          issuing <= 1'b0;
          status_due <= 1'b1;
        end
      end

      if (fail) begin
        issuing <= 1'b0;
        status_due <= 1'b1;
        overran <= 1'b1;
        if (overrun_count != '1) begin
          overrun_count <= overrun_count + 1'b1;
        end
      end

      if (issue_status) begin
        status_due <= 1'b0;
      end
    end
  end

  // READ PIPELINE
  // Read registered at stage 1, performed by the memory at stage 2, captured at stage 3.
  logic                       status_1;
  logic                       valid_2;
  logic                       status_2;
  logic                       odd_2;
  logic                       valid_3;
  logic                       status_3;
  logic                       odd_3;
  logic [REC_MEMS-1:0][31:0]  read_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rd_en <= 1'b0;
      mem_rd_beat <= '0;
      status_1 <= 1'b0;
      valid_2 <= 1'b0;
      status_2 <= 1'b0;
      odd_2 <= 1'b0;
      valid_3 <= 1'b0;
      status_3 <= 1'b0;
      odd_3 <= 1'b0;
    end else begin
      mem_rd_en <= issue_data;
      status_1 <= issue_status;
      if (issue_data) begin
        mem_rd_beat <= beat;
      end
      valid_2 <= mem_rd_en || status_1;
      status_2 <= status_1;
      odd_2 <= mem_rd_beat[0];
      valid_3 <= valid_2;
      status_3 <= status_2;
      odd_3 <= odd_2;
    end
  end

  // DOUT goes straight into these flops, which load in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_words <= '0;
    end else begin
      read_words <= mem_rd_words;
    end
  end

  // OUTPUT QUEUE
  logic [63:0]                      push_data;
  logic [63:0]                      status_word;
  logic [QUEUE_DEPTH-1:0]           queue_valid;
  logic [QUEUE_DEPTH-1:0]           queue_last;
  logic [QUEUE_DEPTH-1:0][63:0]     queue_data;
  logic [QUEUE_DEPTH-1:0]           kept_valid;
  logic [QUEUE_DEPTH-1:0]           kept_last;
  logic [QUEUE_DEPTH-1:0][63:0]     kept_data;
  logic [QUEUE_DEPTH-1:0]           write_here;

  always_comb begin
    status_word = '0;
    status_word[63] = overran;
    status_word[47:32] = 16'(sent);
    status_word[REC_BEAT_ADDR_W-1:0] = first_beat;
  end

  assign push_data = status_3 ? status_word : (odd_3 ? {read_words[3], read_words[2]} : {read_words[1], read_words[0]});

  // Entries move one place towards the head on a pop, and a new beat takes the first free place.
  logic [QUEUE_DEPTH-1:0]           upper_valid;
  logic [QUEUE_DEPTH-1:0]           upper_last;
  logic [QUEUE_DEPTH-1:0][63:0]     upper_data;

  assign upper_valid = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
  assign upper_last = {1'b0, queue_last[QUEUE_DEPTH-1:1]};
  assign upper_data = {queue_data[QUEUE_DEPTH-1], queue_data[QUEUE_DEPTH-1:1]};
  assign kept_valid = pop ? upper_valid : queue_valid;
  assign kept_last = pop ? upper_last : queue_last;
  assign kept_data = pop ? upper_data : queue_data;
  assign write_here = {QUEUE_DEPTH{valid_3}} & ~kept_valid & {kept_valid[QUEUE_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_last <= '0;
      queue_data <= '0;
      in_flight <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= kept_valid[i] || write_here[i];
        queue_last[i] <= write_here[i] ? status_3 : kept_last[i];
        queue_data[i] <= write_here[i] ? push_data : kept_data[i];
      end
      in_flight <= in_flight + CREDIT_W'(issue_data || issue_status) - CREDIT_W'(pop);
    end
  end

  assign rp_tvalid = queue_valid[0];
  assign rp_tlast = queue_last[0];
  assign rp_tdata = queue_data[0];

endmodule
