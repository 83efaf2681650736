// Keighley-TSR top: sample input, broadcast to four banks, merge, tracker, report, recorder, replay and registers.
module tsr_top
  import tsr_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_dsp,
  input  logic        clk_fe,
  input  logic        clk_rp,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        rst_dsp_n,
  input  logic        rst_fe_n,
  input  logic        rst_rp_n,
  input  logic        hresetn,

  // FRONT-END SAMPLES
  input  logic        fe_valid,
  input  logic [15:0] fe_i,
  input  logic [15:0] fe_q,

  // TRACKER REPORT
  output logic        trk_tvalid,
  input  logic        trk_tready,
  output logic [63:0] trk_tdata,
  output logic        trk_tlast,

  // REPLAY
  output logic        rp_tvalid,
  input  logic        rp_tready,
  output logic [63:0] rp_tdata,
  output logic        rp_tlast,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // CLOCK TREE ROOTS
  logic dsp_clk;
  logic fe_clk;
  logic rp_clk;
  logic ahb_clk;

  tsr_clock_mux u_clock_mux_dsp (
    .func_clk(clk_dsp),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(dsp_clk)
  );

  tsr_clock_mux u_clock_mux_fe (
    .func_clk(clk_fe),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(fe_clk)
  );

  tsr_clock_mux u_clock_mux_rp (
    .func_clk(clk_rp),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(rp_clk)
  );

  tsr_clock_mux u_clock_mux_hclk (
    .func_clk(hclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(ahb_clk)
  );

  // CONTROL
  logic                           dsp_rst_n;
  logic                           rp_rst_n;
  logic                           rec_rst_n;
  logic                           rec_restart;
  logic                           rec_restart_keep;
  logic                           sample_valid;
  logic [15:0]                    sample_i;
  logic [15:0]                    sample_q;
  logic                           record_enable;
  logic [REC_WORD_ADDR_W:0]       rec_wptr;
  logic [REC_WORD_ADDR_W-1:0]     rec_word_gray;
  logic                           rec_active;
  logic [REC_WORD_ADDR_W-1:0]     replay_wptr_gray;
  logic                           replay_rec_active;
  logic                           replay_start;
  logic [REC_BEAT_ADDR_W-1:0]     replay_start_beat;
  logic [REC_BEAT_ADDR_W:0]       replay_length;
  logic                           replay_busy;
  logic                           replay_overran;
  logic [15:0]                    replay_overrun_count;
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
  logic [15:0]                    report_drops;
  logic [31:0]                    block_seq;
  logic signed [31:0]             track_freq;
  logic signed [31:0]             track_rate;
  logic signed [31:0]             track_accel;

  tsr_control u_control (
    .clk_dsp(dsp_clk),
    .clk_fe(fe_clk),
    .clk_rp(rp_clk),
    .hclk(ahb_clk),
    .scan_mode(scan_mode),
    .rst_dsp_n(rst_dsp_n),
    .rst_fe_n(rst_fe_n),
    .rst_rp_n(rst_rp_n),
    .hresetn(hresetn),
    .dsp_rst_n(dsp_rst_n),
    .rp_rst_n(rp_rst_n),
    .rec_rst_n(rec_rst_n),
    .rec_restart(rec_restart),
    .rec_restart_keep(rec_restart_keep),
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
    .replay_busy(replay_busy),
    .replay_overran(replay_overran),
    .replay_overrun_count(replay_overrun_count),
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
    .report_drops(report_drops),
    .block_seq(block_seq),
    .trk_freq(track_freq),
    .trk_rate(track_rate),
    .trk_accel(track_accel),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // BANKS
  // Each bank takes rst_dsp_n from the port and synchronizes it itself.
  logic [BANKS-1:0]               res_valid;
  logic [BANKS-1:0]               res_last;
  logic [BANKS-1:0]               res_overrun;
  logic [BANKS-1:0][HYP_W-1:0]    res_hyp;
  logic [BANKS-1:0][FFT_LOG2-1:0] res_bin;
  logic [BANKS-1:0][31:0]         res_peak;
  logic [BANKS-1:0][31:0]         res_mean;

  tsr_bank u_bank0 (
    .clk_dsp(dsp_clk),
    .rst_dsp_n(rst_dsp_n),
    .bb_valid(bb_valid[0]),
    .bb_index(bb_index[0]),
    .bb_data(bb_data[0]),
    .bb_swap(bb_swap[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_data(cfg_data[0]),
    .res_valid(res_valid[0]),
    .res_last(res_last[0]),
    .res_overrun(res_overrun[0]),
    .res_hyp(res_hyp[0]),
    .res_bin(res_bin[0]),
    .res_peak(res_peak[0]),
    .res_mean(res_mean[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out()
  );

  tsr_bank u_bank1 (
    .clk_dsp(dsp_clk),
    .rst_dsp_n(rst_dsp_n),
    .bb_valid(bb_valid[1]),
    .bb_index(bb_index[1]),
    .bb_data(bb_data[1]),
    .bb_swap(bb_swap[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_data(cfg_data[1]),
    .res_valid(res_valid[1]),
    .res_last(res_last[1]),
    .res_overrun(res_overrun[1]),
    .res_hyp(res_hyp[1]),
    .res_bin(res_bin[1]),
    .res_peak(res_peak[1]),
    .res_mean(res_mean[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out()
  );

  tsr_bank u_bank2 (
    .clk_dsp(dsp_clk),
    .rst_dsp_n(rst_dsp_n),
    .bb_valid(bb_valid[2]),
    .bb_index(bb_index[2]),
    .bb_data(bb_data[2]),
    .bb_swap(bb_swap[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_data(cfg_data[2]),
    .res_valid(res_valid[2]),
    .res_last(res_last[2]),
    .res_overrun(res_overrun[2]),
    .res_hyp(res_hyp[2]),
    .res_bin(res_bin[2]),
    .res_peak(res_peak[2]),
    .res_mean(res_mean[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out()
  );

  tsr_bank u_bank3 (
    .clk_dsp(dsp_clk),
    .rst_dsp_n(rst_dsp_n),
    .bb_valid(bb_valid[3]),
    .bb_index(bb_index[3]),
    .bb_data(bb_data[3]),
    .bb_swap(bb_swap[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_data(cfg_data[3]),
    .res_valid(res_valid[3]),
    .res_last(res_last[3]),
    .res_overrun(res_overrun[3]),
    .res_hyp(res_hyp[3]),
    .res_bin(res_bin[3]),
    .res_peak(res_peak[3]),
    .res_mean(res_mean[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(4'd0),
    .scan_out()
  );

  // MERGE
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

  tsr_merge u_merge (
    .clk(dsp_clk),
    .rst_n(dsp_rst_n),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_overrun(res_overrun),
    .res_hyp(res_hyp),
    .res_bin(res_bin),
    .res_peak(res_peak),
    .res_mean(res_mean),
    .block_start(block_start),
    .block_mask(block_mask),
    .list_valid(list_valid),
    .list_ack(list_ack),
    .list_seq(list_seq),
    .list_mask(list_mask),
    .list_overrun(list_overrun),
    .list_count(list_count),
    .list_entry_valid(list_entry_valid),
    .list_peak(list_peak),
    .list_bank(list_bank),
    .list_hyp(list_hyp),
    .list_bin(list_bin),
    .list_mean(list_mean)
  );

  // TRACKER
  // A closed list starts one update. When it is done the list is released and
  // the report is built at the same edge, so the tracker outputs are settled.
  logic track_start;
  logic track_done;
  logic track_detected;
  logic tracking;

  assign track_start = list_valid & !tracking & !list_ack;

  always_ff @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      tracking <= 1'b0;
      list_ack <= 1'b0;
      block_seq <= '0;
    end else begin
      list_ack <= track_done;
      if (track_start) begin
        tracking <= 1'b1;
      end else if (track_done) begin
        tracking <= 1'b0;
      end
      if (list_ack) begin
        block_seq <= list_seq;
      end
    end
  end

  tsr_tracker u_tracker (
    .clk(dsp_clk),
    .rst_n(dsp_rst_n),
    .start(track_start),
    .cand_valid(list_entry_valid[0]),
    .cand_peak(list_peak[0]),
    .cand_mean(list_mean),
    .cand_bin(list_bin[0]),
    .threshold(threshold),
    .q_noise(q_noise),
    .r_noise(r_noise),
    .p_max(p_max),
    .busy(),
    .done(track_done),
    .detected(track_detected),
    .freq(track_freq),
    .rate(track_rate),
    .accel(track_accel)
  );

  // REPORT
  tsr_report u_report (
    .clk(dsp_clk),
    .rst_n(dsp_rst_n),
    .build(list_ack),
    .list_seq(list_seq),
    .list_mask(list_mask),
    .list_overrun(list_overrun),
    .list_count(list_count),
    .list_entry_valid(list_entry_valid),
    .list_peak(list_peak),
    .list_bank(list_bank),
    .list_hyp(list_hyp),
    .list_bin(list_bin),
    .list_mean(list_mean),
    .track_detected(track_detected),
    .track_freq(track_freq),
    .track_rate(track_rate),
    .track_accel(track_accel),
    .report_drops(report_drops),
    .trk_tvalid(trk_tvalid),
    .trk_tready(trk_tready),
    .trk_tdata(trk_tdata),
    .trk_tlast(trk_tlast)
  );

  // RECORDER
  logic                             mem_wr_en;
  logic [REC_WORD_ADDR_W-1:0]       mem_wr_word;
  logic [31:0]                      mem_wr_data;
  logic                             mem_rd_en;
  logic [REC_BEAT_ADDR_W-1:0]       mem_rd_beat;
  logic [REC_MEMS-1:0][31:0]        mem_rd_words;

  tsr_recorder_write u_recorder_write (
    .clk(fe_clk),
    .rst_n(rec_rst_n),
    .restart(rec_restart),
    .restart_keep(rec_restart_keep),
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

  tsr_recorder_mem u_recorder_mem (
    .wr_clk(fe_clk),
    .wr_en(mem_wr_en),
    .wr_word(mem_wr_word),
    .wr_data(mem_wr_data),
    .rd_clk(rp_clk),
    .rd_en(mem_rd_en),
    .rd_beat(mem_rd_beat),
    .rd_words(mem_rd_words)
  );

  // REPLAY
  tsr_replay u_replay (
    .clk(rp_clk),
    .rst_n(rp_rst_n),
    .start(replay_start),
    .start_beat(replay_start_beat),
    .length(replay_length),
    .wptr_gray(replay_wptr_gray),
    .rec_active(replay_rec_active),
    .mem_rd_en(mem_rd_en),
    .mem_rd_beat(mem_rd_beat),
    .mem_rd_words(mem_rd_words),
    .rp_tvalid(rp_tvalid),
    .rp_tready(rp_tready),
    .rp_tdata(rp_tdata),
    .rp_tlast(rp_tlast),
    .busy(replay_busy),
    .overran(replay_overran),
    .overrun_count(replay_overrun_count)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
