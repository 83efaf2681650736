// Domain resets, their in-reset state in hclk and the reset sequence of every crossing.
module tsr_reset_control (
  input  logic       clk_dsp,
  input  logic       clk_fe,
  input  logic       clk_rp,
  input  logic       hclk,
  input  logic       scan_mode,
  input  logic       rst_dsp_n,
  input  logic       rst_fe_n,
  input  logic       rst_rp_n,
  input  logic       hresetn,

  // DOMAIN RESETS
  output logic       dsp_rst_n,
  output logic       fe_rst_n,
  output logic       rp_rst_n,
  output logic       dsp_quiet_rst_n,
  output logic       fe_quiet_rst_n,
  output logic       rp_quiet_rst_n,
  output logic       ahb_quiet_rst_n,
  output logic       dsp_live,
  output logic       fe_live,
  output logic [2:0] domain_reset,         // in hclk: rp, fe, dsp in reset

  // SAMPLE FIFO
  output logic       fifo_fe_run,
  output logic       fifo_fe_clear,
  output logic       fifo_dsp_run,
  output logic       fifo_dsp_clear,

  // REGISTER HANDSHAKES (rp, fe, dsp)
  output logic [2:0] reg_ahb_run,
  output logic [2:0] reg_ahb_clear,
  output logic       reg_dsp_run,
  output logic       reg_dsp_clear,
  output logic       reg_fe_run,
  output logic       reg_fe_clear,
  output logic       reg_rp_run,
  output logic       reg_rp_clear,

  // RECORDER POINTER
  output logic       rec_fe_restart,
  output logic       rec_fe_restart_keep,  // a reset of the other side alone: the writer keeps its waiting sample
  output logic       rec_rp_run,
  output logic       rec_rp_clear
);

  logic       any_rst_n;
  logic       ahb_live;
  logic       rp_live;
  logic [2:0] domain_live;
  logic [2:0] domain_live_ahb;

  // DOMAIN RESETS
  tsr_reset_sync u_reset_sync_dsp (
    .clk(clk_dsp),
    .rst_n_in(rst_dsp_n),
    .scan_mode(scan_mode),
    .rst_n_out(dsp_rst_n)
  );

  tsr_reset_sync u_reset_sync_fe (
    .clk(clk_fe),
    .rst_n_in(rst_fe_n),
    .scan_mode(scan_mode),
    .rst_n_out(fe_rst_n)
  );

  tsr_reset_sync u_reset_sync_rp (
    .clk(clk_rp),
    .rst_n_in(rst_rp_n),
    .scan_mode(scan_mode),
    .rst_n_out(rp_rst_n)
  );

  // QUIET RESETS
  // Crossing registers are cleared asynchronously only while every domain is
  // in reset, when no logic can be reading them. Otherwise the sequence below
  // clears them synchronously.
  assign any_rst_n = rst_dsp_n | rst_fe_n | rst_rp_n | hresetn;

  tsr_reset_sync u_reset_sync_quiet_dsp (
    .clk(clk_dsp),
    .rst_n_in(any_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(dsp_quiet_rst_n)
  );

  tsr_reset_sync u_reset_sync_quiet_fe (
    .clk(clk_fe),
    .rst_n_in(any_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(fe_quiet_rst_n)
  );

  tsr_reset_sync u_reset_sync_quiet_rp (
    .clk(clk_rp),
    .rst_n_in(any_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rp_quiet_rst_n)
  );

  tsr_reset_sync u_reset_sync_quiet_ahb (
    .clk(hclk),
    .rst_n_in(any_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ahb_quiet_rst_n)
  );

  // LIVE FLAGS
  // Each domain's reset, seen as a level in its own clock, so that logic
  // feeding a crossing stops at a clock edge.
  tsr_sync u_live_dsp (
    .clk(clk_dsp),
    .rst_n(dsp_quiet_rst_n),
    .d(dsp_rst_n),
    .q(dsp_live)
  );

  tsr_sync u_live_fe (
    .clk(clk_fe),
    .rst_n(fe_quiet_rst_n),
    .d(fe_rst_n),
    .q(fe_live)
  );

  tsr_sync u_live_rp (
    .clk(clk_rp),
    .rst_n(rp_quiet_rst_n),
    .d(rp_rst_n),
    .q(rp_live)
  );

  tsr_sync u_live_ahb (
    .clk(hclk),
    .rst_n(ahb_quiet_rst_n),
    .d(hresetn),
    .q(ahb_live)
  );

  // IN-RESET STATE IN HCLK
  assign domain_live = {rp_rst_n, fe_rst_n, dsp_rst_n};

  tsr_sync #(
    .WIDTH(3)
  ) u_domain_live_ahb (
    .clk(hclk),
    .rst_n(ahb_quiet_rst_n),
    .d(domain_live),
    .q(domain_live_ahb)
  );

  assign domain_reset = ~domain_live_ahb;

  // SAMPLE FIFO, FE TO DSP
  logic [1:0] fifo_fe_state;
  logic [1:0] fifo_dsp_state;

  tsr_crossing_side u_fifo_fe (
    .clk(clk_fe),
    .quiet_rst_n(fe_quiet_rst_n),
    .live(fe_live),
    .far_state(fifo_dsp_state),
    .state(fifo_fe_state),
    .run(fifo_fe_run),
    .clear(fifo_fe_clear),
    .clear_start(),
    .own_reset()
  );

  tsr_crossing_side u_fifo_dsp (
    .clk(clk_dsp),
    .quiet_rst_n(dsp_quiet_rst_n),
    .live(dsp_live),
    .far_state(fifo_fe_state),
    .state(fifo_dsp_state),
    .run(fifo_dsp_run),
    .clear(fifo_dsp_clear),
    .clear_start(),
    .own_reset()
  );

  // REGISTER HANDSHAKE, HCLK TO DSP
  logic [1:0] reg_ahb_dsp_state;
  logic [1:0] reg_dsp_state;

  tsr_crossing_side u_reg_ahb_dsp (
    .clk(hclk),
    .quiet_rst_n(ahb_quiet_rst_n),
    .live(ahb_live),
    .far_state(reg_dsp_state),
    .state(reg_ahb_dsp_state),
    .run(reg_ahb_run[0]),
    .clear(reg_ahb_clear[0]),
    .clear_start(),
    .own_reset()
  );

  tsr_crossing_side u_reg_dsp (
    .clk(clk_dsp),
    .quiet_rst_n(dsp_quiet_rst_n),
    .live(dsp_live),
    .far_state(reg_ahb_dsp_state),
    .state(reg_dsp_state),
    .run(reg_dsp_run),
    .clear(reg_dsp_clear),
    .clear_start(),
    .own_reset()
  );

  // REGISTER HANDSHAKE, HCLK TO FE
  logic [1:0] reg_ahb_fe_state;
  logic [1:0] reg_fe_state;

  tsr_crossing_side u_reg_ahb_fe (
    .clk(hclk),
    .quiet_rst_n(ahb_quiet_rst_n),
    .live(ahb_live),
    .far_state(reg_fe_state),
    .state(reg_ahb_fe_state),
    .run(reg_ahb_run[1]),
    .clear(reg_ahb_clear[1]),
    .clear_start(),
    .own_reset()
  );

  tsr_crossing_side u_reg_fe (
    .clk(clk_fe),
    .quiet_rst_n(fe_quiet_rst_n),
    .live(fe_live),
    .far_state(reg_ahb_fe_state),
    .state(reg_fe_state),
    .run(reg_fe_run),
    .clear(reg_fe_clear),
    .clear_start(),
    .own_reset()
  );

  // REGISTER HANDSHAKE, HCLK TO RP
  logic [1:0] reg_ahb_rp_state;
  logic [1:0] reg_rp_state;

  tsr_crossing_side u_reg_ahb_rp (
    .clk(hclk),
    .quiet_rst_n(ahb_quiet_rst_n),
    .live(ahb_live),
    .far_state(reg_rp_state),
    .state(reg_ahb_rp_state),
    .run(reg_ahb_run[2]),
    .clear(reg_ahb_clear[2]),
    .clear_start(),
    .own_reset()
  );

  tsr_crossing_side u_reg_rp (
    .clk(clk_rp),
    .quiet_rst_n(rp_quiet_rst_n),
    .live(rp_live),
    .far_state(reg_ahb_rp_state),
    .state(reg_rp_state),
    .run(reg_rp_run),
    .clear(reg_rp_clear),
    .clear_start(),
    .own_reset()
  );

  // RECORDER POINTER, FE TO RP
  // The writer keeps taking samples through the sequence and clears only its
  // pointers, at the clk_fe edge that ends the first cycle of clear, and at
  // every edge of clear while clk_fe is in reset. At a clear that no reset of
  // clk_fe takes part in, an even sample waiting for its partner is kept. The
  // replay side does not read the pointer while this side is in clear.
  logic [1:0] rec_fe_state;
  logic       rec_fe_own_reset;
  logic [1:0] rec_rp_state;

  tsr_crossing_side u_rec_fe (
    .clk(clk_fe),
    .quiet_rst_n(fe_quiet_rst_n),
    .live(fe_live),
    .far_state(rec_rp_state),
    .state(rec_fe_state),
    .run(),
    .clear(),
    .clear_start(rec_fe_restart),
    .own_reset(rec_fe_own_reset)
  );
  assign rec_fe_restart_keep = !rec_fe_own_reset;

  tsr_crossing_side u_rec_rp (
    .clk(clk_rp),
    .quiet_rst_n(rp_quiet_rst_n),
    .live(rp_live),
    .far_state(rec_fe_state),
    .state(rec_rp_state),
    .run(rec_rp_run),
    .clear(rec_rp_clear),
    .clear_start(),
    .own_reset()
  );

endmodule
