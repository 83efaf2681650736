// Top control: resets and crossings, register access, sample input, sample FIFO and broadcast.
module tsr_control
  import tsr_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                           clk_dsp,
  input  logic                           clk_fe,
  input  logic                           clk_rp,
  input  logic                           hclk,
  input  logic                           scan_mode,
  input  logic                           rst_dsp_n,
  input  logic                           rst_fe_n,
  input  logic                           rst_rp_n,
  input  logic                           hresetn,
  output logic                           dsp_rst_n,
  output logic                           rp_rst_n,
  output logic                           rec_rst_n,
  output logic                           rec_restart,
  output logic                           rec_restart_keep,

  // FRONT-END SAMPLES
  input  logic                           fe_valid,
  input  logic [15:0]                    fe_i,
  input  logic [15:0]                    fe_q,

  // RECORDER
  output logic                           sample_valid,
  output logic [15:0]                    sample_i,
  output logic [15:0]                    sample_q,
  output logic                           record_enable,
  input  logic [REC_WORD_ADDR_W:0]       rec_wptr,
  input  logic [REC_WORD_ADDR_W-1:0]     rec_word_gray,
  input  logic                           rec_active,

  // REPLAY
  output logic [REC_WORD_ADDR_W-1:0]     replay_wptr_gray,
  output logic                           replay_rec_active,
  output logic                           replay_start,
  output logic [REC_BEAT_ADDR_W-1:0]     replay_start_beat,
  output logic [REC_BEAT_ADDR_W:0]       replay_length,
  input  logic                           replay_busy,
  input  logic                           replay_overran,
  input  logic [15:0]                    replay_overrun_count,

  // BANKS
  output logic [BANKS-1:0]               bb_valid,
  output logic [BANKS-1:0][FFT_LOG2-1:0] bb_index,
  output logic [BANKS-1:0][31:0]         bb_data,
  output logic [BANKS-1:0]               bb_swap,
  output logic [BANKS-1:0]               cfg_valid,
  output logic [BANKS-1:0][2:0]          cfg_addr,
  output logic [BANKS-1:0][31:0]         cfg_data,

  // MERGE, TRACKER AND REPORT
  output logic                           block_start,
  output logic [BANKS-1:0]               block_mask,
  output logic [15:0]                    threshold,
  output logic [31:0]                    q_noise,
  output logic [31:0]                    r_noise,
  output logic [31:0]                    p_max,
  input  logic [15:0]                    report_drops,
  input  logic [31:0]                    block_seq,
  input  logic [31:0]                    trk_freq,
  input  logic [31:0]                    trk_rate,
  input  logic [31:0]                    trk_accel,

  // AHB-LITE SLAVE
  input  logic                           ahb_hsel,
  input  logic [11:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [2:0]                     ahb_hsize,
  input  logic [31:0]                    ahb_hwdata,
  input  logic                           ahb_hready,
  output logic                           ahb_hreadyout,
  output logic [31:0]                    ahb_hrdata,
  output logic                           ahb_hresp
);

  // RESETS AND CROSSINGS
  logic       fe_rst_n;
  logic       dsp_quiet_rst_n;
  logic       fe_quiet_rst_n;
  logic       rp_quiet_rst_n;
  logic       ahb_quiet_rst_n;
  logic       dsp_live;
  logic       fe_live;
  logic [2:0] domain_reset;
  logic       fifo_fe_run;
  logic       fifo_fe_clear;
  logic       fifo_dsp_run;
  logic       fifo_dsp_clear;
  logic [2:0] reg_ahb_run;
  logic [2:0] reg_ahb_clear;
  logic       reg_dsp_run;
  logic       reg_dsp_clear;
  logic       reg_fe_run;
  logic       reg_fe_clear;
  logic       reg_rp_run;
  logic       reg_rp_clear;
  logic       rec_rp_run;
  logic       rec_rp_clear;

  tsr_reset_control u_reset_control (
    .clk_dsp(clk_dsp),
    .clk_fe(clk_fe),
    .clk_rp(clk_rp),
    .hclk(hclk),
    .scan_mode(scan_mode),
    .rst_dsp_n(rst_dsp_n),
    .rst_fe_n(rst_fe_n),
    .rst_rp_n(rst_rp_n),
    .hresetn(hresetn),
    .dsp_rst_n(dsp_rst_n),
    .fe_rst_n(fe_rst_n),
    .rp_rst_n(rp_rst_n),
    .dsp_quiet_rst_n(dsp_quiet_rst_n),
    .fe_quiet_rst_n(fe_quiet_rst_n),
    .rp_quiet_rst_n(rp_quiet_rst_n),
    .ahb_quiet_rst_n(ahb_quiet_rst_n),
    .dsp_live(dsp_live),
    .fe_live(fe_live),
    .domain_reset(domain_reset),
    .fifo_fe_run(fifo_fe_run),
    .fifo_fe_clear(fifo_fe_clear),
    .fifo_dsp_run(fifo_dsp_run),
    .fifo_dsp_clear(fifo_dsp_clear),
    .reg_ahb_run(reg_ahb_run),
    .reg_ahb_clear(reg_ahb_clear),
    .reg_dsp_run(reg_dsp_run),
    .reg_dsp_clear(reg_dsp_clear),
    .reg_fe_run(reg_fe_run),
    .reg_fe_clear(reg_fe_clear),
    .reg_rp_run(reg_rp_run),
    .reg_rp_clear(reg_rp_clear),
    .rec_fe_restart(rec_restart),
    .rec_fe_restart_keep(rec_restart_keep),
    .rec_rp_run(rec_rp_run),
    .rec_rp_clear(rec_rp_clear)
  );

  // The writer feeds the pointer crossing, so only the quiet reset clears it
  // asynchronously.
  assign rec_rst_n = fe_quiet_rst_n;

  // AHB SLAVE AND HCLK REGISTERS
  logic [9:0]       local_addr;
  logic [31:0]      local_rdata;
  logic [2:0]       req;
  logic [2:0]       ack;
  logic [2:0][31:0] far_rdata;
  logic [9:0]       held_addr;
  logic             held_write;
  logic [31:0]      held_wdata;

  tsr_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .quiet_rst_n(ahb_quiet_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp),
    .local_addr(local_addr),
    .local_rdata(local_rdata),
    .domain_reset(domain_reset),
    .link_run(reg_ahb_run),
    .link_clear(reg_ahb_clear),
    .req(req),
    .ack(ack),
    .far_rdata(far_rdata),
    .held_addr(held_addr),
    .held_write(held_write),
    .held_wdata(held_wdata)
  );

  tsr_registers_hclk u_registers_hclk (
    .addr(local_addr),
    .domain_reset(domain_reset),
    .rdata(local_rdata)
  );

  // CLK_DSP REGISTERS
  logic                          dsp_access;
  logic [31:0]                   dsp_rdata;
  logic [BANKS-1:0]              enable_mask;
  logic [BANKS-1:0]              cfg_req_valid;
  logic [2:0]                    cfg_req_addr;
  logic [31:0]                   cfg_req_data;
  logic [BANKS-1:0][31:0]        pending_base;
  logic [BANKS-1:0][31:0]        pending_step;
  logic [BANKS-1:0][COUNT_W-1:0] pending_count;
  logic [BANKS-1:0][31:0]        set_block;
  logic                          block_last;

  tsr_register_port u_register_port_dsp (
    .clk(clk_dsp),
    .quiet_rst_n(dsp_quiet_rst_n),
    .clear(reg_dsp_clear),
    .run(reg_dsp_run),
    .req(req[0]),
    .ack(ack[0]),
    .access(dsp_access),
    .rdata(dsp_rdata),
    .held_rdata(far_rdata[0])
  );

  tsr_registers_dsp u_registers_dsp (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .access(dsp_access),
    .write(held_write),
    .addr(held_addr),
    .wdata(held_wdata),
    .rdata(dsp_rdata),
    .enable_mask(enable_mask),
    .threshold(threshold),
    .q_noise(q_noise),
    .r_noise(r_noise),
    .p_max(p_max),
    .report_drops(report_drops),
    .block_seq(block_seq),
    .trk_freq(trk_freq),
    .trk_rate(trk_rate),
    .trk_accel(trk_accel),
    .pending_base(pending_base),
    .pending_step(pending_step),
    .pending_count(pending_count),
    .set_block(set_block)
  );

  tsr_config_sequencer u_config_sequencer (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .access(dsp_access),
    .write(held_write),
    .addr(held_addr),
    .wdata(held_wdata),
    .block_last(block_last),
    .cfg_valid(cfg_req_valid),
    .cfg_addr(cfg_req_addr),
    .cfg_data(cfg_req_data),
    .pending_base(pending_base),
    .pending_step(pending_step),
    .pending_count(pending_count),
    .set_block(set_block)
  );

  // CLK_FE REGISTERS
  logic        fe_access;
  logic [31:0] fe_rdata;

  tsr_register_port u_register_port_fe (
    .clk(clk_fe),
    .quiet_rst_n(fe_quiet_rst_n),
    .clear(reg_fe_clear),
    .run(reg_fe_run),
    .req(req[1]),
    .ack(ack[1]),
    .access(fe_access),
    .rdata(fe_rdata),
    .held_rdata(far_rdata[1])
  );

  tsr_registers_fe u_registers_fe (
    .clk(clk_fe),
    .quiet_rst_n(fe_quiet_rst_n),
    .live(fe_live),
    .access(fe_access),
    .write(held_write),
    .addr(held_addr[0]),
    .wdata(held_wdata),
    .rdata(fe_rdata),
    .record_enable(record_enable),
    .rec_wptr(rec_wptr)
  );

  // CLK_RP REGISTERS
  logic        rp_access;
  logic [31:0] rp_rdata;

  tsr_register_port u_register_port_rp (
    .clk(clk_rp),
    .quiet_rst_n(rp_quiet_rst_n),
    .clear(reg_rp_clear),
    .run(reg_rp_run),
    .req(req[2]),
    .ack(ack[2]),
    .access(rp_access),
    .rdata(rp_rdata),
    .held_rdata(far_rdata[2])
  );

  tsr_registers_rp u_registers_rp (
    .clk(clk_rp),
    .rst_n(rp_rst_n),
    .access(rp_access),
    .write(held_write),
    .addr(held_addr[1:0]),
    .wdata(held_wdata),
    .rdata(rp_rdata),
    .start_beat(replay_start_beat),
    .length(replay_length),
    .start(replay_start),
    .busy(replay_busy),
    .overran(replay_overran),
    .overrun_count(replay_overrun_count)
  );

  // RECORDER POINTER IN CLK_RP
  tsr_recorder_link u_recorder_link (
    .clk(clk_rp),
    .quiet_rst_n(rp_quiet_rst_n),
    .run(rec_rp_run),
    .clear(rec_rp_clear),
    .word_gray(rec_word_gray),
    .active(rec_active),
    .wptr_gray(replay_wptr_gray),
    .rec_active(replay_rec_active)
  );

  // SAMPLE INPUT AND FIFO
  logic        fifo_valid;
  logic [31:0] fifo_data;

  tsr_sample_input u_sample_input (
    .clk(clk_fe),
    .quiet_rst_n(fe_quiet_rst_n),
    .domain_rst_n(fe_rst_n),
    .live(fe_live),
    .fe_valid(fe_valid),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q)
  );

  tsr_sample_fifo u_sample_fifo (
    .wr_clk(clk_fe),
    .wr_rst_n(fe_quiet_rst_n),
    .wr_clear(fifo_fe_clear),
    .wr_run(fifo_fe_run),
    .push(sample_valid),
    .wr_data({sample_i, sample_q}),
    .rd_clk(clk_dsp),
    .rd_rst_n(dsp_quiet_rst_n),
    .rd_clear(fifo_dsp_clear),
    .rd_run(fifo_dsp_run),
    .rd_valid(fifo_valid),
    .rd_data(fifo_data)
  );

  // BROADCAST
  tsr_broadcast u_broadcast (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .live(dsp_live),
    .restart(fifo_dsp_clear),
    .sample_valid(fifo_valid),
    .sample_data(fifo_data),
    .enable_mask(enable_mask),
    .cfg_req_valid(cfg_req_valid),
    .cfg_req_addr(cfg_req_addr),
    .cfg_req_data(cfg_req_data),
    .bb_valid(bb_valid),
    .bb_index(bb_index),
    .bb_data(bb_data),
    .bb_swap(bb_swap),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .block_start(block_start),
    .block_last(block_last),
    .block_mask(block_mask)
  );

endmodule
