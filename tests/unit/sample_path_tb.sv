`timescale 1ns / 1ps

module sample_path_tb;
  import tsr_pkg::*;

  localparam int SAMPLES = 2 << REC_WORD_ADDR_W;
  localparam int BEATS = 1 << REC_BEAT_ADDR_W;
  localparam real FE_PERIOD = 25.0;
  localparam real RP_PERIOD = 10.0;
  localparam int RP_MIN_CYCLES = 35;     // rst_rp_n minimum length
  localparam int FE_MIN_CYCLES = 20;     // rst_fe_n minimum length
  localparam int PIPELINE_EDGES = 8;     // port to memory write, with margin

  // CLOCKS
  // Offsets keep the edges of the clocks apart
  logic clk_dsp = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_rp = 1'b0;
  logic hclk = 1'b0;

  always #4.255 clk_dsp = !clk_dsp;

  initial begin
    #1.3;
    forever #(FE_PERIOD / 2.0) clk_fe = !clk_fe;
  end

  initial begin
    #2.7;
    forever #(RP_PERIOD / 2.0) clk_rp = !clk_rp;
  end

  initial begin
    #4.1;
    forever #10.0 hclk = !hclk;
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
  logic [63:0] trk_tdata;
  logic        trk_tlast;
  logic        rp_tvalid;
  logic [63:0] rp_tdata;
  logic        rp_tlast;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [23:0] scan_out;

  tsr_top dut (
    .clk_dsp(clk_dsp),
    .clk_fe(clk_fe),
    .clk_rp(clk_rp),
    .hclk(hclk),
    .scan_clk(1'b0),
    .rst_dsp_n(rst_dsp_n),
    .rst_fe_n(rst_fe_n),
    .rst_rp_n(rst_rp_n),
    .hresetn(hresetn),
    .fe_valid(fe_valid),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .trk_tvalid(trk_tvalid),
    .trk_tready(1'b1),
    .trk_tdata(trk_tdata),
    .trk_tlast(trk_tlast),
    .rp_tvalid(rp_tvalid),
    .rp_tready(1'b1),
    .rp_tdata(rp_tdata),
    .rp_tlast(rp_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0.1f ns: %s", $realtime, what);
    end
  endfunction

  // SAMPLE SOURCE
  // The sample offered at clk_fe edge n carries n, so that every recorded and
  // broadcast sample names the edge that took it. I and Q are multiples of 256,
  // which the recorder's requantizer keeps exactly.
  // After each sample the source stays idle for a random number of edges
  // between gap_least and gap_most.
  int fe_edge = 0;
  bit source_on = 1'b0;
  int gap_least = 0;
  int gap_most = 0;
  int idle_edges = 0;
  int seed = 1;

  always @(posedge clk_fe) begin
    fe_edge++;
  end

  // Tags offered at the port in order, and the position of each
  int offered[$];
  int offered_position[int];
  int offered_count = 0;

  always @(negedge clk_fe) begin
    logic [15:0] tag;
    if (fe_valid) begin
      offered_position[fe_edge] = offered.size();
      offered.push_back(fe_edge);
      offered_count++;
    end

    tag = 16'(fe_edge + 1);
    fe_valid <= source_on && (idle_edges == 0);
    fe_i <= {tag[15:8], 8'h00};
    fe_q <= {tag[7:0], 8'h00};
    if (!source_on) begin
      idle_edges = 0;
    end else if (idle_edges == 0) begin
      idle_edges = $urandom_range(gap_most, gap_least);
    end else begin
      idle_edges--;
    end
  end

  // SEARCH MONITOR
  // Beats as the banks capture them
  typedef struct {
    int      tag;
    int      index;
    bit      swap;
    realtime at;
  } search_t;

  search_t search_log[$];
  int      search_count = 0;
  int      search_index = -1;

  always @(negedge clk_dsp) begin
    if (dut.bb_valid[0]) begin
      search_log.push_back('{int'({dut.bb_data[0][31:24], dut.bb_data[0][15:8]}), int'(dut.bb_index[0]),
                             dut.bb_swap[0], $realtime});
      search_index = int'(dut.bb_index[0]);
      search_count++;
    end
  end

  // RECORDER MONITOR
  // Sample index s holds the tag last written there, -1 if never written
  int shadow[SAMPLES];
  int snap[SAMPLES];
  int written_tags[$];
  int written_times[int];

  initial begin
    foreach (shadow[s]) begin
      shadow[s] = -1;
    end
  end

  always @(negedge clk_fe) begin
    if (dut.mem_wr_en) begin
      int word;
      word = int'(dut.mem_wr_word);
      shadow[2 * word] = int'(dut.mem_wr_data[15:0]);
      shadow[2 * word + 1] = int'(dut.mem_wr_data[31:16]);
      written_tags.push_back(int'(dut.mem_wr_data[15:0]));
      written_tags.push_back(int'(dut.mem_wr_data[31:16]));
      for (int half = 0; half < 2; half++) begin
        int tag;
        tag = int'(dut.mem_wr_data[16 * half +: 16]);
        written_times[tag] = written_times.exists(tag) ? written_times[tag] + 1 : 1;
      end
    end
  end

  // REPORT MONITOR
  typedef struct {
    int      seq;
    realtime at;
  } packet_t;

  packet_t packets[$];
  int      packet_beat = 0;

  always @(negedge clk_dsp) begin
    if (trk_tvalid) begin
      if (packet_beat == 0) begin
        packets.push_back('{int'(trk_tdata[63:32]), $realtime});
      end
      packet_beat = trk_tlast ? 0 : packet_beat + 1;
    end
  end

  // REPLAY MONITOR
  logic [63:0] replay_data[$];
  logic [63:0] replay_status;
  bit          replay_done = 1'b0;

  always @(negedge clk_rp) begin
    if (rp_tvalid) begin
      if (rp_tlast) begin
        replay_status = rp_tdata;
        replay_done = 1'b1;
      end else begin
        replay_data.push_back(rp_tdata);
      end
    end
  end

  // AHB MASTER
  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                     output bit error);
    int guard;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    guard = 0;
    while (!ahb_hreadyout && guard < 2000) begin
      @(negedge hclk);
      guard++;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    ahb(1'b1, addr, wdata, rdata, error);
    check(!error, $sformatf("write 0x%03h: ERROR, expected OKAY", addr));
  endtask

  task automatic wait_status_clear();
    logic [31:0] rdata;
    bit          error;
    for (int i = 0; i < 200; i++) begin
      ahb(1'b0, 12'h004, '0, rdata, error);
      if (rdata == 0) begin
        break;
      end
    end
    check(rdata == 0, $sformatf("STATUS 0x%08h after the resets, expected 0", rdata));
  endtask

  // SNAPSHOT HELPERS
  function automatic int find_tag(int tag, int from);
    for (int s = from; s < SAMPLES; s++) begin
      if (snap[s] == tag) begin
        return s;
      end
    end
    return -1;
  endfunction

  // Tag offered n places after the given one, -1 if there is none
  function automatic int offered_after(int tag, int n);
    int position;
    if (!offered_position.exists(tag)) begin
      return -1;
    end
    position = offered_position[tag] + n;
    if ((position < 0) || (position >= offered.size())) begin
      return -1;
    end
    return offered[position];
  endfunction

  // Position of the last sample offered at or before the edge
  function automatic int offered_by(int edge_number);
    for (int position = offered.size() - 1; position >= 0; position--) begin
      if (offered[position] <= edge_number) begin
        return position;
      end
    end
    return -1;
  endfunction

  function automatic int run_length(int from);
    int length;
    length = 1;
    while ((from + length < SAMPLES) && (snap[from + length - 1] >= 0) &&
           (snap[from + length] == offered_after(snap[from + length - 1], 1))) begin
      length++;
    end
    return length;
  endfunction

  function automatic int written_between(int low, int high);
    int count;
    count = 0;
    foreach (written_tags[k]) begin
      if ((written_tags[k] >= low) && (written_tags[k] <= high)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Offered samples from position low to high that are not stored exactly once
  function automatic int not_stored_once(int low, int high, output string list);
    int count;
    count = 0;
    list = "";
    for (int position = low; position <= high; position++) begin
      int tag;
      tag = offered[position];
      if (!written_times.exists(tag) || (written_times[tag] != 1)) begin
        if (count < 4) begin
          list = {list, $sformatf(" %0d (%0d times)", tag, written_times.exists(tag) ? written_times[tag] : 0)};
        end
        count++;
      end
    end
    return count;
  endfunction

  // Sample 0 must start a run of consecutive samples that lasts to the snapshot.
  function automatic void check_new_run(string what, int first, int snapshot_edge);
    int length;
    int last;
    int expected_last;
    length = run_length(0);
    last = snap[length - 1];
    expected_last = offered[offered_by(snapshot_edge - PIPELINE_EDGES)];
    check(snap[0] == first, $sformatf("%s: sample 0 holds the sample of clk_fe edge %0d, expected edge %0d", what,
                                      snap[0], first));
    check(last >= expected_last,
          $sformatf("%s: the samples from sample 0 stop at edge %0d (sample %0d), expected them to run to edge %0d",
                    what, last, length - 1, expected_last));
  endfunction

  // RST_RP_N WHILE RECORDING
  // The writer may return to sample 0 at any edge between the assertion and the
  // release. Every sample before that must follow the old pointer and every one
  // after it must run from sample 0. None may be lost, not even an even sample
  // that waits for its partner at the return.
  task automatic rp_reset_trial(input int cycles, input real phase);
    string what;
    int    asserted_edge;
    int    released_edge;
    int    snapshot_edge;
    int    before_tag;
    int    before_index;
    int    old_last_index;
    int    old_last;
    int    new_first;
    int    new_length;
    int    lost;
    int    misplaced;
    what = $sformatf("rst_rp_n for %0d clk_rp cycles, %0.2f ns after a clk_fe edge", cycles, phase);
    if (gap_most > 0) begin
      what = {what, $sformatf(", up to %0d idle edges between samples", gap_most)};
    end

    @(posedge clk_fe);
    #(phase);
    rst_rp_n = 1'b0;
    asserted_edge = fe_edge;
    #(cycles * RP_PERIOD);
    rst_rp_n = 1'b1;
    released_edge = fe_edge;
    wait (fe_edge == released_edge + 80);
    snapshot_edge = fe_edge;
    @(negedge clk_fe);
    snap = shadow;

    new_first = snap[0];
    new_length = run_length(0);
    before_tag = offered[offered_by(asserted_edge - 2)];
    before_index = find_tag(before_tag, new_length);
    if (before_index < 0) begin
      check(1'b0, $sformatf("%s: the sample of clk_fe edge %0d, taken before the assertion, is not in the recorder",
                            what, before_tag));
      return;
    end
    misplaced = 0;
    for (int d = 1; d <= 64; d++) begin
      if ((before_index - d < new_length) || (snap[before_index - d] != offered_after(before_tag, -d))) begin
        misplaced++;
      end
    end
    check(misplaced == 0, $sformatf("%s: %0d of the 64 samples before edge %0d are not at the addresses before it",
                                    what, misplaced, before_tag));
    old_last_index = before_index + run_length(before_index) - 1;
    old_last = snap[old_last_index];
    if (!offered_position.exists(new_first)) begin
      check(1'b0, $sformatf("%s: sample 0 holds %0d, which is no sample offered", what, new_first));
      return;
    end
    lost = offered_position[new_first] - offered_position[old_last] - 1;
    $display("%s: old pointer up to edge %0d at sample %0d, sample 0 from edge %0d (assertion after edge %0d, release after edge %0d)",
             what, old_last, old_last_index, new_first, asserted_edge, released_edge);
    check(lost == 0,
          $sformatf("%s: the old pointer ends with edge %0d at sample %0d and sample 0 holds edge %0d, %0d places later in the order offered; expected the next sample, so that every sample is stored",
                    what, old_last, old_last_index, new_first, lost + 1));
    check(new_first <= released_edge + 1,
          $sformatf("%s: sample 0 holds edge %0d, expected the writer back at sample 0 by the release, after edge %0d",
                    what, new_first, released_edge));
    check_new_run(what, new_first, snapshot_edge);
  endtask

  // RST_RP_N HELD ACROSS RST_FE_N
  // The first sample taken after rst_fe_n must be the first in the search and
  // at sample 0 of the recorder.
  task automatic held_across_trial(input real phase, input int fe_cycles, input real rp_after);
    string what;
    int    mark;
    int    fe_asserted_edge;
    int    fe_released_edge;
    int    snapshot_edge;
    int    first;
    what = $sformatf("rst_rp_n held across rst_fe_n of %0d cycles, released %0.1f ns later", fe_cycles, rp_after);

    @(posedge clk_fe);
    #(phase);
    rst_rp_n = 1'b0;
    #100.0;
    rst_fe_n = 1'b0;
    fe_asserted_edge = fe_edge;
    mark = search_log.size();
    #(fe_cycles * FE_PERIOD);
    rst_fe_n = 1'b1;
    fe_released_edge = fe_edge;
    #(rp_after);
    rst_rp_n = 1'b1;
    wait (fe_edge == fe_released_edge + 200);
    snapshot_edge = fe_edge;
    @(negedge clk_fe);
    snap = shadow;

    first = -1;
    for (int k = mark; k < search_log.size(); k++) begin
      if (search_log[k].tag > fe_released_edge) begin
        first = search_log[k].tag;
        check(search_log[k].index == 0, $sformatf("%s: first sample after the release has bb_index %0d, expected 0",
                                                  what, search_log[k].index));
        break;
      end
    end
    if (first < 0) begin
      check(1'b0, $sformatf("%s: no sample reached the search after the release", what));
      return;
    end
    $display("%s: first sample taken at clk_fe edge %0d after rst_fe_n rose", what, first - fe_released_edge);
    check_new_run(what, first, snapshot_edge);
    check(written_between(first - 1, first - 1) == 0,
          $sformatf("%s: the sample of edge %0d before the first that the search took was recorded", what,
                    first - 1));
  endtask

  // RST_FE_N WITHIN A BLOCK
  // Asserted between the edges that take samples N-3 and N-2 of a block
  task automatic fe_reset_trial(input real phase);
    string what;
    int    mark;
    int    block_first;
    int    asserted_edge;
    int    released_edge;
    int    snapshot_edge;
    int    last_seq;
    int    packets_before;
    int    block_packet;
    realtime block_swap;
    int    first;
    int    first_index;
    int    taken;
    int    swaps;
    int    order_errors;
    string taken_list;
    what = $sformatf("rst_fe_n %0.2f ns after the edge of sample %0d", phase, FFT_LEN - 3);

    mark = search_count;
    wait ((search_count > mark) && (search_index == 0));
    block_first = search_log[search_log.size() - 1].tag;
    wait (fe_edge == block_first + FFT_LEN - 3);
    #(phase);
    rst_fe_n = 1'b0;
    asserted_edge = fe_edge;
    packets_before = packets.size();
    last_seq = (packets_before > 0) ? packets[packets_before - 1].seq : -1;
    mark = search_log.size();
    #(FE_MIN_CYCLES * FE_PERIOD);
    rst_fe_n = 1'b1;
    released_edge = fe_edge;
    wait (fe_edge == released_edge + FFT_LEN + 160);
    snapshot_edge = fe_edge;
    @(negedge clk_fe);
    snap = shadow;

    taken = 0;
    taken_list = "";
    swaps = 0;
    first = -1;
    first_index = -1;
    for (int k = mark; k < search_log.size(); k++) begin
      if ((search_log[k].tag > asserted_edge) && (search_log[k].tag <= released_edge)) begin
        taken++;
        taken_list = {taken_list, $sformatf(" %0d (index %0d)", search_log[k].tag - asserted_edge,
                                            search_log[k].index)};
      end
      if ((first < 0) && (search_log[k].tag > released_edge)) begin
        first = search_log[k].tag;
        first_index = k;
      end
      if ((first < 0) && search_log[k].swap) begin
        swaps++;
      end
    end
    check(taken == 0, $sformatf("%s: the search took %0d samples at edges after the assertion, edge%s, expected none",
                                what, taken, taken_list));
    check(swaps == 0, $sformatf("%s: %0d swaps between the assertion and the first block after the release, expected none",
                                what, swaps));
    taken = written_between(asserted_edge + 1, released_edge);
    check(taken == 0, $sformatf("%s: the recorder stored %0d samples of edges after the assertion, expected none",
                                what, taken));
    if (first < 0) begin
      check(1'b0, $sformatf("%s: no sample reached the search after the release", what));
      return;
    end
    $display("%s: first sample taken at clk_fe edge %0d after rst_fe_n rose", what, first - released_edge);

    order_errors = 0;
    for (int k = 0; k < FFT_LEN; k++) begin
      if ((first_index + k >= search_log.size()) || (search_log[first_index + k].tag != first + k) ||
          (search_log[first_index + k].index != k) || (search_log[first_index + k].swap != (k == FFT_LEN - 1))) begin
        order_errors++;
      end
    end
    check(order_errors == 0, $sformatf("%s: %0d of the %0d beats of the first block after the release out of order",
                                       what, order_errors, FFT_LEN));
    check_new_run(what, first, snapshot_edge);

    // The packet of the first block after the release is the first one after its swap
    block_swap = search_log[first_index + FFT_LEN - 1].at;
    block_packet = packets_before;
    while ((block_packet < packets.size()) && (packets[block_packet].at < block_swap)) begin
      block_packet++;
    end
    check(block_packet == packets_before,
          $sformatf("%s: %0d report packets between the assertion and the swap of the first block after the release, expected none",
                    what, block_packet - packets_before));
    if (block_packet < packets.size()) begin
      check(packets[block_packet].seq == last_seq + 1,
            $sformatf("%s: the first block after the release has sequence number %0d, the last before the assertion %0d, expected %0d",
                      what, packets[block_packet].seq, last_seq, last_seq + 1));
    end else begin
      check(1'b0, $sformatf("%s: no report packet for the first block after the release", what));
    end
  endtask

  // SAMPLES FAR APART
  // Waits for the first sample of the wanted parity after at least lead others.
  // A sample is even when the one before it completed a word, whose write has
  // long been seen when samples are this far apart.
  task automatic wait_sample(input int lead, input bit odd, output int tag);
    int mark;
    int count;
    bit tag_odd;
    mark = offered_count;
    forever begin
      count = offered_count;
      wait (offered_count > count);
      tag = offered[count];
      tag_odd = !((count > 0) && (written_tags.size() > 0) &&
                  (written_tags[written_tags.size() - 1] == offered[count - 1]));
      if ((count - mark >= lead) && (tag_odd == odd)) begin
        break;
      end
    end
  endtask

  // RST_RP_N WITH SAMPLES FAR APART
  // The writer returns to sample 0 before the next sample arrives. An odd
  // trial sample has completed its word at the old pointer by then, and an
  // even one still waits in the half word and must become sample 0.
  task automatic far_rp_trial(input bit odd);
    string       what;
    string       parity;
    int          sample;
    int          position;
    int          first_position;
    int          new_position;
    int          delay_edges;
    real         phase;
    int          old_last;
    int          old_index;
    int          misplaced;
    int          missing;
    string       list;
    logic [31:0] rdata;
    bit          error;

    first_position = offered_count - 1;
    source_on = 1'b1;
    wait_sample(3, odd, sample);
    position = offered_position[sample];
    delay_edges = $urandom_range(3, 1);
    phase = 0.37 + real'($urandom_range(23, 0));
    parity = "even";
    if (odd) begin
      parity = "odd";
    end
    what = $sformatf("rst_rp_n %0.2f ns after the edge of the %s sample %0d", delay_edges * FE_PERIOD + phase, parity,
                     sample);

    repeat (delay_edges) @(posedge clk_fe);
    #(phase);
    rst_rp_n = 1'b0;
    #(RP_MIN_CYCLES * RP_PERIOD);
    rst_rp_n = 1'b1;

    wait (offered_count >= position + 21);
    source_on = 1'b0;
    repeat (PIPELINE_EDGES) @(posedge clk_fe);
    @(negedge clk_fe);
    snap = shadow;

    // New recording
    new_position = odd ? position + 1 : position;
    misplaced = 0;
    for (int s = 0; s < 20; s++) begin
      if (snap[s] != offered[new_position + s]) begin
        misplaced++;
      end
    end
    $display("%s: sample 0 holds edge %0d, sample 1 edge %0d", what, snap[0], snap[1]);
    check(snap[0] == offered[new_position],
          $sformatf("%s: sample 0 holds the sample of clk_fe edge %0d, expected edge %0d", what, snap[0],
                    offered[new_position]));
    check(misplaced == 0, $sformatf("%s: %0d of samples 0 to 19 are not the 20 samples offered from edge %0d", what,
                                    misplaced, offered[new_position]));

    // Old pointer
    old_last = odd ? sample : offered[position - 1];
    old_index = find_tag(old_last, 20);
    check((old_index > 0) && (old_index % 2 == 1) && (snap[old_index - 1] == offered_after(old_last, -1)),
          $sformatf("%s: the sample of edge %0d, the last before the return, is at sample %0d, expected it to complete a word after the sample of edge %0d",
                    what, old_last, old_index, offered_after(old_last, -1)));

    // Every sample stored
    missing = not_stored_once(first_position, new_position + 19, list);
    check(missing == 0, $sformatf("%s: %0d samples offered from edge %0d to edge %0d not stored exactly once, edge%s",
                                  what, missing, offered[first_position], offered[new_position + 19], list));

    ahb(1'b0, 12'h304, '0, rdata, error);
    check(!error && (rdata == (odd ? 20 : 21)),
          $sformatf("%s: REC_WPTR %0d after 20 more samples, expected %0d", what, rdata, odd ? 20 : 21));
  endtask

  // RST_FE_N WITH A HELD HALF WORD
  // An even sample waits in the half word when rst_fe_n asserts. It is lost,
  // REC_WPTR returns to 0 and the first sample after the release is sample 0.
  // A reset of 3 cycles ends before its crossing sequence does.
  task automatic fe_half_word_trial(input int cycles, input bit freeze);
    string       what;
    int          sample;
    int          mark;
    int          delay_edges;
    real         phase;
    int          misplaced;
    logic [31:0] rdata;
    bit          error;

    source_on = 1'b1;
    wait_sample(2, 1'b0, sample);
    source_on = 1'b0;
    if (freeze) begin
      write_register(12'h300, 32'h0);
    end
    delay_edges = $urandom_range(3, 1);
    phase = 0.37 + real'($urandom_range(23, 0));
    what = $sformatf("rst_fe_n for %0d cycles, %0.2f ns after the edge of the even sample %0d", cycles,
                     delay_edges * FE_PERIOD + phase, sample);
    if (freeze) begin
      what = {what, ", recording frozen"};
    end

    repeat (delay_edges) @(posedge clk_fe);
    #(phase);
    rst_fe_n = 1'b0;
    #(cycles * FE_PERIOD);
    rst_fe_n = 1'b1;
    wait_status_clear();
    repeat (40) @(posedge clk_fe);

    ahb(1'b0, 12'h304, '0, rdata, error);
    check(!error && (rdata == 0), $sformatf("%s: REC_WPTR %0d after the release, expected 0", what, rdata));
    ahb(1'b0, 12'h300, '0, rdata, error);
    check(!error && (rdata == 1), $sformatf("%s: REC_CTRL %0d after the release, expected 1", what, rdata));

    // Four samples after the release
    mark = offered_count;
    source_on = 1'b1;
    wait (offered_count >= mark + 4);
    source_on = 1'b0;
    repeat (PIPELINE_EDGES) @(posedge clk_fe);
    @(negedge clk_fe);
    snap = shadow;

    misplaced = 0;
    for (int s = 0; s < 4; s++) begin
      if (snap[s] != offered[mark + s]) begin
        misplaced++;
      end
    end
    $display("%s: sample 0 holds edge %0d", what, snap[0]);
    check(misplaced == 0, $sformatf("%s: samples 0 to 3 hold edges %0d %0d %0d %0d, expected the samples of edges %0d %0d %0d %0d",
                                    what, snap[0], snap[1], snap[2], snap[3], offered[mark], offered[mark + 1],
                                    offered[mark + 2], offered[mark + 3]));
    check(!written_times.exists(sample), $sformatf("%s: the held sample was stored, expected it lost", what));
    ahb(1'b0, 12'h304, '0, rdata, error);
    check(!error && (rdata == 4), $sformatf("%s: REC_WPTR %0d after four samples, expected 4", what, rdata));
  endtask

  // SEQUENCE
  int          rp_lengths[5] = '{36, 41, 50, 100, 250};
  logic [31:0] rdata;
  bit          error;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);
    #300;
    rst_dsp_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_rp_n = 1'b1;
    #400;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    wait_status_clear();
    write_register(12'h100, 32'hF);
    source_on = 1'b1;
    wait (fe_edge > 400);

    // RST_RP_N WHILE RECORDING
    for (int k = 0; k < 16; k++) begin
      rp_reset_trial(RP_MIN_CYCLES, 0.37 + 3.13 * k);
      repeat (300) @(posedge clk_fe);
    end
    foreach (rp_lengths[k]) begin
      rp_reset_trial(rp_lengths[k], 4.61 + 9.7 * k);
      repeat (300) @(posedge clk_fe);
    end

    // RST_RP_N WITH GAPS OF UP TO TWO EDGES
    gap_most = 2;
    for (int k = 0; k < 16; k++) begin
      rp_reset_trial(RP_MIN_CYCLES, 1.61 + 3.13 * k);
      repeat (300) @(posedge clk_fe);
    end
    gap_most = 0;

    // RST_RP_N HELD ACROSS RST_FE_N
    held_across_trial(3.37, FE_MIN_CYCLES, 10.0);
    repeat (300) @(posedge clk_fe);
    held_across_trial(11.9, FE_MIN_CYCLES, 200.0);
    repeat (300) @(posedge clk_fe);
    held_across_trial(20.17, FE_MIN_CYCLES + 4, 1000.0);
    repeat (300) @(posedge clk_fe);

    // RST_FE_N WITHIN A BLOCK
    for (int k = 0; k < 5; k++) begin
      fe_reset_trial(0.37 + 6.1 * k);
    end

    // RST_RP_N WITH SAMPLES FAR APART
    source_on = 1'b0;
    repeat (50) @(posedge clk_fe);
    gap_least = 11;
    gap_most = 39;
    for (int k = 0; k < 16; k++) begin
      far_rp_trial(k % 4 == 3);
    end

    // RST_FE_N WITH A HELD HALF WORD
    fe_half_word_trial(3, 1'b0);
    fe_half_word_trial(FE_MIN_CYCLES, 1'b0);
    fe_half_word_trial(FE_MIN_CYCLES, 1'b1);

    // FROZEN REPLAY AGAINST THE WRITES SEEN
    write_register(12'h300, 32'h0);
    repeat (PIPELINE_EDGES) @(posedge clk_fe);
    write_register(12'h400, 32'h0);
    write_register(12'h404, 32'(BEATS));
    replay_data.delete();
    replay_done = 1'b0;
    write_register(12'h408, 32'h1);
    wait (replay_done);
    begin
      int errors;
      errors = 0;
      foreach (replay_data[b]) begin
        for (int j = 0; j < 4; j++) begin
          if ((shadow[4 * b + j] >= 0) && (int'(replay_data[b][16 * j +: 16]) != shadow[4 * b + j])) begin
            if (errors < 4) begin
              $display("  sample %0d: replay %0d, written %0d", 4 * b + j, replay_data[b][16 * j +: 16],
                       shadow[4 * b + j]);
            end
            errors++;
          end
        end
      end
      check((replay_data.size() == BEATS) && (replay_status[47:32] == 16'(BEATS)) && !replay_status[63],
            $sformatf("frozen replay: %0d data beats, status 0x%016h, expected %0d beats without overrun",
                      replay_data.size(), replay_status, BEATS));
      check(errors == 0, $sformatf("frozen replay: %0d samples differ from the memory writes", errors));
    end
    check(fe_edge < 65536, "edge tags unique over the run");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sample path bench failed");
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
