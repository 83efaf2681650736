// Unit testbench of the top control: AHB slave, register crossings, reset sequences and sample FIFO.
`timescale 1ns / 1ps

module topcontrol_tb;
  import tsr_pkg::*;

  // CLOCKS
  logic clk_dsp = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_rp = 1'b0;
  logic hclk = 1'b0;

  always #4.255 clk_dsp = !clk_dsp;
  always #12.5 clk_fe = !clk_fe;
  always #5.0 clk_rp = !clk_rp;
  always #10.0 hclk = !hclk;

  // DUT
  logic                           rst_dsp_n = 1'b0;
  logic                           rst_fe_n = 1'b0;
  logic                           rst_rp_n = 1'b0;
  logic                           hresetn = 1'b0;
  logic                           dsp_rst_n;
  logic                           rp_rst_n;
  logic                           rec_rst_n;
  logic                           rec_restart;
  logic                           fe_valid = 1'b0;
  logic [15:0]                    fe_i = '0;
  logic [15:0]                    fe_q = '0;
  logic                           sample_valid;
  logic [15:0]                    sample_i;
  logic [15:0]                    sample_q;
  logic                           record_enable;
  logic [12:0]                    rec_wptr;
  logic [11:0]                    rec_word_gray;
  logic                           rec_active;
  logic [11:0]                    replay_wptr_gray;
  logic                           replay_rec_active;
  logic                           replay_start;
  logic [10:0]                    replay_start_beat;
  logic [11:0]                    replay_length;
  logic [BANKS-1:0]               bb_valid;
  logic [BANKS-1:0][FFT_LOG2-1:0] bb_index;
  logic [BANKS-1:0][31:0]         bb_data;
  logic [BANKS-1:0]               bb_swap;
  logic [BANKS-1:0]               cfg_valid;
  logic [BANKS-1:0][2:0]          cfg_addr;
  logic [BANKS-1:0][31:0]         cfg_data;
  logic                           block_start;
  logic [BANKS-1:0]               block_mask;
  logic [15:0]                    threshold;
  logic [31:0]                    q_noise;
  logic [31:0]                    r_noise;
  logic [31:0]                    p_max;
  logic                           ahb_hsel = 1'b0;
  logic [11:0]                    ahb_haddr = '0;
  logic [1:0]                     ahb_htrans = '0;
  logic                           ahb_hwrite = 1'b0;
  logic [2:0]                     ahb_hsize = 3'd2;
  logic [31:0]                    ahb_hwdata = '0;
  logic                           ahb_hreadyout;
  logic [31:0]                    ahb_hrdata;
  logic                           ahb_hresp;

  localparam logic [15:0] DROPS = 16'hBEEF;
  localparam logic [31:0] SEQ = 32'h1357_9BDF;
  localparam logic [31:0] FREQ = 32'hF00D_0001;
  localparam logic [31:0] RATE = 32'hF00D_0002;
  localparam logic [31:0] ACCEL = 32'hF00D_0003;
  localparam logic [15:0] OVERRUNS = 16'h0042;

  tsr_control dut (
    .clk_dsp(clk_dsp),
    .clk_fe(clk_fe),
    .clk_rp(clk_rp),
    .hclk(hclk),
    .scan_mode(1'b0),
    .rst_dsp_n(rst_dsp_n),
    .rst_fe_n(rst_fe_n),
    .rst_rp_n(rst_rp_n),
    .hresetn(hresetn),
    .dsp_rst_n(dsp_rst_n),
    .rp_rst_n(rp_rst_n),
    .rec_rst_n(rec_rst_n),
    .rec_restart(rec_restart),
    .fe_valid(fe_valid),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .record_enable(record_enable),
    .rec_wptr(rec_wptr),
    .rec_word_gray(rec_word_gray),
    .rec_active(rec_active),
    .replay_wptr_gray(replay_wptr_gray),
    .replay_rec_active(replay_rec_active),
    .replay_start(replay_start),
    .replay_start_beat(replay_start_beat),
    .replay_length(replay_length),
    .replay_busy(1'b1),
    .replay_overran(1'b0),
    .replay_overrun_count(OVERRUNS),
    .bb_valid(bb_valid),
    .bb_index(bb_index),
    .bb_data(bb_data),
    .bb_swap(bb_swap),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .block_start(block_start),
    .block_mask(block_mask),
    .threshold(threshold),
    .q_noise(q_noise),
    .r_noise(r_noise),
    .p_max(p_max),
    .report_drops(DROPS),
    .block_seq(SEQ),
    .trk_freq(FREQ),
    .trk_rate(RATE),
    .trk_accel(ACCEL),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // CHECK COUNTERS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0.1f ns: %s", $realtime, what);
    end
  endtask

  // RECORDER WRITER MODEL
  // A sample counter in Gray code, reset by the writer reset and restarted by
  // the restart strobe that the top drives.
  logic [12:0] writer_count;

  always_ff @(posedge clk_fe or negedge rec_rst_n) begin
    if (!rec_rst_n) begin
      writer_count <= '0;
    end else if (rec_restart) begin
      writer_count <= '0;
    end else if (sample_valid && record_enable) begin
      writer_count <= writer_count + 1'b1;
    end
  end

  assign rec_wptr = writer_count;
  assign rec_word_gray = writer_count[12:1] ^ (writer_count[12:1] >> 1);
  assign rec_active = record_enable;

  // SAMPLE SOURCE
  // Each sample carries a tag, one per clk_fe cycle at the fastest rate.
  int unsigned tag = 1;
  bit          source_on = 1'b0;

  always @(negedge clk_fe) begin
    fe_valid <= source_on;
    if (source_on) begin
      fe_i <= tag[31:16];
      fe_q <= tag[15:0];
      tag++;
    end
  end

  // BROADCAST MONITOR
  // Tags must rise by one within a block and every bank must see the same beat.
  // Around a reset the stream may restart, but only at index 0 and never with
  // an older tag.
  int unsigned last_tag = 0;
  int          expect_index = 0;
  bit          restart_allowed = 1'b0;
  int          beats = 0;
  int          beats_window = 0;
  int          broadcast_errors = 0;
  int          swaps = 0;

  always @(negedge clk_dsp) begin
    if (bb_valid[0]) begin
      beats++;
      beats_window++;
      for (int b = 1; b < BANKS; b++) begin
        if ((bb_valid[b] != 1'b1) || (bb_index[b] != bb_index[0]) || (bb_data[b] != bb_data[0]) ||
            (bb_swap[b] != bb_swap[0])) begin
          broadcast_errors++;
        end
      end
      if (restart_allowed && (bb_index[0] == 0)) begin
        if (bb_data[0] <= last_tag) begin
          broadcast_errors++;
        end
      end else if ((bb_data[0] != last_tag + 1) || (int'(bb_index[0]) != expect_index)) begin
        broadcast_errors++;
        $display("broadcast error %0t ns: tag %0d after %0d, index %0d expected %0d", $realtime, bb_data[0],
                 last_tag, bb_index[0], expect_index);
      end
      if (bb_swap[0] != (bb_index[0] == FFT_LOG2'(FFT_LEN - 1))) begin
        broadcast_errors++;
      end
      if (bb_swap[0]) begin
        swaps++;
      end
      last_tag = bb_data[0];
      expect_index = (int'(bb_index[0]) + 1) % FFT_LEN;
    end
  end

  // GRAY POINTER MONITORS
  // While the read side of a crossing is running, its copy of the other side's
  // Gray pointer may change by at most one bit per cycle.
  logic [3:0]  fifo_seen_last;
  logic [11:0] replay_seen_last;
  bit          fifo_run_last = 1'b0;
  bit          replay_run_last = 1'b0;
  int          gray_jumps = 0;

  always @(posedge clk_dsp) begin
    if (fifo_run_last && dut.u_sample_fifo.rd_run && dsp_rst_n && ($countones(dut.u_sample_fifo.wr_gray_rd ^ fifo_seen_last) > 1)) begin
      gray_jumps++;
      $display("FIFO pointer jump %0t ns: %b to %b", $realtime, fifo_seen_last, dut.u_sample_fifo.wr_gray_rd);
    end
    fifo_seen_last <= dut.u_sample_fifo.wr_gray_rd;
    fifo_run_last <= dut.u_sample_fifo.rd_run;
  end

  always @(posedge clk_rp) begin
    if (replay_run_last && dut.rec_rp_run && rp_rst_n && ($countones(replay_wptr_gray ^ replay_seen_last) > 1)) begin
      gray_jumps++;
      $display("recorder pointer jump %0t ns", $realtime);
    end
    replay_seen_last <= replay_wptr_gray;
    replay_run_last <= dut.rec_rp_run;
  end

  // CONFIGURATION MONITOR
  int          cfg_beats = 0;
  logic [3:0]  cfg_last_mask;
  logic [2:0]  cfg_last_addr;
  logic [31:0] cfg_last_data;
  bit          cfg_consistent = 1'b1;

  always @(negedge clk_dsp) begin
    if (cfg_valid != 0) begin
      cfg_beats++;
      cfg_last_mask = cfg_valid;
      cfg_last_addr = 3'd0;
      cfg_last_data = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (cfg_valid[b]) begin
          cfg_last_addr = cfg_addr[b];
          cfg_last_data = cfg_data[b];
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (cfg_valid[b] && ((cfg_addr[b] != cfg_last_addr) || (cfg_data[b] != cfg_last_data))) begin
          cfg_consistent = 1'b0;
        end
      end
    end
  end

  int replay_starts = 0;

  always @(negedge clk_rp) begin
    if (replay_start) begin
      replay_starts++;
    end
  end

  // AHB MASTER
  // Drives at the falling edge and samples the registered slave outputs there.
  // An ERROR must show as (hreadyout, hresp) = (0, 1) and then (1, 1).
  typedef enum int {
    OKAY,
    ERROR,
    BAD_RESPONSE
  } response_t;

  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                     output logic [31:0] rdata, output response_t response, output int waits);
    bit error_first;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(posedge hclk);
    #1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    waits = 0;
    error_first = 1'b0;
    response = BAD_RESPONSE;
    forever begin
      if (waits > 0 || error_first) begin
        @(posedge hclk);
        #1;
      end
      if (ahb_hreadyout) begin
        break;
      end
      if (error_first) begin
        break;
      end
      error_first = ahb_hresp;
      waits++;
      if (waits > 2000) begin
        break;
      end
    end
    rdata = ahb_hrdata;
    if (ahb_hreadyout && !ahb_hresp && !error_first) begin
      response = OKAY;
    end else if (ahb_hreadyout && ahb_hresp && error_first) begin
      response = ERROR;
    end
    @(negedge hclk);
  endtask

  // Both cycles of an ERROR to a read must carry zero data.
  task automatic error_read_expect(input logic [11:0] addr, input logic [2:0] size, input string what);
    logic        ready [2];
    logic        resp [2];
    logic [31:0] data [2];
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= size;
    @(posedge hclk);
    #1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hsize <= 3'd2;
    for (int c = 0; c < 2; c++) begin
      if (c > 0) begin
        @(posedge hclk);
        #1;
      end
      ready[c] = ahb_hreadyout;
      resp[c] = ahb_hresp;
      data[c] = ahb_hrdata;
    end
    check({ready[0], resp[0], ready[1], resp[1]} == 4'b0111,
          $sformatf("%s: read 0x%03h size %0d gave (hreadyout, hresp) = (%0d, %0d) then (%0d, %0d), expected (0, 1) then (1, 1)",
                    what, addr, size, ready[0], resp[0], ready[1], resp[1]));
    check((data[0] == '0) && (data[1] == '0),
          $sformatf("%s: read 0x%03h size %0d gave ahb_hrdata 0x%08h then 0x%08h in the ERROR cycles, expected 0 in both",
                    what, addr, size, data[0], data[1]));
    @(negedge hclk);
  endtask

  // READ DATA MONITOR
  // ahb_hrdata may be nonzero only in the last data cycle of a read with OKAY.
  bit in_data = 1'b0;
  bit in_read = 1'b0;
  int rdata_errors = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      in_data <= 1'b0;
    end else begin
      if (ahb_hsel && ahb_hreadyout && ahb_htrans[1]) begin
        in_data <= 1'b1;
        in_read <= !ahb_hwrite;
      end else if (ahb_hreadyout) begin
        in_data <= 1'b0;
      end
    end
  end

  always @(negedge hclk) begin
    if ((ahb_hrdata != '0) && !(in_data && in_read && ahb_hreadyout && !ahb_hresp)) begin
      rdata_errors++;
      if (rdata_errors <= 8) begin
        $display("read data %0.1f ns: ahb_hrdata 0x%08h with (hreadyout, hresp) = (%0d, %0d), %s", $realtime,
                 ahb_hrdata, ahb_hreadyout, ahb_hresp, !in_data ? "outside a data phase" :
                 !in_read ? "in a write's data phase" : "not the last cycle of an OKAY read");
      end
    end
  end

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] wdata, input response_t expected,
                              input string what);
    logic [31:0] rdata;
    response_t   response;
    int          waits;
    ahb(1'b1, addr, wdata, 3'd2, rdata, response, waits);
    check(response == expected, $sformatf("%s: write 0x%03h gave %s", what, addr, response.name()));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    response_t   response;
    int          waits;
    ahb(1'b0, addr, '0, 3'd2, rdata, response, waits);
    check((response == OKAY) && (rdata == expected),
          $sformatf("%s: read 0x%03h gave %s 0x%08h, expected 0x%08h", what, addr, response.name(), rdata,
                    expected));
  endtask

  task automatic access_expect(input bit write, input logic [11:0] addr, input logic [2:0] size,
                               input response_t expected, input string what);
    logic [31:0] rdata;
    response_t   response;
    int          waits;
    ahb(write, addr, 32'hFFFF_FFFF, size, rdata, response, waits);
    check(response == expected, $sformatf("%s: 0x%03h size %0d gave %s", what, addr, size, response.name()));
  endtask

  // Polls STATUS until the bit clears, as the fabric would after a domain reset.
  task automatic wait_status_clear(input int bit_index);
    logic [31:0] rdata;
    response_t   response;
    int          waits;
    for (int i = 0; i < 200; i++) begin
      ahb(1'b0, 12'h004, '0, 3'd2, rdata, response, waits);
      if (!rdata[bit_index]) begin
        break;
      end
    end
    check(!rdata[bit_index], $sformatf("STATUS[%0d] clears after the reset", bit_index));
  endtask

  // CROSSING STATE PROBES
  function automatic bit all_running();
    return dut.u_reset_control.u_fifo_fe.run && dut.u_reset_control.u_fifo_dsp.run &&
           dut.u_reset_control.u_reg_ahb_dsp.run && dut.u_reset_control.u_reg_dsp.run &&
           dut.u_reset_control.u_reg_ahb_fe.run && dut.u_reset_control.u_reg_fe.run &&
           dut.u_reset_control.u_reg_ahb_rp.run && dut.u_reset_control.u_reg_rp.run &&
           (dut.u_reset_control.u_rec_fe.state == 2'b00) && dut.u_reset_control.u_rec_rp.run;
  endfunction

  // Time from a reset's assertion until every crossing runs again.
  task automatic measure_sequence(input int domain, input real period, inout real worst);
    realtime start;
    realtime took;
    #($urandom_range(0, 400) * 0.1);
    start = $realtime;
    case (domain)
      0: rst_dsp_n = 1'b0;
      1: rst_fe_n = 1'b0;
      2: rst_rp_n = 1'b0;
      default: hresetn = 1'b0;
    endcase
    while (all_running() && ($realtime - start < 500.0)) begin
      #0.1;
    end
    while (!all_running()) begin
      #0.1;
    end
    took = $realtime - start;
    if (took > worst) begin
      worst = took;
    end
    #($urandom_range(0, 100) * 0.1);
    case (domain)
      0: rst_dsp_n = 1'b1;
      1: rst_fe_n = 1'b1;
      2: rst_rp_n = 1'b1;
      default: begin
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
      end
    endcase
    #2000;
  endtask

  bit pulse_busy = 1'b0;

  // Asserts one reset for a given time while traffic runs, then releases it.
  task automatic pulse_reset(input int domain, input real length);
    case (domain)
      0: rst_dsp_n = 1'b0;
      1: rst_fe_n = 1'b0;
      2: rst_rp_n = 1'b0;
      default: hresetn = 1'b0;
    endcase
    #(length);
    case (domain)
      0: rst_dsp_n = 1'b1;
      1: rst_fe_n = 1'b1;
      2: rst_rp_n = 1'b1;
      default: hresetn = 1'b1;
    endcase
    pulse_busy = 1'b0;
  endtask

  // MINIMUM RESET LENGTHS, ns
  localparam real MIN_DSP_NS = 40 * 8.51;
  localparam real MIN_FE_NS = 20 * 25.0;
  localparam real MIN_RP_NS = 35 * 10.0;
  localparam real MIN_AHB_NS = 24 * 20.0;

  // TESTS
  logic [31:0] rdata;
  response_t   response;
  int          waits;
  real         worst [4];
  int          beats_before;

  initial begin
    // Power-up with every reset, then hresetn last, released after an hclk edge.
    #300;
    rst_dsp_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_rp_n = 1'b1;
    #400;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    // FIRST CYCLE AFTER HRESETN
    // The address phase is sampled at the first edge with hresetn high.
    @(negedge hclk);
    write_expect(12'h100, 32'h0000_0005, OKAY, "first cycle after power-up hresetn");
    read_expect(12'h100, 32'h0000_0005, "CTRL after first write");

    // EVERY REGISTER
    read_expect(12'h000, 32'h5453_5201, "ID");
    write_expect(12'h000, 32'h0, OKAY, "ID write");
    read_expect(12'h000, 32'h5453_5201, "ID unchanged by a write");
    read_expect(12'h004, 32'h0, "STATUS with every domain running");
    write_expect(12'h100, 32'hFFFF_FFFF, OKAY, "CTRL");
    read_expect(12'h100, 32'h0000_000F, "CTRL mask");
    check(block_mask == 4'h0, "block mask waits for a swap");

    cfg_beats = 0;
    write_expect(12'h104, 32'h1234_567A, OKAY, "SHIFT");
    check((cfg_beats == 1) && (cfg_last_mask == 4'hF) && (cfg_last_addr == CFG_SHIFT) &&
          (cfg_last_data == 32'h1234_567A) && cfg_consistent, "SHIFT goes to all four banks in one cycle");
    read_expect(12'h104, 32'h0000_000A, "SHIFT read-back");
    write_expect(12'h108, 32'hABCD_1234, OKAY, "THRESHOLD");
    read_expect(12'h108, 32'h0000_1234, "THRESHOLD read-back");
    check(threshold == 16'h1234, "THRESHOLD output");
    write_expect(12'h10C, 32'h1111_2222, OKAY, "TRK_Q");
    write_expect(12'h110, 32'h3333_4444, OKAY, "TRK_R");
    write_expect(12'h114, 32'h5555_6666, OKAY, "TRK_PMAX");
    read_expect(12'h10C, 32'h1111_2222, "TRK_Q read-back");
    read_expect(12'h110, 32'h3333_4444, "TRK_R read-back");
    read_expect(12'h114, 32'h5555_6666, "TRK_PMAX read-back");
    check((q_noise == 32'h1111_2222) && (r_noise == 32'h3333_4444) && (p_max == 32'h5555_6666),
          "tracker settings outputs");
    write_expect(12'h118, 32'h0, OKAY, "REPORT_DROPS write");
    read_expect(12'h118, 32'(DROPS), "REPORT_DROPS");
    read_expect(12'h11C, SEQ, "BLOCK_SEQ");
    read_expect(12'h120, FREQ, "TRK_FREQ");
    read_expect(12'h124, RATE, "TRK_RATE");
    read_expect(12'h128, ACCEL, "TRK_ACCEL");

    for (int b = 0; b < BANKS; b++) begin
      logic [11:0] base;
      base = 12'h200 + 12'(32 * b);
      cfg_beats = 0;
      write_expect(base, 32'hA000_0000 + b, OKAY, $sformatf("RATE_BASE[%0d]", b));
      check((cfg_beats == 1) && (cfg_last_mask == 4'(1 << b)) && (cfg_last_addr == CFG_RATE_BASE) &&
            (cfg_last_data == 32'hA000_0000 + b), $sformatf("RATE_BASE[%0d] cfg write", b));
      write_expect(base + 12'h4, 32'hB000_0000 + b, OKAY, $sformatf("RATE_STEP[%0d]", b));
      check((cfg_last_mask == 4'(1 << b)) && (cfg_last_addr == CFG_RATE_STEP), $sformatf("RATE_STEP[%0d] cfg", b));
      write_expect(base + 12'h8, 32'd5000, OKAY, $sformatf("COUNT[%0d] above the limit", b));
      check((cfg_last_addr == CFG_COUNT) && (cfg_last_data == 32'd5000), $sformatf("COUNT[%0d] cfg", b));
      write_expect(base + 12'hC, 32'h0, OKAY, $sformatf("COMMIT[%0d]", b));
      check((cfg_beats == 4) && (cfg_last_mask == 4'(1 << b)) && (cfg_last_addr == CFG_COMMIT),
            $sformatf("COMMIT[%0d] cfg", b));
      read_expect(base, 32'hA000_0000 + b, $sformatf("RATE_BASE[%0d] read-back", b));
      read_expect(base + 12'h4, 32'hB000_0000 + b, $sformatf("RATE_STEP[%0d] read-back", b));
      read_expect(base + 12'h8, 32'd1024, $sformatf("COUNT[%0d] limited", b));
      write_expect(base + 12'h8, 32'd1023, OKAY, $sformatf("COUNT[%0d] in range", b));
      read_expect(base + 12'h8, 32'd1023, $sformatf("COUNT[%0d] read-back", b));
      read_expect(base + 12'hC, 32'h0, $sformatf("COMMIT[%0d] reads zero", b));
    end

    read_expect(12'h300, 32'h1, "REC_CTRL resets to recording");
    check(record_enable, "record enable output");
    write_expect(12'h300, 32'h0, OKAY, "REC_CTRL freeze");
    read_expect(12'h300, 32'h0, "REC_CTRL read-back");
    check(!record_enable, "record enable low");
    write_expect(12'h300, 32'h1, OKAY, "REC_CTRL record");
    read_expect(12'h304, 32'(rec_wptr), "REC_WPTR");
    write_expect(12'h400, 32'hFFFF_FFFF, OKAY, "RP_START");
    read_expect(12'h400, 32'h7FF, "RP_START read-back");
    write_expect(12'h404, 32'hFFFF_FFFF, OKAY, "RP_LENGTH");
    read_expect(12'h404, 32'hFFF, "RP_LENGTH read-back");
    check((replay_start_beat == 11'h7FF) && (replay_length == 12'hFFF), "replay window outputs");
    replay_starts = 0;
    write_expect(12'h408, 32'h1, OKAY, "RP_CTRL start");
    write_expect(12'h408, 32'h0, OKAY, "RP_CTRL zero");
    check(replay_starts == 1, "one replay start pulse");
    read_expect(12'h408, 32'h0, "RP_CTRL reads zero");
    read_expect(12'h40C, {OVERRUNS, 14'd0, 1'b0, 1'b1}, "RP_STATUS");
    write_expect(12'h400, 32'h0000_0123, OKAY, "RP_START");

    // WAIT STATES
    // Remote accesses, back to back, at the nominal clock periods.
    for (int d = 0; d < 4; d++) begin
      logic [11:0] addr;
      int          fewest;
      int          most;
      addr = (d == 0) ? 12'h000 : (d == 1) ? 12'h108 : (d == 2) ? 12'h300 : 12'h400;
      fewest = 1000;
      most = 0;
      for (int i = 0; i < 40; i++) begin
        ahb(1'b0, addr, '0, 3'd2, rdata, response, waits);
        fewest = (waits < fewest) ? waits : fewest;
        most = (waits > most) ? waits : most;
        repeat ($urandom_range(0, 3)) @(negedge hclk);
      end
      $display("wait states at 0x%03h: %0d to %0d", addr, fewest, most);
      check(most <= ((d == 0) ? 0 : (d == 2) ? 12 : 8), $sformatf("wait states at 0x%03h", addr));
    end

    // ERROR RESPONSES
    access_expect(1'b0, 12'h100, 3'd0, ERROR, "byte read");
    access_expect(1'b1, 12'h100, 3'd1, ERROR, "halfword write");
    access_expect(1'b0, 12'h000, 3'd3, ERROR, "doubleword read");
    access_expect(1'b0, 12'h101, 3'd2, ERROR, "misaligned word");
    access_expect(1'b0, 12'h008, 3'd2, ERROR, "unmapped 0x008");
    access_expect(1'b0, 12'h12C, 3'd2, ERROR, "unmapped 0x12C");
    access_expect(1'b1, 12'h214, 3'd2, ERROR, "unmapped 0x214");
    access_expect(1'b0, 12'h210, 3'd2, OKAY, "SET_BLOCK 0x210");
    access_expect(1'b0, 12'h27C, 3'd2, ERROR, "unmapped 0x27C");
    access_expect(1'b0, 12'h280, 3'd2, ERROR, "unmapped 0x280");
    access_expect(1'b0, 12'h308, 3'd2, ERROR, "unmapped 0x308");
    access_expect(1'b0, 12'h410, 3'd2, ERROR, "unmapped 0x410");
    access_expect(1'b0, 12'h800, 3'd2, ERROR, "unmapped 0x800");
    read_expect(12'h100, 32'h0000_000F, "CTRL unchanged by the errors");

    // SAMPLE STREAM
    source_on = 1'b1;
    #(FFT_LEN * 2 * 25.0 + 500);
    check(beats > 2 * FFT_LEN && broadcast_errors == 0 && swaps >= 2, "samples broadcast in order with swaps");
    check(block_mask == 4'hF, "block mask latched at the swap");

    // SEQUENCE LENGTHS
    // Every crossing must be running again within each reset's minimum length.
    for (int d = 0; d < 4; d++) begin
      worst[d] = 0.0;
    end
    for (int trial = 0; trial < 12; trial++) begin
      for (int d = 0; d < 4; d++) begin
        restart_allowed = 1'b1;
        measure_sequence(d, 0.0, worst[d]);
      end
    end
    $display("sequence: dsp %0.1f ns, fe %0.1f ns, rp %0.1f ns, hclk %0.1f ns", worst[0], worst[1], worst[2],
             worst[3]);
    check(worst[0] < MIN_DSP_NS, "rst_dsp_n sequence within its minimum length");
    check(worst[1] < MIN_FE_NS, "rst_fe_n sequence within its minimum length");
    check(worst[2] < MIN_RP_NS, "rst_rp_n sequence within its minimum length");
    check(worst[3] < MIN_AHB_NS, "hresetn sequence within its minimum length");
    wait_status_clear(0);
    wait_status_clear(2);
    #2000;
    restart_allowed = 1'b0;
    write_expect(12'h100, 32'hF, OKAY, "CTRL after the sequence runs");
    write_expect(12'h400, 32'h0000_0123, OKAY, "RP_START after the sequence runs");

    // RST_DSP_N ALONE, DURING TRAFFIC
    restart_allowed = 1'b1;
    pulse_busy = 1'b1;
    fork
      pulse_reset(0, MIN_DSP_NS);
    join_none
    #100;
    read_expect(12'h004, 32'h1, "STATUS shows clk_dsp in reset");
    access_expect(1'b1, 12'h100, 3'd2, ERROR, "CTRL write with clk_dsp in reset");
    read_expect(12'h300, 32'h1, "clk_fe register with clk_dsp in reset");
    read_expect(12'h400, 32'h123, "clk_rp register with clk_dsp in reset");
    wait (!pulse_busy);
    check(all_running(), "crossings running when rst_dsp_n ends");
    wait_status_clear(0);
    read_expect(12'h100, 32'h0, "CTRL reset by rst_dsp_n");
    read_expect(12'h200, 32'h0, "RATE_BASE[0] reset by rst_dsp_n");
    read_expect(12'h10C, 32'h0, "TRK_Q reset by rst_dsp_n");
    #2000;
    restart_allowed = 1'b0;
    check(broadcast_errors == 0, "broadcast restarts at index 0 after rst_dsp_n");

    // RST_FE_N ALONE, DURING TRAFFIC
    // Once the reset is seen, the read side must not find a single word.
    write_expect(12'h300, 32'h0, OKAY, "REC_CTRL freeze before rst_fe_n");
    restart_allowed = 1'b1;
    beats_before = beats;
    pulse_busy = 1'b1;
    fork
      pulse_reset(1, MIN_FE_NS + 2000.0);
    join_none
    #(MIN_FE_NS);
    beats_window = 0;
    read_expect(12'h004, 32'h2, "STATUS shows clk_fe in reset");
    access_expect(1'b0, 12'h300, 3'd2, ERROR, "REC_CTRL read with clk_fe in reset");
    write_expect(12'h100, 32'h3, OKAY, "clk_dsp register with clk_fe in reset");
    read_expect(12'h400, 32'h123, "clk_rp register with clk_fe in reset");
    #1000;
    check(beats_window == 0, "no sample reaches clk_dsp while clk_fe is in reset");
    wait (!pulse_busy);
    check(all_running(), "crossings running when rst_fe_n ends");
    check(writer_count == 0, "recorder pointer cleared by rst_fe_n");
    wait_status_clear(1);
    read_expect(12'h300, 32'h1, "REC_CTRL back to recording after rst_fe_n");
    read_expect(12'h100, 32'h3, "CTRL kept through rst_fe_n");
    #(FFT_LEN * 25.0);
    restart_allowed = 1'b0;
    check(beats > beats_before && broadcast_errors == 0, "new block from index 0 after rst_fe_n");

    // RST_RP_N ALONE, DURING TRAFFIC
    pulse_busy = 1'b1;
    fork
      pulse_reset(2, MIN_RP_NS);
    join_none
    #100;
    read_expect(12'h004, 32'h4, "STATUS shows clk_rp in reset");
    access_expect(1'b0, 12'h400, 3'd2, ERROR, "RP_START read with clk_rp in reset");
    read_expect(12'h100, 32'h3, "clk_dsp register with clk_rp in reset");
    wait (!pulse_busy);
    check(all_running(), "crossings running when rst_rp_n ends");
    wait_status_clear(2);
    read_expect(12'h400, 32'h0, "RP_START reset by rst_rp_n");
    write_expect(12'h400, 32'h0000_0055, OKAY, "RP_START after rst_rp_n");

    // HRESETN ALONE, DURING TRAFFIC
    // The first transfer is sampled at the first edge with hresetn high.
    @(negedge hclk);
    hresetn = 1'b0;
    #(MIN_AHB_NS);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    check(all_running(), "crossings running when hresetn ends");
    @(negedge hclk);
    ahb(1'b1, 12'h108, 32'h0000_4321, 3'd2, rdata, response, waits);
    check(response == OKAY, "write in the first cycle after hresetn");
    read_expect(12'h108, 32'h0000_4321, "read-back after hresetn");
    read_expect(12'h100, 32'h3, "CTRL kept through hresetn");
    read_expect(12'h400, 32'h55, "RP_START kept through hresetn");

    // A short hresetn: the first transfer waits for the crossing instead of failing.
    @(negedge hclk);
    hresetn = 1'b0;
    #60;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    @(negedge hclk);
    ahb(1'b0, 12'h108, '0, 3'd2, rdata, response, waits);
    check((response == OKAY) && (rdata == 32'h4321), "read in the first cycle after a short hresetn");

    // HRESETN DURING A TRANSFER TO CLK_DSP
    fork
      begin
        @(posedge hclk);
        @(posedge hclk);
        #3;
        hresetn = 1'b0;
        #(MIN_AHB_NS);
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
      end
    join_none
    ahb(1'b1, 12'h10C, 32'h7777_7777, 3'd2, rdata, response, waits);
    wait (hresetn);
    @(negedge hclk);
    read_expect(12'h11C, SEQ, "access after hresetn cut a transfer");

    // ALL RESETS TOGETHER
    rst_dsp_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_rp_n = 1'b0;
    hresetn = 1'b0;
    #(MIN_FE_NS);
    rst_dsp_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_rp_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    restart_allowed = 1'b1;
    @(negedge hclk);
    wait_status_clear(0);
    wait_status_clear(1);
    wait_status_clear(2);
    read_expect(12'h300, 32'h1, "REC_CTRL after every reset");
    #(FFT_LEN * 25.0);

    // ERROR READ DATA
    // Reads of ID with a bad size or alignment, then of STATUS while it is nonzero
    error_read_expect(12'h000, 3'd0, "ID byte");
    error_read_expect(12'h000, 3'd1, "ID halfword");
    error_read_expect(12'h000, 3'd3, "ID doubleword");
    error_read_expect(12'h001, 3'd2, "ID misaligned");
    error_read_expect(12'h002, 3'd2, "ID misaligned");
    error_read_expect(12'h003, 3'd2, "ID misaligned");
    rst_rp_n = 1'b0;
    #100;
    read_expect(12'h004, 32'h4, "STATUS nonzero for the ERROR reads");
    error_read_expect(12'h004, 3'd0, "STATUS byte");
    error_read_expect(12'h004, 3'd1, "STATUS halfword");
    error_read_expect(12'h005, 3'd2, "STATUS misaligned");
    error_read_expect(12'h006, 3'd2, "STATUS misaligned");
    error_read_expect(12'h007, 3'd2, "STATUS misaligned");
    read_expect(12'h004, 32'h4, "STATUS still nonzero after the ERROR reads");
    rst_rp_n = 1'b1;
    wait_status_clear(2);
    check(rdata_errors == 0, $sformatf("ahb_hrdata nonzero outside the last data cycle of a read in %0d cycles",
                                       rdata_errors));

    check(broadcast_errors == 0, "no broadcast error in the whole run");
    check(gray_jumps == 0, "no Gray pointer jump seen by a running read side");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "topcontrol bench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #3ms;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
