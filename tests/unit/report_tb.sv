// Unit testbench of the report: packet content, stream rules, drops and the drop counter.
`timescale 1ns / 1ps

module report_tb;
  import tsr_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // DUT
  logic                                build;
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
  logic                                track_detected;
  logic [31:0]                         track_freq;
  logic [31:0]                         track_rate;
  logic [31:0]                         track_accel;
  logic [15:0]                         report_drops;
  logic                                trk_tvalid;
  logic                                trk_tready;
  logic [63:0]                         trk_tdata;
  logic                                trk_tlast;

  tsr_report dut (.*);

  // PACKETS BUILT
  typedef logic [REPORT_BEATS-1:0][63:0] packet_t;

  packet_t built[$];
  int      drops_before[$];
  int      passed = 0;
  int      failed = 0;
  int      dropped = 0;                     // builds missing from the stream
  int      received = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // Drive random list and tracker inputs for one build and keep the packet they must give.
  task automatic send_build();
    packet_t p;
    int count = $urandom_range(0, CANDIDATES);
    list_seq <= $urandom;
    list_mask <= 4'($urandom);
    list_overrun <= 4'($urandom);
    list_count <= 4'(count);
    list_entry_valid <= 8'((1 << count) - 1);
    list_mean <= $urandom;
    track_detected <= 1'($urandom);
    track_freq <= $urandom;
    track_rate <= $urandom;
    track_accel <= $urandom;
    for (int k = 0; k < CANDIDATES; k++) begin
      list_peak[k] <= $urandom;
      list_bank[k] <= 2'($urandom);
      list_hyp[k] <= 10'($urandom);
      list_bin[k] <= FFT_LOG2'($urandom);
    end
    build <= 1'b1;
    @(posedge clk);
    #1;
    build <= 1'b0;
    p[0] = {list_seq, 16'd0, list_mask, list_overrun, 3'd0, track_detected, list_count};
    for (int k = 0; k < CANDIDATES; k++) begin
      p[k + 1] = '0;
      if (list_entry_valid[k]) begin
        p[k + 1] = {list_peak[k], 1'b1, 1'b0, list_bank[k], 2'd0, list_hyp[k], 7'd0, 9'(list_bin[k])};
      end
    end
    p[9] = {track_freq, track_rate};
    p[10] = {track_accel, list_entry_valid[0] ? list_mean : 32'd0};
    built.push_back(p);
  endtask

  // RECEIVER
  logic [63:0] beats[REPORT_BEATS];
  int          beat_count = 0;
  logic        held_valid = 1'b0;
  int          valid_in_reset = 0;
  int          unstable = 0;
  logic [63:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (!rst_n && trk_tvalid) begin
      valid_in_reset++;
    end
    if (held_valid && rst_n && !(trk_tvalid && trk_tdata == held_data && trk_tlast == held_last)) begin
      unstable++;
      $display("  %0t: beat changed while not accepted", $time);
    end
    held_valid <= trk_tvalid && !trk_tready;
    held_data <= trk_tdata;
    held_last <= trk_tlast;
    if (trk_tvalid && trk_tready) begin
      if (beat_count < REPORT_BEATS) begin
        beats[beat_count] = trk_tdata;
      end
      check(trk_tlast == (beat_count == REPORT_BEATS - 1), $sformatf("tlast on beat %0d", beat_count));
      beat_count++;
      if (trk_tlast) begin
        match_packet();
        beat_count = 0;
      end
    end
  end

  // A packet is the oldest build left after those that were dropped.
  function automatic void match_packet();
    bit found;
    packet_t p;
    found = 1'b0;
    while (built.size() > 0 && !found) begin
      p = built.pop_front();
      p[0][31:16] = 16'(dropped > 65535 ? 65535 : dropped);
      if (p[0][63:32] == beats[0][63:32] && p[1] == beats[1] && p[9] == beats[9]) begin
        int wrong;
        found = 1'b1;
        wrong = 0;
        for (int b = 0; b < REPORT_BEATS; b++) begin
          if (beats[b] != p[b]) begin
            $display("  packet %0d beat %0d: %h, expected %h", received, b, beats[b], p[b]);
            wrong++;
          end
        end
        check(wrong == 0, $sformatf("packet %0d: %0d beats wrong", received, wrong));
      end else begin
        dropped++;
      end
    end
    check(found, "packet matches no build");
    received++;
  endfunction

  // STIMULUS
  initial begin
    build = 1'b0;
    trk_tready = 1'b0;
    list_seq = '0;
    list_mask = '0;
    list_overrun = '0;
    list_count = '0;
    list_entry_valid = '0;
    list_peak = '0;
    list_bank = '0;
    list_hyp = '0;
    list_bin = '0;
    list_mean = '0;
    track_detected = 1'b0;
    track_freq = '0;
    track_rate = '0;
    track_accel = '0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // one packet at full rate
    trk_tready = 1'b1;
    send_build();
    repeat (20) @(posedge clk);
    #1;
    check(received == 1 && report_drops == 0, "single packet");

    // back-pressure: a second build while the first waits is dropped
    trk_tready = 1'b0;
    send_build();
    repeat (3) @(posedge clk);
    #1;
    send_build();
    repeat (30) @(posedge clk);
    #1;
    check(report_drops == 1, $sformatf("drops %0d after a build into a full buffer", report_drops));
    trk_tready = 1'b1;
    repeat (20) @(posedge clk);
    #1;
    check(received == 2 && report_drops == 1, "first packet kept, second dropped");
    send_build();
    repeat (20) @(posedge clk);
    #1;
    check(received == 3 && dropped == 1, "next packet carries the drop count");

    // buffer boundary: a build as beat 10 moves out is taken, one cycle earlier is not
    send_build();
    repeat (9) @(posedge clk);
    #1;
    send_build();
    send_build();
    repeat (30) @(posedge clk);
    #1;
    check(received == 5 && dropped == 2 && report_drops == 2, $sformatf(
          "boundary builds: received %0d dropped %0d counter %0d", received, dropped, report_drops));

    // random back-pressure and build spacing
    fork
      begin
        repeat (600) begin
          repeat ($urandom_range(0, 25)) @(posedge clk);
          #1;
          send_build();
        end
      end
      begin
        repeat (15000) begin
          @(posedge clk);
          #1;
          trk_tready = $urandom_range(0, 9) < 7;
        end
      end
    join
    trk_tready = 1'b1;
    repeat (40) @(posedge clk);
    #1;
    while (built.size() > 0) begin
      void'(built.pop_front());
      dropped++;
    end
    check(report_drops == 16'(dropped), $sformatf("counter %0d, dropped %0d", report_drops, dropped));
    check(dropped > 2 && received > 300, $sformatf("random run: %0d received, %0d dropped", received, dropped));

    // counter saturation
    trk_tready = 1'b0;
    send_build();
    repeat (65540) send_build();
    check(report_drops == 16'hffff, $sformatf("counter saturates: %0d", report_drops));
    trk_tready = 1'b1;
    repeat (20) @(posedge clk);
    #1;
    send_build();
    repeat (20) @(posedge clk);
    #1;
    check(beats[0][31:16] == 16'hffff, "saturated count in beat 0");

    // reset in mid-packet
    trk_tready = 1'b0;
    send_build();
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    check(!trk_tvalid && report_drops == 0, "reset clears the stream and the counter");
    repeat (2) @(posedge clk);

    check(valid_in_reset == 0, $sformatf("trk_tvalid high in %0d cycles of reset", valid_in_reset));
    check(unstable == 0, $sformatf("%0d beats changed while not accepted", unstable));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "report bench failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "watchdog");
  end

endmodule
