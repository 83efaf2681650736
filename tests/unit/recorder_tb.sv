// Unit testbench of the recorder writer, memories and replay, with both clocks running.
`timescale 1ns / 1ps

module recorder_tb;
  import tsr_pkg::*;

  localparam int WORDS = 1 << REC_WORD_ADDR_W;
  localparam int BEATS = 1 << REC_BEAT_ADDR_W;
  localparam int SAMPLES = 2 * WORDS;
  localparam realtime MIN_SPACING = 40.0;   // read and write of one address never closer than this

  // CLOCKS AND RESETS
  logic clk_fe = 1'b0;
  logic clk_rp = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_rp_n = 1'b0;

  always #12.5 clk_fe = ~clk_fe;
  always #5.0 clk_rp = ~clk_rp;

  // DUT
  logic                       sample_valid;
  logic [15:0]                sample_i;
  logic [15:0]                sample_q;
  logic                       record_enable;
  logic                       mem_wr_en;
  logic [REC_WORD_ADDR_W-1:0] mem_wr_word;
  logic [31:0]                mem_wr_data;
  logic [REC_WORD_ADDR_W:0]   rec_wptr;
  logic [REC_WORD_ADDR_W-1:0] rec_word_gray;
  logic                       rec_active;
  logic [REC_WORD_ADDR_W-1:0] wptr_gray_rp;
  logic                       rec_active_rp;
  logic                       start;
  logic [REC_BEAT_ADDR_W-1:0] start_beat;
  logic [REC_BEAT_ADDR_W:0]   length;
  logic                       mem_rd_en;
  logic [REC_BEAT_ADDR_W-1:0] mem_rd_beat;
  logic [REC_MEMS-1:0][31:0]  mem_rd_words;
  logic                       rp_tvalid;
  logic                       rp_tready;
  logic [63:0]                rp_tdata;
  logic                       rp_tlast;
  logic                       busy;
  logic                       overran;
  logic [15:0]                overrun_count;

  tsr_recorder_write u_write (
    .clk(clk_fe),
    .rst_n(rst_fe_n),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .record_enable(record_enable),
    .mem_wr_en(mem_wr_en),
    .mem_wr_word(mem_wr_word),
    .mem_wr_data(mem_wr_data),
    .rec_wptr(rec_wptr),
    .rec_word_gray(rec_word_gray),
    .rec_active(rec_active)
  );

  tsr_recorder_mem u_mem (
    .wr_clk(clk_fe),
    .wr_en(mem_wr_en),
    .wr_word(mem_wr_word),
    .wr_data(mem_wr_data),
    .rd_clk(clk_rp),
    .rd_en(mem_rd_en),
    .rd_beat(mem_rd_beat),
    .rd_words(mem_rd_words)
  );

  tsr_sync #(
    .WIDTH(REC_WORD_ADDR_W)
  ) u_pointer_sync (
    .clk(clk_rp),
    .rst_n(rst_rp_n),
    .d(rec_word_gray),
    .q(wptr_gray_rp)
  );

  tsr_sync u_active_sync (
    .clk(clk_rp),
    .rst_n(rst_rp_n),
    .d(rec_active),
    .q(rec_active_rp)
  );

  tsr_replay u_replay (
    .clk(clk_rp),
    .rst_n(rst_rp_n),
    .start(start),
    .start_beat(start_beat),
    .length(length),
    .wptr_gray(wptr_gray_rp),
    .rec_active(rec_active_rp),
    .mem_rd_en(mem_rd_en),
    .mem_rd_beat(mem_rd_beat),
    .mem_rd_words(mem_rd_words),
    .rp_tvalid(rp_tvalid),
    .rp_tready(rp_tready),
    .rp_tdata(rp_tdata),
    .rp_tlast(rp_tlast),
    .busy(busy),
    .overran(overran),
    .overrun_count(overrun_count)
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // MODEL OF THE MEMORY CONTENTS
  logic [31:0] shadow[WORDS];
  logic [15:0] shadow_half;
  int          recorded = 0;                // samples recorded since reset

  function automatic logic [7:0] requantize(logic [15:0] value);
    int v;
    v = (int'($signed(value)) + 128) >>> 8;
    if (v > 127) begin
      v = 127;
    end
    if (v < -128) begin
      v = -128;
    end
    return 8'(v);
  endfunction

  function automatic void record(logic [15:0] i, logic [15:0] q);
    logic [15:0] pair;
    pair = {requantize(i), requantize(q)};
    if (recorded % 2 == 0) begin
      shadow_half = pair;
    end else begin
      shadow[(recorded % SAMPLES) / 2] = {pair, shadow_half};
    end
    recorded++;
  endfunction

  function automatic logic [31:0] memory_word(int m, int address);
    case (m)
      0: return u_mem.g_mem[0].u_sram.g_1024.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      1: return u_mem.g_mem[1].u_sram.g_1024.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2: return u_mem.g_mem[2].u_sram.g_1024.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      default: return u_mem.g_mem[3].u_sram.g_1024.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    endcase
  endfunction

  // SAMPLE SOURCE
  // Mode 0 sends random samples, mode 1 sends the recorded count, which the replay data then shows.
  bit          sending = 1'b0;
  int          source_mode = 0;
  logic [15:0] corner_i[$];
  logic [15:0] corner_q[$];

  always @(posedge clk_fe) begin
    #1;
    sample_valid <= 1'b0;
    if (sending) begin
      logic [15:0] i;
      logic [15:0] q;
      if (corner_i.size() > 0) begin
        i = corner_i.pop_front();
        q = corner_q.pop_front();
      end else if (source_mode == 1) begin
        i = {8'(recorded >> 8), 8'd0};
        q = {8'(recorded), 8'd0};
      end else begin
        i = 16'($urandom);
        q = 16'($urandom);
      end
      sample_valid <= 1'b1;
      sample_i <= i;
      sample_q <= q;
      if (record_enable) begin
        record(i, q);
      end
    end
  end

  task automatic send(int count);
    sending = 1'b1;
    repeat (count) @(posedge clk_fe);
    sending = 1'b0;
    repeat (4) @(posedge clk_fe);
  endtask

  task automatic freeze();
    record_enable = 1'b0;
    repeat (6) @(posedge clk_fe);
  endtask

  // REPLAY RECEIVER
  typedef struct {
    logic [63:0] data;
    logic        last;
    int          cycle;
  } beat_t;

  beat_t       received[$];
  int          rp_cycle = 0;
  int          ready_mode = 0;             // 0 ready, 1 random, 2 stalled
  logic        held_valid = 1'b0;
  int          valid_in_reset = 0;
  int          unstable = 0;
  logic [63:0] held_data;
  logic        held_last;

  always @(posedge clk_rp) begin
    rp_cycle++;
    if (!rst_rp_n && rp_tvalid) begin
      valid_in_reset++;
    end
    if (held_valid && rst_rp_n && !(rp_tvalid && rp_tdata == held_data && rp_tlast == held_last)) begin
      unstable++;
      $display("  %0t: beat changed while not accepted", $time);
    end
    held_valid <= rp_tvalid && !rp_tready;
    held_data <= rp_tdata;
    held_last <= rp_tlast;
    if (rp_tvalid && rp_tready) begin
      beat_t b;
      b.data = rp_tdata;
      b.last = rp_tlast;
      b.cycle = rp_cycle;
      received.push_back(b);
    end
    #1;
    case (ready_mode)
      0: rp_tready <= 1'b1;
      1: rp_tready <= $urandom_range(0, 9) < 7;
      default: rp_tready <= 1'b0;
    endcase
  end

  task automatic start_replay(int first, int beats);
    @(posedge clk_rp);
    #1;
    start_beat <= REC_BEAT_ADDR_W'(first);
    length <= (REC_BEAT_ADDR_W + 1)'(beats);
    start <= 1'b1;
    @(posedge clk_rp);
    #1;
    start <= 1'b0;
  endtask

  // Waits for the status beat and returns the packet without it.
  task automatic wait_packet(output beat_t data[$], output beat_t status);
    int guard = 0;
    data.delete();
    forever begin
      while (received.size() == 0) begin
        @(posedge clk_rp);
        guard++;
        if (guard > 200000) begin
          check(1'b0, "no status beat");
          status.data = '0;
          status.last = 1'b1;
          return;
        end
      end
      status = received.pop_front();
      if (status.last) begin
        return;
      end
      data.push_back(status);
    end
  endtask

  function automatic void check_status(beat_t status, bit overrun, int sent, int first, string what);
    check(status.data[63] == overrun && status.data[47:32] == 16'(sent) && status.data[10:0] == 11'(first)
          && status.data[62:48] == '0 && status.data[31:11] == '0,
          $sformatf("%s: status %h, expected overrun %0d, %0d beats from %0d", what, status.data, overrun, sent,
                    first));
  endfunction

  // Data beats against the memory model, for replays with recording frozen.
  function automatic void check_frozen(beat_t data[$], int first, string what);
    int errors = 0;
    foreach (data[k]) begin
      int b;
      b = (first + k) % BEATS;
      if (data[k].data != {shadow[2 * b + 1], shadow[2 * b]}) begin
        if (errors < 4) begin
          $display("  beat %0d: %h, expected %h", b, data[k].data, {shadow[2 * b + 1], shadow[2 * b]});
        end
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s: %0d of %0d beats wrong", what, errors, data.size()));
  endfunction

  // COLLISION MONITOR
  realtime last_write[REC_MEMS][1 << REC_ADDR_W];
  realtime last_read[REC_MEMS][1 << REC_ADDR_W];
  int      collisions = 0;

  initial begin
    for (int m = 0; m < REC_MEMS; m++) begin
      for (int a = 0; a < (1 << REC_ADDR_W); a++) begin
        last_write[m][a] = -1.0e6;
        last_read[m][a] = -1.0e6;
      end
    end
  end

  always @(posedge clk_fe) begin
    if (mem_wr_en) begin
      int m;
      int a;
      m = int'(mem_wr_word[1:0]);
      a = int'(mem_wr_word >> 2);
      if ($realtime - last_read[m][a] < MIN_SPACING) begin
        collisions++;
      end
      last_write[m][a] = $realtime;
    end
  end

  always @(posedge clk_rp) begin
    if (mem_rd_en) begin
      for (int j = 0; j < 2; j++) begin
        int m;
        int a;
        m = 2 * int'(mem_rd_beat[0]) + j;
        a = int'(mem_rd_beat >> 1);
        if ($realtime - last_write[m][a] < MIN_SPACING) begin
          collisions++;
        end
        last_read[m][a] = $realtime;
      end
    end
  end

  // SEQUENCE
  beat_t data[$];
  beat_t status;

  initial begin
    int first;
    int expected_count;
    sample_valid = 1'b0;
    sample_i = '0;
    sample_q = '0;
    record_enable = 1'b1;
    start = 1'b0;
    start_beat = '0;
    length = '0;
    rp_tready = 1'b0;
    repeat (5) @(posedge clk_fe);
    rst_fe_n = 1'b1;
    rst_rp_n = 1'b1;
    repeat (3) @(posedge clk_fe);

    // requantizer corners, then random samples
    corner_i = '{16'h7fff, 16'h7f80, 16'h7f7f, 16'h7f00, 16'h007f, 16'h0080, 16'hff80, 16'hff7f,
                 16'h8000, 16'h8080, 16'h807f, 16'h0000, 16'hffff, 16'h00ff, 16'h0100, 16'hff00};
    corner_q = '{16'h8000, 16'h8080, 16'h807f, 16'h0000, 16'hffff, 16'h00ff, 16'h0100, 16'hff00,
                 16'h7fff, 16'h7f80, 16'h7f7f, 16'h7f00, 16'h007f, 16'h0080, 16'hff80, 16'hff7f};
    check(requantize(16'h7f80) == 8'h7f && requantize(16'h7f7f) == 8'h7f && requantize(16'h8000) == 8'h80
          && requantize(16'hff80) == 8'h00 && requantize(16'hff7f) == 8'hff, "bench requantizer");
    send(40);
    freeze();
    check(rec_wptr == 40, $sformatf("REC_WPTR %0d after 40 samples", rec_wptr));

    // interleaving: word w in memory w[1:0] at address w >> 2
    begin
      int errors;
      errors = 0;
      for (int w = 0; w < 20; w++) begin
        if (memory_word(w % 4, w / 4) != shadow[w]) begin
          errors++;
        end
      end
      check(errors == 0, $sformatf("words 0 to 19 in memories: %0d wrong", errors));
      check(shadow[0][15:8] == 8'h7f && shadow[0][7:0] == 8'h80 && shadow[1][31:24] == 8'h7f
            && shadow[1][15:8] == 8'h7f && shadow[1][7:0] == 8'h80 && shadow[3][31:24] == 8'hff,
            "corner words");
    end
    repeat (10) @(posedge clk_rp);
    start_replay(0, 10);
    wait_packet(data, status);
    check(data.size() == 10, $sformatf("%0d beats of 10", data.size()));
    check_frozen(data, 0, "short frozen replay");
    check_status(status, 1'b0, 10, 0, "short frozen replay");
    check(!busy && !overran && overrun_count == 0, "status after a clean replay");

    // a half word held across a freeze
    record_enable = 1'b1;
    repeat (3) @(posedge clk_fe);
    begin
      logic [31:0] previous;
      previous = memory_word(20 % 4, 20 / 4);
      send(1);
      freeze();
      check(rec_wptr == 41 && memory_word(0, 5) == previous, "even sample held, word 20 not written");
      record_enable = 1'b1;
      repeat (3) @(posedge clk_fe);
      send(1);
      freeze();
      check(rec_wptr == 42 && memory_word(0, 5) == shadow[20], "word 20 written by the next sample");
    end

    // frozen replay of the whole window with back-pressure
    record_enable = 1'b1;
    source_mode = 1;
    repeat (3) @(posedge clk_fe);
    send(SAMPLES + 1234);
    freeze();
    check(rec_wptr == 13'(recorded), $sformatf("REC_WPTR %0d, recorded %0d", rec_wptr, recorded));
    first = int'(rec_wptr) / 4;
    ready_mode = 1;
    start_replay(first, BEATS);
    wait_packet(data, status);
    check(data.size() == BEATS, $sformatf("%0d beats of %0d", data.size(), BEATS));
    check_frozen(data, first, "full frozen replay");
    check_status(status, 1'b0, BEATS, first, "full frozen replay");

    // the same at full rate, and a length above the window
    ready_mode = 0;
    start_replay(first, 4095);
    wait_packet(data, status);
    check(data.size() == BEATS, $sformatf("length 4095 gives %0d beats", data.size()));
    check(data[BEATS - 1].cycle - data[0].cycle == BEATS - 1, $sformatf("%0d cycles for %0d beats",
          data[BEATS - 1].cycle - data[0].cycle + 1, BEATS));
    check_frozen(data, first, "full-rate frozen replay");
    check_status(status, 1'b0, BEATS, first, "length above the window");

    // length 0, and a start while busy
    start_replay(77, 0);
    wait_packet(data, status);
    check(data.size() == 0, "length 0 sends no data");
    check_status(status, 1'b0, 0, 77, "length 0");
    ready_mode = 2;
    start_replay(100, 20);
    repeat (5) @(posedge clk_rp);
    start_replay(900, 3);
    ready_mode = 0;
    wait_packet(data, status);
    check(data.size() == 20, "start while busy ignored");
    check_frozen(data, 100, "replay with an ignored start");
    check_status(status, 1'b0, 20, 100, "start while busy");
    check(overrun_count == 0, "no overrun yet");

    // recording: a long stall lets the writer enter the guard at the oldest end
    record_enable = 1'b1;
    repeat (3) @(posedge clk_fe);
    sending = 1'b1;
    repeat (100) @(posedge clk_fe);
    first = (int'(rec_wptr) / 4 + 12) % BEATS;
    expected_count = recorded;
    fork
      start_replay(first, 2000);
      begin
        wait (received.size() >= 100);
        ready_mode = 2;
        #30us;
        ready_mode = 0;
      end
    join
    wait_packet(data, status);
    begin
      int errors;
      int index;
      errors = 0;
      index = 0;
      for (int k = 0; k < data.size(); k++) begin
        for (int j = 0; j < 4; j++) begin
          int sample;
          sample = int'({data[k].data[16 * j + 15 -: 8], data[k].data[16 * j + 7 -: 8]});
          if (k == 0 && j == 0) begin
            index = sample;
          end
          if (sample != (index & 16'hffff) || (sample % SAMPLES) != (4 * ((first + k) % BEATS) + j)) begin
            errors++;
          end
          index++;
        end
      end
      // the first beat is from the window as it was at the start
      index = int'({data[0].data[15:8], data[0].data[7:0]});
      check(((expected_count - index) & 16'hffff) <= SAMPLES && ((expected_count - index) & 16'hffff) > 16,
            $sformatf("first sample %0d, %0d recorded", index, expected_count));
      check(errors == 0, $sformatf("overrun replay: %0d samples out of order", errors));
    end
    check(data.size() >= 100 && data.size() < 2000, $sformatf("overrun after %0d beats", data.size()));
    check_status(status, 1'b1, data.size(), first, "overrun at the oldest end");
    check(overran && overrun_count == 1 && !busy, "overrun status and count");

    // a replay that starts inside the guard at the newest end
    first = (int'(rec_wptr) / 4 + BEATS - 1) % BEATS;
    start_replay(first, 50);
    wait_packet(data, status);
    check(data.size() == 0, "newest end: no data");
    check_status(status, 1'b1, 0, first, "overrun at the newest end");
    check(overrun_count == 2, "second overrun counted");

    // a clean replay while recording clears the overrun flag
    first = (int'(rec_wptr) / 4 + 40) % BEATS;
    start_replay(first, 200);
    wait_packet(data, status);
    check(data.size() == 200, "recording replay of 200 beats");
    check_status(status, 1'b0, 200, first, "clean replay while recording");
    check(!overran && overrun_count == 2, "overrun flag cleared by a clean replay");
    sending = 1'b0;
    repeat (4) @(posedge clk_fe);

    // reset in mid-packet
    ready_mode = 2;
    freeze();
    start_replay(0, 100);
    repeat (10) @(posedge clk_rp);
    #1;
    check(rp_tvalid, "replay waiting for rp_tready");
    rst_rp_n = 1'b0;
    #1;
    check(!rp_tvalid && !busy && overrun_count == 0, "reset clears the stream and the status");
    repeat (3) @(posedge clk_rp);

    check(collisions == 0, $sformatf("%0d reads and writes of one address within %0.0f ns", collisions,
          MIN_SPACING));
    check(valid_in_reset == 0, $sformatf("rp_tvalid high in %0d cycles of reset", valid_in_reset));
    check(unstable == 0, $sformatf("%0d beats changed while not accepted", unstable));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "recorder bench failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
