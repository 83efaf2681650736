// One search bank: block buffer, hypothesis sequencer, dechirp, FFT, peak and mean.
module tsr_bank
  import tsr_pkg::*;
(
  input  logic                clk_dsp,
  input  logic                rst_dsp_n,

  // BROADCAST IN
  input  logic                bb_valid,
  input  logic [FFT_LOG2-1:0] bb_index,
  input  logic [31:0]         bb_data,           // I in [31:16], Q in [15:0]
  input  logic                bb_swap,

  // CONFIGURATION IN
  input  logic                cfg_valid,
  input  logic [2:0]          cfg_addr,
  input  logic [31:0]         cfg_data,

  // RESULT OUT
  output logic                res_valid,
  output logic                res_last,
  output logic                res_overrun,
  output logic [HYP_W-1:0]    res_hyp,
  output logic [FFT_LOG2-1:0] res_bin,
  output logic [31:0]         res_peak,
  output logic [31:0]         res_mean,

  // SCAN
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  localparam int PHASE_W = 10;
  localparam int TAG_W = HYP_W + 2;
  localparam int STREAM_DELAY = 6;                // buffer read 2, rotator 2, requantizer 2

  // RESET
  // The bank releases its reset on its own clock tree, so recovery is timed
  // inside the level and not across the difference in insertion delay
  logic bank_rst_n;

  tsr_reset_sync u_reset_sync (
    .clk(clk_dsp),
    .rst_n_in(rst_dsp_n),
    .scan_mode(scan_mode),
    .rst_n_out(bank_rst_n)
  );

  // INPUT STAGE
  logic                        sample_valid;
  logic [FFT_LOG2-1:0]         sample_index;
  logic [31:0]                 sample_data;
  logic                        sample_swap;
  logic                        write_valid;
  logic [2:0]                  write_addr;
  logic [31:0]                 write_data;

  tsr_bank_input u_input (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(bank_rst_n),
    .bb_valid(bb_valid),
    .bb_index(bb_index),
    .bb_data(bb_data),
    .bb_swap(bb_swap),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .sample_valid(sample_valid),
    .sample_index(sample_index),
    .sample_data(sample_data),
    .sample_swap(sample_swap),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  // REGISTERS
  logic [31:0]                 active_base;
  logic [31:0]                 active_step;
  logic [COUNT_W-1:0]          active_count;
  logic [SHIFT_W-1:0]          active_shift;

  tsr_bank_registers u_registers (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(bank_rst_n),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .swap(sample_swap),
    .active_base(active_base),
    .active_step(active_step),
    .active_count(active_count),
    .active_shift(active_shift)
  );

  // BLOCK BUFFER
  logic                        fill_half;
  logic                        read_enable;
  logic                        read_half;
  logic [FFT_LOG2-1:0]         read_index;
  logic [31:0]                 read_data;

  tsr_bank_buffer u_buffer (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(bank_rst_n),
    .sample_valid(sample_valid),
    .sample_index(sample_index),
    .sample_data(sample_data),
    .sample_swap(sample_swap),
    .fill_half(fill_half),
    .read_enable(read_enable),
    .read_half(read_half),
    .read_index(read_index),
    .read_data(read_data)
  );

  // SEQUENCER
  logic                        reading;
  logic                        stream_first;
  logic                        blank;
  logic [31:0]                 rate;
  logic [SHIFT_W-1:0]          block_shift;
  logic [TAG_W-1:0]            frame_tag;
  logic                        null_result;
  logic                        last_start;
  logic                        cut;
  logic [HYP_W-1:0]            cut_hyp;

  tsr_bank_sequencer #(
    .TAG_W(TAG_W)
  ) u_sequencer (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(bank_rst_n),
    .swap(sample_swap),
    .fill_half(fill_half),
    .active_base(active_base),
    .active_step(active_step),
    .active_count(active_count),
    .active_shift(active_shift),
    .read_enable(read_enable),
    .read_half(read_half),
    .read_index(read_index),
    .reading(reading),
    .stream_first(stream_first),
    .blank(blank),
    .rate(rate),
    .block_shift(block_shift),
    .frame_tag(frame_tag),
    .null_result(null_result),
    .last_start(last_start),
    .cut(cut),
    .cut_hyp(cut_hyp)
  );

  // DECHIRP
  logic [PHASE_W-1:0]          phase;
  logic signed [11:0]          sine;
  logic signed [11:0]          cosine;
  logic signed [27:0]          rotated_x;
  logic signed [27:0]          rotated_y;
  logic signed [FFT_IN_W-1:0]  push_re;
  logic signed [FFT_IN_W-1:0]  push_im;

  tsr_bank_nco #(
    .PHASE_W(PHASE_W)
  ) u_nco (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(bank_rst_n),
    .advance(reading),
    .rate(rate),
    .phase(phase)
  );

  tsr_bank_sine u_sine (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(bank_rst_n),
    .phase(phase),
    .blank(blank),
    .sine(sine),
    .cosine(cosine)
  );

  tsr_bank_rotator u_rotator (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(bank_rst_n),
    .sample(read_data),
    .sine(sine),
    .cosine(cosine),
    .x(rotated_x),
    .y(rotated_y)
  );

  tsr_bank_requantizer u_requantizer (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(bank_rst_n),
    .x(rotated_x),
    .y(rotated_y),
    .shift(block_shift),
    .re(push_re),
    .im(push_im)
  );

  // STREAM ALIGNMENT
  // The tag and the blank flag are held for the whole frame by the sequencer,
  // so only the push strobes travel with the samples.
  logic [STREAM_DELAY-1:0]     valid_delay;
  logic [STREAM_DELAY-1:0]     first_delay;

  always_ff @(posedge clk_dsp or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[STREAM_DELAY-2:0], reading};
      first_delay <= {first_delay[STREAM_DELAY-2:0], stream_first};
    end
  end

  // FFT
  logic                        bin_valid;
  logic                        bin_first;
  logic [TAG_W-1:0]            bin_tag;
  logic [FFT_LOG2-1:0]         bin_index;
  logic signed [FFT_OUT_W-1:0] bin_re;
  logic signed [FFT_OUT_W-1:0] bin_im;

  tsr_fft #(
    .TAG_W(TAG_W)
  ) u_fft (
    .clk(clk_dsp),
    .rst_n(bank_rst_n),
    .scan_en(scan_en),
    .in_valid(valid_delay[STREAM_DELAY-1]),
    .in_first(first_delay[STREAM_DELAY-1]),
    .in_tag(frame_tag),
    .in_re(push_re),
    .in_im(push_im),
    .out_valid(bin_valid),
    .out_first(bin_first),
    .out_tag(bin_tag),
    .out_bin(bin_index),
    .out_re(bin_re),
    .out_im(bin_im)
  );

  // PEAK AND MEAN
  logic                        done;
  logic [TAG_W-1:0]            done_tag;
  logic [31:0]                 peak;
  logic [FFT_LOG2-1:0]         peak_bin;
  logic [31:0]                 mean;

  tsr_bank_peak #(
    .TAG_W(TAG_W)
  ) u_peak (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(bank_rst_n),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_tag(bin_tag),
    .bin_index(bin_index),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .done(done),
    .done_tag(done_tag),
    .peak(peak),
    .peak_bin(peak_bin),
    .mean(mean)
  );

  // RESULT
  tsr_bank_result #(
    .TAG_W(TAG_W)
  ) u_result (
    .clk_dsp(clk_dsp),
    .rst_dsp_n(bank_rst_n),
    .done(done),
    .done_tag(done_tag),
    .peak(peak),
    .peak_bin(peak_bin),
    .mean(mean),
    .null_result(null_result),
    .last_start(last_start),
    .cut(cut),
    .cut_hyp(cut_hyp),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_overrun(res_overrun),
    .res_hyp(res_hyp),
    .res_bin(res_bin),
    .res_peak(res_peak),
    .res_mean(res_mean)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
