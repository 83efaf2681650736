// Eight strongest results of each block from the four banks, in a double-buffered sorted list.
module tsr_merge
  import tsr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // BANK RESULTS
  input  logic [BANKS-1:0]                    res_valid,
  input  logic [BANKS-1:0]                    res_last,
  input  logic [BANKS-1:0]                    res_overrun,
  input  logic [BANKS-1:0][HYP_W-1:0]         res_hyp,
  input  logic [BANKS-1:0][FFT_LOG2-1:0]      res_bin,
  input  logic [BANKS-1:0][31:0]              res_peak,
  input  logic [BANKS-1:0][31:0]              res_mean,

  // BLOCKS
  input  logic                                block_start,
  input  logic [BANKS-1:0]                    block_mask,

  // CLOSED LIST
  output logic                                list_valid,
  input  logic                                list_ack,
  output logic [31:0]                         list_seq,
  output logic [BANKS-1:0]                    list_mask,
  output logic [BANKS-1:0]                    list_overrun,
  output logic [3:0]                          list_count,
  output logic [CANDIDATES-1:0]               list_entry_valid,
  output logic [CANDIDATES-1:0][31:0]         list_peak,
  output logic [CANDIDATES-1:0][1:0]          list_bank,
  output logic [CANDIDATES-1:0][HYP_W-1:0]    list_hyp,
  output logic [CANDIDATES-1:0][FFT_LOG2-1:0] list_bin,
  output logic [31:0]                         list_mean
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int INFO_W = BANK_W + HYP_W + FFT_LOG2;
  localparam int TAG_W = 2;                           // block number bits compared
  localparam int SLOTS = 2;
  localparam int FRONT = 0;
  localparam int BACK = 1;

  // CAPTURE
  // Plain flops with no logic in front, because the bank clock arrives later than ours.
  logic [BANKS-1:0]              capture_valid;
  logic [BANKS-1:0]              capture_last;
  logic [BANKS-1:0]              capture_overrun;
  logic [BANKS-1:0][HYP_W-1:0]   capture_hyp;
  logic [BANKS-1:0][FFT_LOG2-1:0] capture_bin;
  logic [BANKS-1:0][31:0]        capture_peak;
  logic [BANKS-1:0][31:0]        capture_mean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_last <= '0;
      capture_overrun <= '0;
      capture_hyp <= '0;
      capture_bin <= '0;
      capture_peak <= '0;
      capture_mean <= '0;
    end else begin
      capture_valid <= res_valid;
      capture_last <= res_last;
      capture_overrun <= res_overrun;
      capture_hyp <= res_hyp;
      capture_bin <= res_bin;
      capture_peak <= res_peak;
      capture_mean <= res_mean;
    end
  end

  // PENDING RESULTS AND THEIR AGE
  logic [BANKS-1:0]              pending;
  logic [BANKS-1:0][TAG_W-1:0]   pending_tag;
  logic [BANKS-1:0][TAG_W-1:0]   bank_block;         // block each bank is reporting
  logic [BANKS-1:0][BANKS-1:0]   older;              // [i][j]: bank i captured before bank j
  logic [BANKS-1:0]              eligible;
  logic [BANKS-1:0]              select;

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      eligible[i] = pending[i];
      for (int j = 0; j < BANKS; j++) begin
        if (pending[j] && older[j][i]) begin
          eligible[i] = 1'b0;
        end
      end
    end
  end

  // One result enters the compare stage every other cycle, so that it compares against a list
  // that already holds the result before it.
  logic                          insert_valid;

  assign select = insert_valid ? '0 : (eligible & (~eligible + 1'b1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_tag <= '0;
      bank_block <= '0;
      older <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        pending[b] <= capture_valid[b] || (pending[b] && !select[b]);
        if (capture_valid[b]) begin
          pending_tag[b] <= bank_block[b];
          bank_block[b] <= bank_block[b] + TAG_W'(capture_last[b]);
        end
      end
      for (int i = 0; i < BANKS; i++) begin
        for (int j = 0; j < BANKS; j++) begin
          if (i != j) begin
            if (capture_valid[j]) begin
              older[i][j] <= pending[i] && !select[i];
            end else if (capture_valid[i]) begin
              older[i][j] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // LIST STATE
  logic [SLOTS-1:0]                                slot_busy;
  logic [SLOTS-1:0][BANKS-1:0]                     slot_waiting;
  logic [SLOTS-1:0][BANKS-1:0]                     slot_mask;
  logic [SLOTS-1:0][BANKS-1:0]                     slot_overrun;
  logic [SLOTS-1:0][31:0]                          slot_seq;
  logic [SLOTS-1:0][3:0]                           slot_count;
  logic [SLOTS-1:0][31:0]                          slot_mean;
  logic [SLOTS-1:0][CANDIDATES-1:0]                slot_valid;
  logic [SLOTS-1:0][CANDIDATES-1:0][31:0]          slot_peak;
  logic [SLOTS-1:0][CANDIDATES-1:0][INFO_W-1:0]    slot_info;
  logic [31:0]                                     block_count;

  // SELECT ONE RESULT
  logic                          pick_last;
  logic                          pick_overrun;
  logic [TAG_W-1:0]              pick_tag;
  logic [31:0]                   pick_peak;
  logic [31:0]                   pick_mean;
  logic [INFO_W-1:0]             pick_info;
  logic [SLOTS-1:0]              match;

  always_comb begin
    pick_last = 1'b0;
    pick_overrun = 1'b0;
    pick_tag = '0;
    pick_peak = '0;
    pick_mean = '0;
    pick_info = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (select[b]) begin
        pick_last = capture_last[b];
        pick_overrun = capture_overrun[b];
        pick_tag = pending_tag[b];
        pick_peak = capture_peak[b];
        pick_mean = capture_mean[b];
        pick_info = {BANK_W'(b), capture_hyp[b], capture_bin[b]};
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      match[s] = slot_busy[s] && (slot_seq[s][TAG_W-1:0] == pick_tag) && ((slot_waiting[s] & select) != '0);
    end
  end

  // COMPARE STAGE
  logic                          ack_taken;
  logic                          move;
  logic                          insert_back;
  logic                          insert_last;
  logic                          insert_overrun;
  logic [31:0]                   insert_peak;
  logic [31:0]                   insert_mean;
  logic [INFO_W-1:0]             insert_info;

  assign ack_taken = list_valid && list_ack;
  assign move = ack_taken && slot_busy[BACK];

  // A result for the back list goes to the front when the back list moves forward.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_back <= 1'b0;
      insert_last <= 1'b0;
      insert_overrun <= 1'b0;
      insert_peak <= '0;
      insert_mean <= '0;
      insert_info <= '0;
    end else if (insert_valid) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= match != '0;
      insert_back <= match[BACK] && !move;
      insert_last <= pick_last;
      insert_overrun <= pick_overrun;
      insert_peak <= pick_peak;
      insert_mean <= pick_mean;
      insert_info <= pick_info;
    end
  end

  // An equal peak never displaces an entry
  logic [CANDIDATES-1:0]         target_valid;
  logic [CANDIDATES-1:0][31:0]   target_peak;
  logic [CANDIDATES-1:0]         displace;

  assign target_valid = insert_back ? slot_valid[BACK] : slot_valid[FRONT];
  assign target_peak = insert_back ? slot_peak[BACK] : slot_peak[FRONT];

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      displace[i] = !target_valid[i] || (insert_peak > target_peak[i]);
    end
  end

  // SHIFT STAGE
  // The compare-stage registers hold the result through this stage, because no result follows
  // in the next cycle.
  logic                          apply_valid;
  logic                          apply_back;
  logic [CANDIDATES-1:0]         apply_displace;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
      apply_back <= 1'b0;
      apply_displace <= '0;
    end else begin
      apply_valid <= insert_valid;
      apply_back <= insert_back && !move;
      apply_displace <= displace;
    end
  end

  // INSERTION INTO EACH LIST
  logic [BANKS-1:0]                                apply_bank_bit;
  logic [SLOTS-1:0]                                apply_here;
  logic [SLOTS-1:0][CANDIDATES-1:0]                sorted_valid;
  logic [SLOTS-1:0][CANDIDATES-1:0][31:0]          sorted_peak;
  logic [SLOTS-1:0][CANDIDATES-1:0][INFO_W-1:0]    sorted_info;

  assign apply_bank_bit = BANKS'(1) << insert_info[INFO_W-1 -: BANK_W];
  assign apply_here[FRONT] = apply_valid && !apply_back;
  assign apply_here[BACK] = apply_valid && apply_back;

  for (genvar s = 0; s < SLOTS; s++) begin : g_sorter
    tsr_merge_sorter #(
      .INFO_W(INFO_W)
    ) u_sorter (
      .displace(apply_displace),
      .entry_valid(slot_valid[s]),
      .entry_peak(slot_peak[s]),
      .entry_info(slot_info[s]),
      .item_peak(insert_peak),
      .item_info(insert_info),
      .sorted_valid(sorted_valid[s]),
      .sorted_peak(sorted_peak[s]),
      .sorted_info(sorted_info[s])
    );
  end

  logic [SLOTS-1:0][BANKS-1:0]                     after_waiting;
  logic [SLOTS-1:0][BANKS-1:0]                     after_overrun;
  logic [SLOTS-1:0][3:0]                           after_count;
  logic [SLOTS-1:0][31:0]                          after_mean;
  logic [SLOTS-1:0][CANDIDATES-1:0]                after_valid;
  logic [SLOTS-1:0][CANDIDATES-1:0][31:0]          after_peak;
  logic [SLOTS-1:0][CANDIDATES-1:0][INFO_W-1:0]    after_info;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      after_waiting[s] = slot_waiting[s];
      after_overrun[s] = slot_overrun[s];
      after_count[s] = slot_count[s];
      after_mean[s] = slot_mean[s];
      after_valid[s] = slot_valid[s];
      after_peak[s] = slot_peak[s];
      after_info[s] = slot_info[s];
      if (apply_here[s]) begin
        after_valid[s] = sorted_valid[s];
        after_peak[s] = sorted_peak[s];
        after_info[s] = sorted_info[s];
        if (apply_displace[0]) begin
          after_mean[s] = insert_mean;
        end
        if (slot_count[s] != 4'(CANDIDATES)) begin
          after_count[s] = slot_count[s] + 1'b1;
        end
        if (insert_last) begin
          after_waiting[s] = slot_waiting[s] & ~apply_bank_bit;
          if (insert_overrun) begin
            after_overrun[s] = slot_overrun[s] | apply_bank_bit;
          end
        end
      end
    end
  end

  // OPEN, ACKNOWLEDGE AND MOVE
  logic                                            front_taken;
  logic                                            back_taken;
  logic                                            open_front;
  logic                                            open_back;
  logic [SLOTS-1:0]                                next_busy;
  logic [SLOTS-1:0][BANKS-1:0]                     next_waiting;
  logic [SLOTS-1:0][BANKS-1:0]                     next_mask;
  logic [SLOTS-1:0][BANKS-1:0]                     next_overrun;
  logic [SLOTS-1:0][31:0]                          next_seq;
  logic [SLOTS-1:0][3:0]                           next_count;
  logic [SLOTS-1:0][31:0]                          next_mean;
  logic [SLOTS-1:0][CANDIDATES-1:0]                next_valid;
  logic [SLOTS-1:0][CANDIDATES-1:0][31:0]          next_peak;
  logic [SLOTS-1:0][CANDIDATES-1:0][INFO_W-1:0]    next_info;

  // A new block takes the front slot if it is free after this edge, else the back slot, else no list.
  assign front_taken = (slot_busy[FRONT] && !ack_taken) || slot_busy[BACK];
  assign back_taken = slot_busy[BACK] && !ack_taken;
  assign open_front = block_start && !front_taken;
  assign open_back = block_start && front_taken && !back_taken;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      next_busy[s] = slot_busy[s];
      next_waiting[s] = after_waiting[s];
      next_mask[s] = slot_mask[s];
      next_overrun[s] = after_overrun[s];
      next_seq[s] = slot_seq[s];
      next_count[s] = after_count[s];
      next_mean[s] = after_mean[s];
      next_valid[s] = after_valid[s];
      next_peak[s] = after_peak[s];
      next_info[s] = after_info[s];
    end

    if (move) begin
      next_busy[FRONT] = slot_busy[BACK];
      next_waiting[FRONT] = after_waiting[BACK];
      next_mask[FRONT] = slot_mask[BACK];
      next_overrun[FRONT] = after_overrun[BACK];
      next_seq[FRONT] = slot_seq[BACK];
      next_count[FRONT] = after_count[BACK];
      next_mean[FRONT] = after_mean[BACK];
      next_valid[FRONT] = after_valid[BACK];
      next_peak[FRONT] = after_peak[BACK];
      next_info[FRONT] = after_info[BACK];
      next_busy[BACK] = 1'b0;
    end else if (ack_taken) begin
      next_busy[FRONT] = 1'b0;
    end

    for (int s = 0; s < SLOTS; s++) begin
      if ((s == FRONT) ? open_front : open_back) begin
        next_busy[s] = 1'b1;
        next_waiting[s] = block_mask;
        next_mask[s] = block_mask;
        next_overrun[s] = '0;
        next_seq[s] = block_count;
        next_count[s] = '0;
        next_valid[s] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_waiting <= '0;
      slot_mask <= '0;
      slot_overrun <= '0;
      slot_seq <= '0;
      slot_count <= '0;
      slot_mean <= '0;
      slot_valid <= '0;
      slot_peak <= '0;
      slot_info <= '0;
      block_count <= '0;
      list_valid <= 1'b0;
    end else begin
      slot_busy <= next_busy;
      slot_waiting <= next_waiting;
      slot_mask <= next_mask;
      slot_overrun <= next_overrun;
      slot_seq <= next_seq;
      slot_count <= next_count;
      slot_mean <= next_mean;
      slot_valid <= next_valid;
      slot_peak <= next_peak;
      slot_info <= next_info;
      if (block_start) begin
        block_count <= block_count + 1'b1;
      end
      list_valid <= next_busy[FRONT] && (next_waiting[FRONT] == '0);
    end
  end

  // FRONT LIST OUT
  assign list_seq = slot_seq[FRONT];
  assign list_mask = slot_mask[FRONT];
  assign list_overrun = slot_overrun[FRONT];
  assign list_count = slot_count[FRONT];
  assign list_entry_valid = slot_valid[FRONT];
  assign list_mean = slot_mean[FRONT];

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_entry
    assign list_peak[i] = slot_peak[FRONT][i];
    assign list_bank[i] = slot_info[FRONT][i][INFO_W-1 -: BANK_W];
    assign list_hyp[i] = slot_info[FRONT][i][FFT_LOG2 +: HYP_W];
    assign list_bin[i] = slot_info[FRONT][i][FFT_LOG2-1:0];
  end

endmodule
