`timescale 1ns / 1ps

module tsr_tb;

  import tsr_pkg::*;

  // COMMAND CODES (model/gen_cases.py writes the same numbers)
  localparam int OP_END = 0;
  localparam int OP_LIMIT = 1;
  localparam int OP_SEND = 2;
  localparam int OP_WAIT_SENT = 3;
  localparam int OP_WAIT_IDLE = 4;
  localparam int OP_WRITE = 5;
  localparam int OP_READ = 6;
  localparam int OP_READ_EITHER = 7;
  localparam int OP_ERROR = 8;
  localparam int OP_WAIT_NS = 9;
  localparam int OP_WAIT_PACKETS = 10;
  localparam int OP_TRK_READY = 11;
  localparam int OP_RP_READY = 12;
  localparam int OP_REPLAY = 13;
  localparam int OP_WAIT_REPLAY = 14;
  localparam int OP_RESET = 15;
  localparam int OP_WAIT_STATUS = 16;
  localparam int OP_FIRST_ACCESS = 17;
  localparam int OP_ACCESS_RESET = 18;
  localparam int OP_SAMPLE_RESET = 19;
  localparam int OP_RANDOM = 20;
  localparam int OP_CHECK = 21;
  localparam int OP_FIGURE = 22;
  localparam int OP_DROPS = 23;
  localparam int OP_REGISTERS = 24;
  localparam int OP_WRITE_AT = 25;
  localparam int OP_ALTERNATIVES = 26;
  localparam int OP_SELECT_IDLE = 27;
  localparam int OP_LATENCY = 28;

  // REPLAY FLAGS
  localparam int RP_EXPECT_OVERRUN = 0;
  localparam int RP_MAY_OVERRUN = 1;
  localparam int RP_COMPARE_FILE = 2;
  localparam int RP_FROM_WRITER = 3;
  localparam int RP_BACKGROUND = 4;
  localparam int RP_NO_SETUP = 5;
  localparam int RP_EXACT = 6;         // flags[27:16] give the data beats the status beat must count

  // RESET COMMAND FLAGS
  localparam int RS_STOP = 0;         // no samples from assertion until STATUS clears
  localparam int RS_JUNK = 1;         // fe_valid with junk data while rst_fe_n is low
  localparam int RS_CHECK = 2;        // STATUS and an ERROR access while in reset
  localparam int RS_OWN_LENGTH = 3;   // each reset released at its own minimum length
  localparam int RS_TRK_HELD = 4;     // a report beat must be waiting on trk_tready when rst_dsp_n falls

  // REPORT ENTRY FLAGS
  localparam int EX_OPTIONAL = 32;
  localparam int EX_ALTERNATIVE = 33;
  localparam int EX_CHECK_SEQ = 34;
  localparam int EX_CHECK_TRACKER = 35;
  localparam int EX_MAY_DROP = 36;

  // RESET MASK BITS
  localparam int R_DSP = 0;
  localparam int R_FE = 1;
  localparam int R_RP = 2;
  localparam int R_H = 3;

  // REGISTERS
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_CTRL = 12'h100;
  localparam logic [11:0] A_SHIFT = 12'h104;
  localparam logic [11:0] A_THRESHOLD = 12'h108;
  localparam logic [11:0] A_TRK_Q = 12'h10C;
  localparam logic [11:0] A_TRK_R = 12'h110;
  localparam logic [11:0] A_TRK_PMAX = 12'h114;
  localparam logic [11:0] A_REPORT_DROPS = 12'h118;
  localparam logic [11:0] A_BLOCK_SEQ = 12'h11C;
  localparam logic [11:0] A_REC_CTRL = 12'h300;
  localparam logic [11:0] A_REC_WPTR = 12'h304;
  localparam logic [11:0] A_RP_START = 12'h400;
  localparam logic [11:0] A_RP_LENGTH = 12'h404;
  localparam logic [11:0] A_RP_CTRL = 12'h408;
  localparam logic [11:0] A_RP_STATUS = 12'h40C;

  // SIZES
  localparam int CMD_DEPTH = 8192;
  localparam int SAMPLE_DEPTH = 1 << 16;
  localparam int REPORT_DEPTH = 12 * 2048;
  localparam int REPLAY_DEPTH = 16384;
  localparam int LOG_DEPTH = 1 << 17;
  localparam int REC_SAMPLES = 1 << (REC_WORD_ADDR_W + 1);
  localparam int BEATS = 1 << REC_BEAT_ADDR_W;
  localparam int WAIT_LIMIT_NS = 4_000_000;

  // MINIMUM RESET LENGTHS (plan, Resets)
  localparam int  RESET_DSP_CYCLES = 40;
  localparam real RESET_FE_NS = 500.0;
  localparam real RESET_RP_NS = 350.0;
  localparam int  RESET_H_CYCLES = 24;

  // CLOCKS
  real  dsp_period = 8.51;
  logic clk_dsp = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_rp = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", dsp_period)) begin
      dsp_period = 8.51;
    end
    forever #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
  end

  // Offsets keep the edges of the other clocks from lining up with each other
  initial begin
    #1.3;
    forever #12.5 clk_fe = ~clk_fe;
  end

  initial begin
    #2.7;
    forever #5.0 clk_rp = ~clk_rp;
  end

  initial begin
    #4.1;
    forever #10.0 hclk = ~hclk;
  end

  longint dsp_cycle = 0;

  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
  end

  // DUT
  logic        rst_dsp_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        rst_rp_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        fe_valid = 1'b0;
  logic [15:0] fe_i = '0;
  logic [15:0] fe_q = '0;
  logic        trk_tvalid;
  logic        trk_tready = 1'b1;
  logic [63:0] trk_tdata;
  logic        trk_tlast;
  logic        rp_tvalid;
  logic        rp_tready = 1'b1;
  logic [63:0] rp_tdata;
  logic        rp_tlast;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [23:0] scan_out;

  // HREADY as an interconnect gives it: the slave's HREADYOUT in the data phase of a
  // transfer that selected it, and the default slave's ready otherwise
  // (decided at the falling edge, where every AHB signal is settled)
  logic ahb_data_selected = 1'b0;
  logic ahb_next_selected = 1'b0;

  assign ahb_hready = ahb_data_selected ? ahb_hreadyout : 1'b1;

  always @(negedge hclk) begin
    ahb_next_selected = ahb_hready ? ahb_hsel : ahb_data_selected;
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_data_selected <= 1'b0;
    end else begin
      ahb_data_selected <= ahb_next_selected;
    end
  end

  tsr_top dut (
    .clk_dsp(clk_dsp),
    .clk_fe(clk_fe),
    .clk_rp(clk_rp),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .rst_dsp_n(rst_dsp_n),
    .rst_fe_n(rst_fe_n),
    .rst_rp_n(rst_rp_n),
    .hresetn(hresetn),
    .fe_valid(fe_valid),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .trk_tvalid(trk_tvalid),
    .trk_tready(trk_tready),
    .trk_tdata(trk_tdata),
    .trk_tlast(trk_tlast),
    .rp_tvalid(rp_tvalid),
    .rp_tready(rp_tready),
    .rp_tdata(rp_tdata),
    .rp_tlast(rp_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // FAILURE
  string test_name;
  int    command_index = 0;

  logic  failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at %0.1f ns, test %s, command %0d: %s", $realtime, test_name, command_index, message);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CASE DATA
  logic [159:0] command_mem [0:CMD_DEPTH-1];
  logic [31:0]  sample_mem [0:SAMPLE_DEPTH-1];
  logic [15:0]  record_mem [0:SAMPLE_DEPTH-1];
  logic [63:0]  report_mem [0:REPORT_DEPTH-1];
  logic [63:0]  replay_mem [0:REPLAY_DEPTH-1];
  int           report_entries = 0;

  // SAMPLE SENDER
  logic    send_busy = 1'b0;
  logic    send_junk = 1'b0;         // fe_valid with junk data while rst_fe_n is low
  int      send_ptr = 0;
  int      send_end = 0;
  int      send_spacing = 1;
  logic    send_random = 1'b0;
  int      send_wait = 0;
  int      pool_start = 0;
  int      pool_end = 0;
  logic    pool_mode = 1'b0;
  longint  sent_cycle [0:SAMPLE_DEPTH-1];
  realtime sent_time [0:SAMPLE_DEPTH-1];

  always @(posedge clk_fe) begin
    if (send_junk && !rst_fe_n) begin
      fe_valid <= 1'b1;
      fe_i <= 16'($urandom);
      fe_q <= 16'($urandom);
    end else if (send_busy && rst_fe_n && send_wait == 0) begin
      fe_valid <= 1'b1;
      {fe_i, fe_q} <= sample_mem[send_ptr];
      sent_cycle[send_ptr] = dsp_cycle;
      sent_time[send_ptr] = $realtime;
      record_sample(record_mem[send_ptr]);
      send_ptr = send_ptr + 1;
      if (pool_mode && send_ptr == pool_end) begin
        send_ptr = pool_start;
      end
      if (!pool_mode && send_ptr == send_end) begin
        send_busy = 1'b0;
      end
      send_wait = send_random ? $urandom_range(2 * send_spacing - 2, 0) : send_spacing - 1;
    end else begin
      fe_valid <= 1'b0;
      fe_i <= 16'($urandom);
      fe_q <= 16'($urandom);
      if (send_wait > 0) begin
        send_wait = send_wait - 1;
      end
    end
  end

  // RECORDER SHADOW
  // Every sample taken by the recorder gets a log index. Each memory position keeps
  // the log index of its last two writes, so that a replay beat read before a later
  // overwrite can still be matched and the stream checked for continuity.
  logic [15:0] rec_log [0:LOG_DEPTH-1];
  int          rec_log_pos [0:LOG_DEPTH-1];
  int          rec_last [0:REC_SAMPLES-1];
  int          rec_prev [0:REC_SAMPLES-1];
  int          rec_count = 0;
  int          rec_pos = 0;
  logic        rec_enabled = 1'b1;
  logic        rec_pending = 1'b0;
  int          rec_epoch = 0;         // log index of the first sample after the last pointer reset

  initial begin
    for (int i = 0; i < REC_SAMPLES; i++) begin
      rec_last[i] = -1;
      rec_prev[i] = -1;
    end
  end

  task automatic rec_commit(input int index);
    int pos;
    pos = rec_log_pos[index];
    rec_prev[pos] = rec_last[pos];
    rec_last[pos] = index;
  endtask

  task automatic record_sample(input logic [15:0] value);
    if (!rec_enabled) begin
      return;
    end
    if (rec_count >= LOG_DEPTH) begin
      fail("recorder log full");
    end
    rec_log[rec_count] = value;
    rec_log_pos[rec_count] = rec_pos;
    if (rec_pos % 2 == 0) begin
      rec_pending = 1'b1;
    end else begin
      if (rec_pending) begin
        rec_commit(rec_count - 1);
      end
      rec_commit(rec_count);
      rec_pending = 1'b0;
    end
    rec_count = rec_count + 1;
    rec_pos = (rec_pos + 1) % REC_SAMPLES;
  endtask

  // REPORT STREAM
  int          trk_mode = 0;
  int          trk_probability = 256;
  logic        report_checking = 1'b1;
  logic [63:0] packet [0:REPORT_BEATS-1];
  int          trk_beats = 0;
  logic        trk_held = 1'b0;
  logic [64:0] trk_held_beat;
  logic        trk_started = 1'b0;
  longint      trk_start_cycle = 0;
  int          expect_ptr = 0;
  int          packets_received = 0;
  int          drops_seen = 0;
  int          optional_skipped = 0;
  int          first_outcomes = 0;
  int          second_outcomes = 0;
  longint      entry_cycle [0:REPORT_DEPTH/12-1];

  always @(posedge clk_dsp) begin
    case (trk_mode)
      0: trk_tready <= 1'b1;
      1: trk_tready <= ($urandom_range(255, 0) < trk_probability);
      default: trk_tready <= 1'b0;
    endcase
  end

  logic dsp_reset_was_low = 1'b0;
  logic rp_reset_was_low = 1'b0;

  always @(negedge clk_dsp) begin
    dsp_reset_was_low <= !rst_dsp_n;
  end

  always @(negedge clk_rp) begin
    rp_reset_was_low <= !rst_rp_n;
  end

  always @(negedge clk_dsp) begin
    if (!rst_dsp_n) begin
      if (trk_tvalid && dsp_reset_was_low && $realtime > 50.0) begin
        fail("trk_tvalid high while rst_dsp_n is asserted");
      end
      trk_beats = 0;
      trk_held = 1'b0;
      trk_started = 1'b0;
    end else begin
      if (trk_held) begin
        if (!trk_tvalid || {trk_tlast, trk_tdata} != trk_held_beat) begin
          fail($sformatf("trk_ beat changed or withdrawn under back-pressure: was %h, now valid %b %h",
                         trk_held_beat, trk_tvalid, {trk_tlast, trk_tdata}));
        end
      end
      if (trk_tvalid && !trk_started) begin
        trk_started = 1'b1;
        trk_start_cycle = dsp_cycle;
      end
      if (trk_tvalid && trk_tready) begin
        if (trk_tlast != (trk_beats == REPORT_BEATS - 1)) begin
          fail($sformatf("trk_tlast %b on beat %0d", trk_tlast, trk_beats));
        end
        packet[trk_beats] = trk_tdata;
        trk_beats = trk_beats + 1;
        if (trk_tlast) begin
          packets_received = packets_received + 1;
          report_packet(trk_start_cycle);
          trk_beats = 0;
          trk_started = 1'b0;
        end
      end
      trk_held = trk_tvalid && !trk_tready;
      trk_held_beat = {trk_tlast, trk_tdata};
    end
  end

  function automatic logic [63:0] entry_word(input int entry, input int word);
    return report_mem[12 * entry + word + 1];
  endfunction

  // Fields compared with the model; the drop count is checked against the bench's own count
  function automatic string packet_diff(input int entry, input int drops);
    logic [63:0] control;
    logic [63:0] expected;
    logic [63:0] mask;
    string       text;
    control = entry_word(entry, 0);
    text = "";
    for (int beat = 0; beat < REPORT_BEATS; beat++) begin
      expected = entry_word(entry, beat + 1);
      mask = '1;
      if (beat == 0) begin
        expected[31:16] = 16'(drops);
        if (!control[EX_CHECK_SEQ]) begin
          mask[63:32] = '0;
        end
      end
      if (!control[EX_CHECK_TRACKER]) begin
        if (beat == 9) begin
          mask = '0;
        end
        if (beat == 10) begin
          mask[63:32] = '0;
        end
      end
      if ((packet[beat] & mask) != (expected & mask)) begin
        text = {text, $sformatf("\n  beat %0d: got %h, expected %h (mask %h)", beat, packet[beat], expected, mask)};
      end
    end
    return text;
  endfunction

  task automatic report_packet(input longint start_cycle);
    logic [63:0] control;
    logic [31:0] seq;
    string       diff;
    string       alternative_diff;
    seq = packet[0][63:32];
    if (!report_checking) begin
      return;
    end
    forever begin
      if (expect_ptr >= report_entries) begin
        fail($sformatf("unexpected report packet, sequence %0d, header %h", seq, packet[0]));
        return;
      end
      control = entry_word(expect_ptr, 0);
      diff = packet_diff(expect_ptr, drops_seen);
      if (diff == "") begin
        if (control[EX_ALTERNATIVE]) begin
          first_outcomes = first_outcomes + 1;
        end
        break;
      end
      if (control[EX_ALTERNATIVE]) begin
        alternative_diff = packet_diff(expect_ptr + 1, drops_seen);
        if (alternative_diff == "") begin
          second_outcomes = second_outcomes + 1;
          break;
        end
        diff = {diff, "\n  or, for the alternative:", alternative_diff};
      end
      if (control[EX_MAY_DROP] && control[EX_CHECK_SEQ] && seq > control[31:0]) begin
        drops_seen = drops_seen + 1;
        expect_ptr = expect_ptr + (control[EX_ALTERNATIVE] ? 2 : 1);
        continue;
      end
      if (control[EX_OPTIONAL]) begin
        optional_skipped = optional_skipped + 1;
        expect_ptr = expect_ptr + (control[EX_ALTERNATIVE] ? 2 : 1);
        continue;
      end
      fail($sformatf("report packet %0d (expected entry %0d, sequence %0d) differs from the model:%s",
                     packets_received - 1, expect_ptr, control[31:0], diff));
      return;
    end
    entry_cycle[expect_ptr] = start_cycle;
    expect_ptr = expect_ptr + (control[EX_ALTERNATIVE] ? 2 : 1);
  endtask

  // REPLAY STREAM
  int          rp_mode = 0;
  int          rp_probability = 256;
  logic        replay_armed = 1'b0;
  logic        replay_done = 1'b0;
  logic        replay_overran = 1'b0;
  int          replay_start = 0;
  int          replay_length = 0;
  int          replay_flags = 0;
  int          replay_file_offset = 0;
  int          replay_beats = 0;
  int          replay_first_log = 0;
  int          replay_overruns = 0;
  logic        rp_held = 1'b0;
  logic [64:0] rp_held_beat;
  logic        rp_new_beat = 1'b1;

  always @(posedge clk_rp) begin
    case (rp_mode)
      0: rp_tready <= 1'b1;
      1: rp_tready <= ($urandom_range(255, 0) < rp_probability);
      default: rp_tready <= 1'b0;
    endcase
  end

  // A data beat must hold four consecutive samples of one recording, continuing the packet
  task automatic check_replay_beat(input logic [63:0] data);
    int beat;
    int pos;
    int index;
    int expected_index;
    beat = (replay_start + replay_beats) % BEATS;
    if (replay_flags[RP_COMPARE_FILE]) begin
      if (data != replay_mem[replay_file_offset + replay_beats]) begin
        fail($sformatf("replay beat %0d (address %0d): got %h, model %h", replay_beats, beat, data,
                       replay_mem[replay_file_offset + replay_beats]));
      end
    end
    for (int j = 0; j < 4; j++) begin
      pos = 4 * beat + j;
      index = -1;
      // The packet starts anywhere, and a frozen replay passes from the newest sample to the oldest at the writer
      if ((replay_beats == 0 && j == 0) || pos == rec_pos) begin
        if (rec_last[pos] >= 0 && rec_log[rec_last[pos]] == data[16*j +: 16]) begin
          index = rec_last[pos];
        end else if (rec_prev[pos] >= 0 && rec_log[rec_prev[pos]] == data[16*j +: 16]) begin
          index = rec_prev[pos];
        end
        replay_first_log = index - 4 * replay_beats - j;
      end else begin
        expected_index = replay_first_log + 4 * replay_beats + j;
        if ((rec_last[pos] == expected_index || rec_prev[pos] == expected_index) &&
            rec_log[expected_index] == data[16*j +: 16]) begin
          index = expected_index;
        end
      end
      if (index < 0) begin
        fail($sformatf("replay beat %0d (address %0d) sample %0d = %h does not continue the packet (log %0d; position held %0d = %h, before that %0d = %h)",
                       replay_beats, beat, j, data[16*j +: 16], replay_first_log + 4 * replay_beats + j,
                       rec_last[pos], rec_last[pos] >= 0 ? rec_log[rec_last[pos]] : 16'hxxxx,
                       rec_prev[pos], rec_prev[pos] >= 0 ? rec_log[rec_prev[pos]] : 16'hxxxx));
      end
    end
  endtask

  task automatic check_replay_status(input logic [63:0] data);
    logic [63:0] known;
    int          length;
    known = 64'h8000_FFFF_0000_07FF;
    length = replay_length > BEATS ? BEATS : replay_length;
    if ((data & ~known) != 0 || data[10:0] != 11'(replay_start) || data[47:32] != 16'(replay_beats)) begin
      fail($sformatf("replay status beat %h: start %0d and %0d beats received", data, replay_start, replay_beats));
    end
    if (data[63] && !(replay_flags[RP_EXPECT_OVERRUN] || replay_flags[RP_MAY_OVERRUN])) begin
      fail($sformatf("replay overran after %0d of %0d beats", replay_beats, length));
    end
    if (!data[63] && replay_flags[RP_EXPECT_OVERRUN]) begin
      fail("replay ended without the expected overrun");
    end
    if (!data[63] && replay_beats != length) begin
      fail($sformatf("replay sent %0d beats for length %0d without an overrun", replay_beats, length));
    end
    if (replay_flags[RP_EXACT] && replay_beats != replay_flags[27:16]) begin
      fail($sformatf("replay from %0d sent %0d data beats before its status, the model %0d", replay_start,
                     replay_beats, replay_flags[27:16]));
    end
    replay_overran = data[63];
    if (data[63]) begin
      replay_overruns = replay_overruns + 1;
    end
  endtask

  always @(negedge clk_rp) begin
    if (!rst_rp_n) begin
      if (rp_tvalid && rp_reset_was_low && $realtime > 50.0) begin
        fail("rp_tvalid high while rst_rp_n is asserted");
      end
      rp_held = 1'b0;
      rp_new_beat = 1'b1;
    end else begin
      if (rp_held && (!rp_tvalid || {rp_tlast, rp_tdata} != rp_held_beat)) begin
        fail($sformatf("rp_ beat changed or withdrawn under back-pressure: was %h, now valid %b %h",
                       rp_held_beat, rp_tvalid, {rp_tlast, rp_tdata}));
      end
      if (rp_tvalid && !replay_armed) begin
        fail("rp_tvalid with no replay started");
      end
      // Beats are checked when first shown, against the recording as it stands then
      if (rp_tvalid && rp_new_beat) begin
        if (!rp_tlast) begin
          if (replay_beats >= BEATS) begin
            fail("replay sent more than 2,048 data beats");
          end
          check_replay_beat(rp_tdata);
        end
        rp_new_beat = 1'b0;
      end
      if (rp_tvalid && rp_tready) begin
        rp_new_beat = 1'b1;
        if (rp_tlast) begin
          check_replay_status(rp_tdata);
          replay_armed = 1'b0;
          replay_done = 1'b1;
        end else begin
          replay_beats = replay_beats + 1;
        end
      end
      rp_held = rp_tvalid && !rp_tready;
      rp_held_beat = {rp_tlast, rp_tdata};
    end
  end

  // AHB-LITE MASTER
  // Every task starts and ends just after a rising edge of hclk; DUT outputs are
  // read at the falling edge, where they hold the values the next rising edge sees.
  logic ahb_aborted;

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    logic ready;
    logic response;
    logic first_error;
    int   waits;
    ahb_aborted = 1'b0;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    // No transfer is in its data phase here, so the bus must be ready
    @(negedge hclk);
    ready = ahb_hready;
    @(posedge hclk);
    if (!hresetn) begin
      ahb_idle();
      ahb_aborted = 1'b1;
      error = 1'b0;
      rdata = '0;
      return;
    end
    if (!ready) begin
      fail($sformatf("HREADY low in the address phase of an access to %h, with the bus idle", address));
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? wdata : 32'($urandom);
    waits = 0;
    first_error = 1'b0;
    forever begin
      @(negedge hclk);
      ready = ahb_hready;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge hclk);
      if (!hresetn) begin
        ahb_idle();
        ahb_aborted = 1'b1;
        error = 1'b0;
        return;
      end
      if (ready) begin
        break;
      end
      if (response) begin
        first_error = 1'b1;
      end else if (first_error) begin
        fail("ERROR response withdrawn before its second cycle");
      end
      waits = waits + 1;
      if (waits > 2000) begin
        fail($sformatf("AHB transfer to %h never completed", address));
      end
    end
    if (response && !first_error) begin
      fail($sformatf("ERROR response to %h without its first cycle", address));
    end
    error = response;
    ahb_hwdata <= 32'($urandom);
  endtask

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  endtask

  // IDLE and BUSY with the slave selected get a zero-wait OKAY
  task automatic ahb_select_idle(input logic [11:0] address, input logic [1:0] trans, input logic write);
    ahb_hsel <= 1'b1;
    ahb_htrans <= trans;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    repeat (3) begin
      @(negedge hclk);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("htrans %b to %h did not get a zero-wait OKAY", trans, address));
      end
      @(posedge hclk);
      ahb_hwdata <= 32'($urandom);
    end
    ahb_idle();
  endtask

  // In hresetn the slave shows ready and OKAY; a reset that fell at this very edge is judged at the next
  logic hresetn_was_low = 1'b0;

  always @(negedge hclk) begin
    if (!hresetn && hresetn_was_low && $realtime > 50.0 && (!ahb_hreadyout || ahb_hresp)) begin
      fail("ahb_hreadyout low or ahb_hresp high while hresetn is asserted");
    end
    hresetn_was_low = !hresetn;
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(1'b1, address, 3'd2, data, rdata, error);
    if (ahb_aborted) begin
      fail($sformatf("write to %h cut by hresetn", address));
    end
    if (error) begin
      fail($sformatf("write of %h to %h got an ERROR response", data, address));
    end
    note_write(address, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, data, error);
    if (ahb_aborted) begin
      fail($sformatf("read of %h cut by hresetn", address));
    end
    if (error) begin
      fail($sformatf("read of %h got an ERROR response", address));
    end
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // Bench state that follows from its own register writes
  task automatic note_write(input logic [11:0] address, input logic [31:0] data);
    if (address == A_REC_CTRL) begin
      rec_enabled = data[0];
    end
  endtask

  // RESETS
  task automatic domain_reset_asserted(input logic [3:0] mask);
    if (mask[R_DSP]) begin
      drops_seen = 0;
      if (trk_beats > 0) begin
        $display("rst_dsp_n cut a report packet after %0d beats", trk_beats);
      end
    end
    if (mask[R_FE] || mask[R_RP]) begin
      rec_pos = 0;
      rec_pending = 1'b0;
      rec_epoch = rec_count;
    end
    if (mask[R_FE]) begin
      rec_enabled = 1'b1;
    end
    if (mask[R_RP]) begin
      replay_overruns = 0;
      if (replay_armed) begin
        $display("rst_rp_n cut a replay after %0d beats", replay_beats);
        replay_armed = 1'b0;
        replay_done = 1'b1;
        replay_overran = 1'b0;
      end
    end
  endtask

  // Asynchronous resets go low and high between clock edges; hresetn follows the AHB rule
  task automatic reset_pulse(input logic [3:0] mask, input int low_ns, input int flags);
    logic was_busy;
    logic own;
    was_busy = send_busy;
    own = flags[RS_OWN_LENGTH];
    if (flags[RS_STOP]) begin
      send_busy = 1'b0;
    end
    send_junk = flags[RS_JUNK];
    @(posedge hclk);
    if (mask[R_H]) begin
      hresetn <= 1'b0;
      ahb_idle();
    end
    #1;
    if (flags[RS_TRK_HELD] && !(trk_tvalid && !trk_tready)) begin
      fail("no report beat waits on trk_tready as rst_dsp_n is asserted");
    end
    if (mask[R_DSP]) rst_dsp_n = 1'b0;
    if (mask[R_FE]) rst_fe_n = 1'b0;
    if (mask[R_RP]) rst_rp_n = 1'b0;
    domain_reset_asserted(mask);
    fork
      begin
        if (mask[R_DSP]) begin
          #(own ? RESET_DSP_CYCLES * dsp_period : real'(low_ns));
          rst_dsp_n = 1'b1;
        end
      end
      begin
        if (mask[R_FE]) begin
          #(own ? RESET_FE_NS : real'(low_ns));
          rst_fe_n = 1'b1;
        end
      end
      begin
        if (mask[R_RP]) begin
          #(own ? RESET_RP_NS : real'(low_ns));
          rst_rp_n = 1'b1;
        end
      end
      begin
        if (mask[R_H]) begin
          repeat (own ? RESET_H_CYCLES : (low_ns + 19) / 20) @(posedge hclk);
          hresetn <= 1'b1;
        end
      end
      begin
        if (flags[RS_CHECK] && !mask[R_H]) begin
          check_in_reset(mask);
        end
      end
    join
    send_junk = 1'b0;
    @(posedge hclk);
    if (flags[RS_STOP]) begin
      wait_status(32'd0);
      send_busy = was_busy && send_ptr != send_end;
    end
  endtask

  // STATUS shows the reset within three hclk edges, and the domain's registers answer ERROR
  task automatic check_in_reset(input logic [3:0] mask);
    logic [31:0] data;
    logic        error;
    repeat (4) @(posedge hclk);
    reg_read(A_STATUS, data);
    if (data[2:0] != {mask[R_RP], mask[R_FE], mask[R_DSP]}) begin
      fail($sformatf("STATUS reads %h during the reset of mask %b", data, mask));
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (mask[bit_index]) begin
        ahb_transfer(1'b0, bit_index == R_DSP ? A_CTRL : bit_index == R_FE ? A_REC_CTRL : A_RP_START,
                     3'd2, 32'd0, data, error);
        if (!error || data != 0) begin
          fail($sformatf("read from a domain in reset (mask bit %0d) got %s with data %h", bit_index,
                         error ? "ERROR" : "OKAY", data));
        end
      end
    end
  endtask

  task automatic wait_status(input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    realtime     limit;
    limit = $realtime + 20_000;
    forever begin
      ahb_transfer(1'b0, A_STATUS, 3'd2, 32'd0, data, error);
      if (!ahb_aborted && !error && data[2:0] == value[2:0]) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("STATUS stays at %h, waiting for %h", data, value));
      end
    end
  endtask

  // COMMANDS
  task automatic wait_until(input string what, input realtime limit);
    if ($realtime > limit) begin
      fail({"timed out waiting for ", what});
    end
    @(posedge hclk);
  endtask

  task automatic run_replay(input int start, input int length, input int flags, input int offset);
    logic [31:0] data;
    if (flags[RP_FROM_WRITER]) begin
      reg_read(A_REC_WPTR, data);
      start = ((data >> 2) + start) % BEATS;
      if (start < 0) begin
        start = start + BEATS;
      end
    end
    replay_start = start;
    replay_length = length;
    replay_flags = flags;
    replay_file_offset = offset;
    replay_beats = 0;
    replay_done = 1'b0;
    if (!flags[RP_NO_SETUP]) begin
      reg_write(A_RP_START, start);
      reg_write(A_RP_LENGTH, length);
    end
    replay_armed = 1'b1;
    reg_write(A_RP_CTRL, 32'd1);
    if (!flags[RP_BACKGROUND]) begin
      finish_replay();
    end
  endtask

  task automatic finish_replay();
    realtime limit;
    limit = $realtime + WAIT_LIMIT_NS;
    while (!replay_done) begin
      wait_until("the end of a replay", limit);
    end
    reg_check(A_RP_STATUS, {16'(replay_overruns), 14'd0, replay_overran, 1'b0}, 32'hFFFF_0003);
  endtask

  task automatic execute(input logic [159:0] command);
    int          op;
    int          a;
    int          b;
    int          c;
    int          d;
    logic [31:0] data;
    logic        error;
    realtime     limit;
    op = command[159:128];
    a = command[127:96];
    b = command[95:64];
    c = command[63:32];
    d = command[31:0];
    case (op)
      OP_LIMIT: begin
        fork
          begin
            #(real'(a) * 1000.0);
            fail($sformatf("watchdog: the run passed %0d us", a));
          end
        join_none
      end
      OP_SEND: begin
        limit = $realtime + WAIT_LIMIT_NS;
        while (send_busy) begin
          wait_until("the sender", limit);
        end
        pool_mode = 1'b0;
        send_end = send_ptr + a;
        send_spacing = b;
        send_random = c[0];
        send_busy = 1'b1;
      end
      OP_WAIT_SENT: begin
        limit = $realtime + WAIT_LIMIT_NS;
        while (send_ptr < a) begin
          wait_until($sformatf("sample %0d", a), limit);
        end
      end
      OP_WAIT_IDLE: begin
        limit = $realtime + WAIT_LIMIT_NS;
        while (send_busy) begin
          wait_until("the sender", limit);
        end
      end
      OP_WRITE: reg_write(12'(a), b);
      OP_READ: reg_check(12'(a), b, c);
      OP_READ_EITHER: begin
        reg_read(12'(a), data);
        if (data != b && data != c) begin
          fail($sformatf("register %h reads %h, expected %h or %h", a, data, b, c));
        end
      end
      OP_ERROR: begin
        ahb_transfer(c[0], 12'(a), 3'(b), 32'($urandom), data, error);
        if (ahb_aborted || !error) begin
          fail($sformatf("access to %h (size %0d, write %0d) did not get an ERROR response", a, b, c[0]));
        end
      end
      OP_WAIT_NS: #(a);
      OP_WAIT_PACKETS: begin
        limit = $realtime + real'(b) * 1000.0;
        while (expect_ptr < a) begin
          wait_until($sformatf("report entry %0d (at %0d)", a, expect_ptr), limit);
        end
      end
      OP_TRK_READY: begin
        trk_mode = a;
        trk_probability = b;
      end
      OP_RP_READY: begin
        rp_mode = a;
        rp_probability = b;
      end
      OP_REPLAY: run_replay(a, b, c, d);
      OP_WAIT_REPLAY: finish_replay();
      OP_RESET: reset_pulse(4'(a), b, c);
      OP_WAIT_STATUS: wait_status(a);
      OP_FIRST_ACCESS: first_access(4'(a), b, 12'(c), d);
      OP_ACCESS_RESET: access_reset(12'(a), b, 4'(c), c >> 8, d);
      OP_SAMPLE_RESET: sample_reset(a, 4'(b), c, d);
      OP_RANDOM: random_traffic(a, b);
      OP_CHECK: report_checking = a[0];
      OP_FIGURE: figure(a, b, c, d);
      OP_DROPS: begin
        reg_read(A_REPORT_DROPS, data);
        if (data != 32'(drops_seen) || drops_seen < a) begin
          fail($sformatf("REPORT_DROPS reads %0d; the bench saw %0d packets dropped and needs at least %0d",
                         data, drops_seen, a));
        end
      end
      OP_REGISTERS: check_registers(4'(a));
      OP_WRITE_AT: write_at(a, 12'(b), c, d);
      OP_SELECT_IDLE: ahb_select_idle(12'(a), 2'(b), c[0]);
      OP_LATENCY: begin
        $display("report of entry %0d left %0d cycles after the block's last sample", b,
                 entry_cycle[b] - sent_cycle[a]);
        if (entry_cycle[b] - sent_cycle[a] > longint'(c)) begin
          fail($sformatf("report of entry %0d left %0d cycles after the block's last sample, limit %0d", b,
                         entry_cycle[b] - sent_cycle[a], c));
        end
      end
      OP_ALTERNATIVES: begin
        $display("timed writes: %0d blocks took the earlier outcome, %0d the later", first_outcomes,
                 second_outcomes);
        if (first_outcomes < a || second_outcomes < a) begin
          fail($sformatf("the sweep did not straddle the swap: each outcome must be seen %0d times", a));
        end
      end
      default: fail($sformatf("unknown command %0d", op));
    endcase
  endtask

  // FIGURE
  // Packets of two blocks that differ only in COUNT leave at times that differ by the
  // transforms between them, so their difference gives the cycles per transform.
  task automatic figure(input int sample_1, input int entry_1, input int sample_2, input int packed_2);
    int     entry_2;
    int     hypotheses;
    longint delay_1;
    longint delay_2;
    int     cycles;
    entry_2 = packed_2 & 16'hFFFF;
    hypotheses = packed_2 >> 16;
    delay_1 = entry_cycle[entry_1] - sent_cycle[sample_1];
    delay_2 = entry_cycle[entry_2] - sent_cycle[sample_2];
    cycles = int'(real'(delay_1 > delay_2 ? delay_1 - delay_2 : delay_2 - delay_1) / real'(hypotheses));
    $display("report after the last sample: %0d cycles at entry %0d, %0d cycles at entry %0d, %0d hypotheses apart",
             delay_1, entry_1, delay_2, entry_2, hypotheses);
    $display("FIGURE transform_cycles %0d", cycles);
    if (cycles > FRAME_CYCLES) begin
      fail($sformatf("%0d cycles per transform, above the specification's %0d", cycles, FRAME_CYCLES));
    end
  endtask

  // FIRST ACCESS AFTER A RESET
  task automatic first_access(input logic [3:0] mask, input int low_ns, input logic [11:0] address, input int data);
    logic [31:0] rdata;
    logic        error;
    if (mask[R_H]) begin
      // R5: the fabric releases hresetn after an edge and issues NONSEQ for the next one
      @(posedge hclk);
      hresetn <= 1'b0;
      ahb_idle();
      repeat ((low_ns + 19) / 20) @(posedge hclk);
      hresetn <= 1'b1;
      ahb_transfer(1'b1, address, 3'd2, data, rdata, error);
      if (ahb_aborted || error) begin
        fail($sformatf("write to %h in the first cycle after hresetn was not accepted", address));
      end
      reg_check(address, data, '1);
    end else begin
      @(posedge hclk);
      #1;
      if (mask[R_DSP]) rst_dsp_n = 1'b0;
      if (mask[R_FE]) rst_fe_n = 1'b0;
      if (mask[R_RP]) rst_rp_n = 1'b0;
      domain_reset_asserted(mask);
      #(low_ns);
      @(posedge hclk);
      #1;
      if (mask[R_DSP]) rst_dsp_n = 1'b1;
      if (mask[R_FE]) rst_fe_n = 1'b1;
      if (mask[R_RP]) rst_rp_n = 1'b1;
      @(posedge hclk);
      // The domain is still behind its synchronizers, so the access at the first edge is refused
      ahb_transfer(1'b1, address, 3'd2, data, rdata, error);
      if (!error) begin
        fail($sformatf("write to %h at the first hclk edge after its reset ended got OKAY", address));
      end
      // The first access after STATUS clears is taken
      wait_status(32'd0);
      reg_write(address, data);
      reg_check(address, data, '1);
    end
  endtask

  // RESET DURING A REGISTER HANDSHAKE
  // A write crosses by request and acknowledge; the reset goes low offset_ps after
  // the edge that takes the address phase. The transfer must end, and the register
  // must afterwards hold its reset value or one of the two written values.
  task automatic access_reset(input logic [11:0] address, input int data, input logic [3:0] mask,
                              input int low_ns, input int offset_ps);
    logic [31:0] rdata;
    logic        error;
    fork
      begin
        ahb_transfer(1'b1, address, 3'd2, data, rdata, error);
      end
      begin
        // The odd 0.37 ns keeps the assertion off every clock edge
        @(posedge hclk);
        #(real'(offset_ps) / 1000.0 + 0.37);
        if (mask[R_H]) begin
          hresetn <= 1'b0;
        end
        if (mask[R_DSP]) rst_dsp_n = 1'b0;
        if (mask[R_FE]) rst_fe_n = 1'b0;
        if (mask[R_RP]) rst_rp_n = 1'b0;
        domain_reset_asserted(mask);
        #(low_ns);
        if (mask[R_DSP]) rst_dsp_n = 1'b1;
        if (mask[R_FE]) rst_fe_n = 1'b1;
        if (mask[R_RP]) rst_rp_n = 1'b1;
      end
    join
    if (mask[R_H]) begin
      @(posedge hclk);
      hresetn <= 1'b1;
    end
    @(posedge hclk);
    wait_status(32'd0);
  endtask

  // RESET DURING A SAMPLE CROSSING
  // The reset goes low offset_ps after the rising edge of clk_fe that presents
  // sample index, sweeping it over the cycles of the FIFO transfer.
  task automatic sample_reset(input int index, input logic [3:0] mask, input int low_ns, input int offset_ps);
    realtime limit;
    limit = $realtime + WAIT_LIMIT_NS;
    while (send_ptr <= index) begin
      @(posedge clk_fe);
      if ($realtime > limit) begin
        fail("timed out waiting for the swept sample");
      end
    end
    if (sent_time[index] + real'(offset_ps) / 1000.0 > $realtime) begin
      #(sent_time[index] + real'(offset_ps) / 1000.0 - $realtime);
    end
    reset_pulse(mask, low_ns, 1 << RS_STOP);
  endtask

  // A register write started offset_ps after sample index is presented
  task automatic write_at(input int index, input logic [11:0] address, input logic [31:0] data, input int offset_ps);
    realtime limit;
    limit = $realtime + WAIT_LIMIT_NS;
    while (send_ptr <= index) begin
      @(posedge clk_fe);
      if ($realtime > limit) begin
        fail("timed out waiting for the sample before a timed write");
      end
    end
    if (sent_time[index] + real'(offset_ps) / 1000.0 > $realtime) begin
      #(sent_time[index] + real'(offset_ps) / 1000.0 - $realtime);
    end
    @(posedge hclk);
    reg_write(address, data);
  endtask

  // REGISTER MIRROR FOR RANDOM TRAFFIC
  logic [31:0] mirror [logic [11:0]];

  task automatic mirror_write(input logic [11:0] address, input logic [31:0] data);
    reg_write(address, data);
    mirror[address] = data;
  endtask

  task automatic random_traffic(input int duration_ns, input int flags);
    realtime     stop;
    logic [31:0] data;
    int          choice;
    int          bank;
    stop = $realtime + duration_ns;
    report_checking = 1'b0;
    pool_start = send_ptr;
    pool_end = send_ptr + 4 * FFT_LEN;
    pool_mode = 1'b1;
    send_spacing = 2;
    send_random = 1'b1;
    send_busy = 1'b1;
    trk_mode = 1;
    trk_probability = 128;
    rp_mode = 1;
    rp_probability = 160;
    while ($realtime < stop) begin
      choice = $urandom_range(9, 0);
      bank = $urandom_range(BANKS - 1, 0);
      case (choice)
        0: mirror_write(A_CTRL, $urandom_range(15, 0));
        1: mirror_write(A_SHIFT, $urandom_range(15, 0));
        2: mirror_write(A_THRESHOLD, $urandom_range(16'hFFFF, 0));
        3: mirror_write(12'h200 + 12'(32 * bank), $urandom);
        4: mirror_write(12'h204 + 12'(32 * bank), $urandom);
        5: mirror_write(12'h208 + 12'(32 * bank), $urandom_range(3, 0));
        6: reg_write(12'h20C + 12'(32 * bank), 32'd0);
        7: if (!replay_armed && rec_count - rec_epoch > 512) begin
             run_replay(BEATS - 90 + $urandom_range(16, 0), $urandom_range(64, 0),
                        1 << RP_MAY_OVERRUN | 1 << RP_BACKGROUND | 1 << RP_FROM_WRITER, 0);
             mirror[A_RP_START] = replay_start;
             mirror[A_RP_LENGTH] = replay_length;
           end
        8: mirror_write(A_TRK_Q + 12'(4 * $urandom_range(2, 0)), $urandom);
        default: reg_read(A_BLOCK_SEQ, data);
      endcase
    end
    pool_mode = 1'b0;
    send_busy = 1'b0;
    send_random = 1'b0;
    if (replay_armed) begin
      rp_mode = 0;
      finish_replay();
    end
    repeat (4) @(posedge clk_fe);
    send_ptr = pool_end;
    trk_mode = 0;
    rp_mode = 0;
  endtask

  // Each domain's registers read their reset values after its reset and keep their
  // contents through the reset of any other domain.
  task automatic check_registers(input logic [3:0] reset_mask);
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    logic        dsp_register;
    foreach (mirror[key]) begin
      address = key;
      dsp_register = address >= 12'h100 && address < 12'h300;
      reset_value = 32'd0;
      mask = '1;
      if (address == A_CTRL || address == A_SHIFT) mask = 32'h0000_000F;
      if (address == A_THRESHOLD) mask = 32'h0000_FFFF;
      if (address[11:8] == 4'h2 && address[4:0] == 5'h08) mask = 32'h0000_07FF;
      if (address == A_RP_START) mask = 32'h0000_07FF;
      if (address == A_RP_LENGTH) mask = 32'h0000_0FFF;
      if ((dsp_register && reset_mask[R_DSP]) || (address[11:8] == 4'h4 && reset_mask[R_RP])) begin
        reg_check(address, reset_value, mask);
        mirror[address] = reset_value;
      end else begin
        reg_check(address, mirror[address], mask);
      end
    end
    if (reset_mask[R_FE]) begin
      reg_check(A_REC_CTRL, 32'd1, 32'd1);
    end
    if (reset_mask[R_FE] || reset_mask[R_RP]) begin
      reg_check(A_REC_WPTR, 32'd0, 32'h1FFF);
    end
    if (reset_mask[R_DSP]) begin
      reg_check(A_REPORT_DROPS, 32'd0, '1);
    end
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({"tests/cases/", test_name, "_commands.hex"}, command_mem);
    $readmemh({"tests/cases/", test_name, "_samples.hex"}, sample_mem);
    $readmemh({"tests/cases/", test_name, "_record.hex"}, record_mem);
    $readmemh({"tests/cases/", test_name, "_report.hex"}, report_mem);
    $readmemh({"tests/cases/", test_name, "_replay.hex"}, replay_mem);
    report_entries = int'(report_mem[0][31:0]);
    if (command_mem[0][159:128] != OP_LIMIT) begin
      fail({"no command file for test ", test_name});
    end

    // Power-on reset of every domain
    #200;
    rst_dsp_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_rp_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge hclk);
    wait_status(32'd0);

    forever begin
      if (failed || command_mem[command_index][159:128] == OP_END) begin
        break;
      end
      execute(command_mem[command_index]);
      command_index = command_index + 1;
    end

    while (expect_ptr < report_entries &&
           (entry_word(expect_ptr, 0)[EX_OPTIONAL] || entry_word(expect_ptr, 0)[EX_MAY_DROP])) begin
      expect_ptr = expect_ptr + 1;
    end
    if (report_checking && expect_ptr != report_entries) begin
      fail($sformatf("%0d of %0d expected report packets arrived", expect_ptr, report_entries));
    end
    if (replay_armed) begin
      fail("a replay never ended");
    end
    $display("%0d report packets checked, %0d dropped, %0d replay beats in the last replay", packets_received,
             drops_seen, replay_beats);
    $display("BENCH PASS");
    $finish;
  end

endmodule
