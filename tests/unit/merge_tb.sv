// Unit testbench of the merge: directed blocks and a random run against a stable sort.
`timescale 1ns / 1ps

module merge_tb;
  import tsr_pkg::*;

  localparam int MAX_CYCLES = 70000;
  localparam int RANDOM_BLOCKS = 300;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // DUT
  logic [BANKS-1:0]                    res_valid;
  logic [BANKS-1:0]                    res_last;
  logic [BANKS-1:0]                    res_overrun;
  logic [BANKS-1:0][HYP_W-1:0]         res_hyp;
  logic [BANKS-1:0][FFT_LOG2-1:0]      res_bin;
  logic [BANKS-1:0][31:0]              res_peak;
  logic [BANKS-1:0][31:0]              res_mean;
  logic                                block_start;
  logic [BANKS-1:0]                    block_mask;
  logic                                list_valid;
  logic                                list_ack;
  logic [31:0]                         list_seq;
  logic [BANKS-1:0]                    list_mask;
  logic [BANKS-1:0]                    list_overrun;
  logic [3:0]                          list_count;
  logic [CANDIDATES-1:0]               list_entry_valid;
  logic [CANDIDATES-1:0][31:0]         list_peak;
  logic [CANDIDATES-1:0][1:0]          list_bank;
  logic [CANDIDATES-1:0][HYP_W-1:0]    list_hyp;
  logic [CANDIDATES-1:0][FFT_LOG2-1:0] list_bin;
  logic [31:0]                         list_mean;

  tsr_merge dut (.*);

  // SCHEDULE
  typedef struct {
    int          block;
    int          bank;
    int          cycle;
    bit          last;
    bit          overrun;
    logic [31:0] peak;
    logic [31:0] mean;
    logic [9:0]  hyp;
    logic [FFT_LOG2-1:0] bin;
  } result_t;

  typedef struct {
    int         cycle;
    logic [3:0] mask;
    bit         listed;
    int         ack_delay;                  // cycles from list_valid to list_ack
    int         ack_cycle;                  // no list_ack before this cycle
  } block_t;

  result_t results[$];
  block_t  blocks[$];
  int      result_at[MAX_CYCLES][BANKS];
  int      block_at[MAX_CYCLES];
  int      bank_free[BANKS];
  int      passed = 0;
  int      failed = 0;

  function automatic int add_block(int cycle, logic [3:0] mask, bit listed = 1'b1, int ack_delay = 0,
                                   int ack_cycle = 0);
    block_t b;
    b.cycle = cycle;
    b.mask = mask;
    b.listed = listed;
    b.ack_delay = ack_delay;
    b.ack_cycle = ack_cycle;
    blocks.push_back(b);
    block_at[cycle] = blocks.size();
    return blocks.size() - 1;
  endfunction

  function automatic void add_result(int block, int bank, int cycle, logic [31:0] peak, bit last = 1'b0,
                                     bit overrun = 1'b0);
    result_t r;
    r.block = block;
    r.bank = bank;
    r.cycle = cycle;
    r.last = last;
    r.overrun = overrun;
    r.peak = peak;
    r.mean = $urandom;
    r.hyp = 10'(results.size());
    r.bin = FFT_LOG2'($urandom);
    results.push_back(r);
    result_at[cycle][bank] = results.size();
    bank_free[bank] = cycle + 8;
  endfunction

  // A round of four results in one cycle, banks 0 to 3
  function automatic void add_round(int block, int cycle, logic [31:0] p0, logic [31:0] p1, logic [31:0] p2,
                                    logic [31:0] p3, bit last = 1'b0);
    add_result(block, 0, cycle, p0, last);
    add_result(block, 1, cycle, p1, last);
    add_result(block, 2, cycle, p2, last);
    add_result(block, 3, cycle, p3, last);
  endfunction

  // EXPECTED LIST
  typedef struct {
    int          count;
    logic [3:0]  overrun;
    logic [31:0] mean;
    int          order[CANDIDATES];
  } expect_t;

  function automatic expect_t expected(int block);
    expect_t e;
    int taken[$];
    int list[$];
    e.count = 0;
    e.overrun = '0;
    e.mean = '0;
    foreach (results[i]) begin
      if (results[i].block == block && blocks[block].mask[results[i].bank]) begin
        taken.push_back(i);
      end
    end
    // capture order: by cycle, then bank
    for (int i = 1; i < taken.size(); i++) begin
      for (int j = i; j > 0; j--) begin
        result_t a = results[taken[j - 1]];
        result_t b = results[taken[j]];
        if (a.cycle > b.cycle || (a.cycle == b.cycle && a.bank > b.bank)) begin
          int t = taken[j];
          taken[j] = taken[j - 1];
          taken[j - 1] = t;
        end
      end
    end
    // insertion: a new result goes ahead of the first strictly weaker entry
    foreach (taken[i]) begin
      int place = list.size();
      for (int k = 0; k < list.size(); k++) begin
        if (results[taken[i]].peak > results[list[k]].peak) begin
          place = k;
          break;
        end
      end
      list.insert(place, taken[i]);
      if (list.size() > CANDIDATES) begin
        void'(list.pop_back());
      end
      if (results[taken[i]].last && results[taken[i]].overrun) begin
        e.overrun[results[taken[i]].bank] = 1'b1;
      end
    end
    e.count = list.size();
    foreach (list[k]) begin
      e.order[k] = list[k];
    end
    if (e.count > 0) begin
      e.mean = results[list[0]].mean;
    end
    return e;
  endfunction

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  function automatic void check_schedule();
    int seen_last[BANKS];
    int current[BANKS];
    for (int b = 0; b < BANKS; b++) begin
      current[b] = 0;
    end
    for (int c = 0; c < MAX_CYCLES; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (result_at[c][b] != 0) begin
          result_t r = results[result_at[c][b] - 1];
          if (r.block != current[b] || blocks[r.block].cycle >= c) begin
            $fatal(1, "schedule: bank %0d result at %0d out of block order", b, c);
          end
          if (r.last) begin
            current[b]++;
          end
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (current[b] != blocks.size()) begin
        $fatal(1, "schedule: bank %0d closes %0d of %0d blocks", b, current[b], blocks.size());
      end
    end
  endfunction

  // SCENARIOS
  function automatic void directed();
    int k;

    // equal peaks and four results in one cycle
    k = add_block(10, 4'b1111);
    add_round(k, 20, 100, 100, 200, 50);
    add_round(k, 28, 100, 300, 100, 200);
    add_round(k, 36, 50, 100, 100, 300);
    add_round(k, 44, 0, 300, 200, 100, 1'b1);

    // count 0 on bank 2: one null result
    k = add_block(100, 4'b1111);
    add_result(k, 2, 105, 0, 1'b1);
    add_result(k, 0, 120, 7);
    add_result(k, 1, 120, 9);
    add_result(k, 3, 120, 7);
    add_result(k, 0, 128, 8, 1'b1);
    add_result(k, 1, 128, 0, 1'b1);
    add_result(k, 3, 128, 9, 1'b1);

    // banks 1 and 3 disabled: their results are dropped
    k = add_block(200, 4'b0101);
    for (int c = 0; c < 3; c++) begin
      add_round(k, 210 + 8 * c, 40 + c, 1000 + c, 50 - c, 2000 + c, c == 2);
    end

    // bank 0 finishes with an overrun result after the next block opens
    k = add_block(300, 4'b1111);
    add_result(k, 0, 310, 500);
    add_result(k, 1, 310, 400);
    add_result(k, 2, 318, 600, 1'b1);
    add_result(k, 3, 318, 450, 1'b1);
    add_result(k, 1, 326, 700, 1'b1);
    add_result(k, 0, 330, 800);
    add_result(k, 0, 410, 650, 1'b1, 1'b1);
    k = add_block(400, 4'b1011);
    add_result(k, 1, 420, 10);
    add_result(k, 2, 420, 99999);
    add_result(k, 3, 420, 20);
    add_result(k, 0, 430, 30);
    add_result(k, 1, 430, 10, 1'b1);
    add_result(k, 2, 430, 99999, 1'b1, 1'b1);
    add_result(k, 3, 430, 40, 1'b1, 1'b1);
    add_result(k, 0, 440, 30, 1'b1);

    // a closed list waits for its acknowledge while the next block fills and closes
    k = add_block(500, 4'b1111, 1'b1, 0, 700);
    add_round(k, 510, 1, 2, 3, 4);
    add_round(k, 520, 4, 3, 2, 1, 1'b1);
    k = add_block(600, 4'b0011);
    add_round(k, 610, 5, 6, 7, 8);
    add_round(k, 620, 8, 7, 6, 5, 1'b1);

    // an empty mask closes at once but waits behind the older list
    k = add_block(800, 4'b1111);
    add_round(k, 810, 11, 12, 13, 14);
    add_result(k, 0, 820, 1, 1'b1);
    add_result(k, 1, 820, 1, 1'b1);
    add_result(k, 2, 820, 1, 1'b1);
    add_result(k, 3, 920, 15, 1'b1, 1'b1);
    k = add_block(900, 4'b0000);
    add_round(k, 940, 90, 91, 92, 93, 1'b1);

    // a third block while two lists wait gets no list
    k = add_block(1000, 4'b1111, 1'b1, 0, 1300);
    add_round(k, 1010, 21, 22, 23, 24, 1'b1);
    k = add_block(1100, 4'b1111);
    add_round(k, 1110, 31, 32, 33, 34, 1'b1);
    k = add_block(1200, 4'b1111, 1'b0);
    add_round(k, 1210, 41, 42, 43, 44, 1'b1);
    k = add_block(1400, 4'b0110);
    add_round(k, 1410, 51, 52, 53, 54, 1'b1);
  endfunction

  function automatic void random_blocks(int first_cycle);
    int cycle = first_cycle;
    for (int n = 0; n < RANDOM_BLOCKS; n++) begin
      int period = 150 + $urandom_range(0, 60);
      logic [3:0] mask = ($urandom_range(0, 9) == 0) ? 4'b0000 : 4'($urandom);
      int k = add_block(cycle, mask, 1'b1, $urandom_range(0, 20));
      for (int b = 0; b < BANKS; b++) begin
        int count = $urandom_range(0, 9);
        int t = cycle + 8 + 8 * $urandom_range(0, 3);
        t = (t + 7) / 8 * 8;
        if (t < bank_free[b]) begin
          t = bank_free[b];
        end
        if (count == 0) begin
          add_result(k, b, t, 0, 1'b1);
        end else begin
          for (int h = 0; h < count; h++) begin
            bit last = h == count - 1;
            add_result(k, b, t, 32'($urandom_range(0, 7)), last, last && ($urandom_range(0, 3) == 0));
            t = t + 8 * $urandom_range(1, 2);
          end
        end
      end
      cycle = cycle + period;
    end
  endfunction

  // STIMULUS
  int cycle = 0;

  initial begin
    res_valid = '0;
    res_last = '0;
    res_overrun = '0;
    res_hyp = '0;
    res_bin = '0;
    res_peak = '0;
    res_mean = '0;
    block_start = 1'b0;
    block_mask = '0;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      block_at[c] = 0;
      for (int b = 0; b < BANKS; b++) begin
        result_at[c][b] = 0;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_free[b] = 0;
    end
    directed();
    random_blocks(2000);
    check_schedule();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      res_valid <= '0;
      block_start <= 1'b0;
      if (cycle < MAX_CYCLES) begin
        if (block_at[cycle] != 0) begin
          block_start <= 1'b1;
          block_mask <= blocks[block_at[cycle] - 1].mask;
        end
        for (int b = 0; b < BANKS; b++) begin
          if (result_at[cycle][b] != 0) begin
            result_t r;
            r = results[result_at[cycle][b] - 1];
            res_valid[b] <= 1'b1;
            res_last[b] <= r.last;
            res_overrun[b] <= r.overrun;
            res_hyp[b] <= r.hyp;
            res_bin[b] <= r.bin;
            res_peak[b] <= r.peak;
            res_mean[b] <= r.mean;
          end
        end
      end
    end
  end

  // CHECK AND ACKNOWLEDGE
  int next_block = 0;
  int wait_cycles = 0;

  function automatic void skip_unlisted();
    while (next_block < blocks.size() && !blocks[next_block].listed) begin
      next_block++;
    end
  endfunction

  always @(negedge clk) begin
    list_ack <= 1'b0;
    if (rst_n && list_valid && !list_ack) begin
      skip_unlisted();
      if (next_block >= blocks.size()) begin
        check(1'b0, $sformatf("list %0d offered after the last block", list_seq));
      end else if (wait_cycles < blocks[next_block].ack_delay || cycle < blocks[next_block].ack_cycle) begin
        wait_cycles++;
      end else begin
        expect_t e;
        e = expected(next_block);
        check(list_seq == 32'(next_block), $sformatf("list sequence %0d, expected %0d", list_seq, next_block));
        check(list_mask == blocks[next_block].mask, $sformatf("block %0d mask", next_block));
        check(list_overrun == e.overrun, $sformatf("block %0d overrun %b, expected %b", next_block, list_overrun,
                                                   e.overrun));
        check(list_count == 4'(e.count), $sformatf("block %0d count %0d, expected %0d", next_block, list_count,
                                                   e.count));
        for (int k = 0; k < CANDIDATES; k++) begin
          if (k < e.count) begin
            result_t r;
            r = results[e.order[k]];
            check(list_entry_valid[k] && list_peak[k] == r.peak && list_bank[k] == 2'(r.bank)
                  && list_hyp[k] == r.hyp && list_bin[k] == r.bin,
                  $sformatf("block %0d entry %0d: peak %0d bank %0d hyp %0d, expected %0d %0d %0d", next_block, k,
                            list_peak[k], list_bank[k], list_hyp[k], r.peak, r.bank, r.hyp));
          end else begin
            check(!list_entry_valid[k], $sformatf("block %0d entry %0d should be empty", next_block, k));
          end
        end
        if (e.count > 0) begin
          check(list_mean == e.mean, $sformatf("block %0d mean", next_block));
        end
        list_ack <= 1'b1;
        wait_cycles = 0;
        next_block++;
      end
    end
  end

  // RESULT
  initial begin
    #(MAX_CYCLES * 8.51 + 200);
    skip_unlisted();
    check(next_block == blocks.size(), $sformatf("%0d of %0d blocks listed", next_block, blocks.size()));
    check(!list_valid, "no list left over");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "merge bench failed");
    end
    $finish;
  end

endmodule
