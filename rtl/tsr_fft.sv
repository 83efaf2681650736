// Radix-2^2 single-path delay-feedback FFT of a bank, driven by the pushed samples.
module tsr_fft
  import tsr_pkg::*;
#(
  parameter int TAG_W = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic [TAG_W-1:0]            in_tag,
  input  logic signed [FFT_IN_W-1:0]  in_re,
  input  logic signed [FFT_IN_W-1:0]  in_im,
  output logic                        out_valid,
  output logic                        out_first,
  output logic [TAG_W-1:0]            out_tag,
  output logic [FFT_LOG2-1:0]         out_bin,
  output logic signed [FFT_OUT_W-1:0] out_re,
  output logic signed [FFT_OUT_W-1:0] out_im
);

  // Words after stage s and its rotator: one bit a stage, and the guard bit from the first rotator on.
  function automatic int link_width(int s);
    return (s == 0) ? FFT_IN_W : FFT_IN_W + s + ((s >= 2) ? 1 : 0);
  endfunction

  localparam int ROTATORS = (FFT_LOG2 - 1) / 2;
  localparam int REGISTERS = 1 + FFT_LOG2 + 3 * ROTATORS;
  localparam int SETTLE_W = $clog2(REGISTERS - 1);
  localparam logic [SETTLE_W-1:0] SETTLED = SETTLE_W'(REGISTERS - 2);
  localparam logic [FFT_LOG2-1:0] LAST_INDEX = '1;
  localparam logic [FFT_LOG2-1:0] OUTPUT_ZERO = FFT_LOG2'(1);  // last stage input index of output 0

  logic                       input_valid;
  logic [FFT_LOG2-1:0]        input_index;
  logic signed [FFT_IN_W-1:0] input_re;
  logic signed [FFT_IN_W-1:0] input_im;
  logic [FFT_LOG2-1:0]        push_index;
  logic                       frame_end;
  logic                       started;
  logic                       armed;
  logic [SETTLE_W-1:0]        settle;
  logic                       live;
  logic [TAG_W-1:0]           tag_current;
  logic [TAG_W-1:0]           tag_done;
  logic                       last_valid;
  logic [FFT_LOG2-1:0]        last_index;
  logic                       output_zero;

  // INPUT REGISTER
  assign push_index = in_first ? '0 : input_index + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_index <= '0;
    end else begin
      input_valid <= in_valid;
      if (in_valid) begin
        input_index <= push_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_re <= in_re;
      input_im <= in_im;
    end
  end

  // FRAME TRACKING
  // Output 0 of the first frame is formed by that frame's last push and reaches the last stage
  // REGISTERS - 1 cycles later; earlier waves carry what the pipeline held before reset.
  assign frame_end = in_valid & (started | in_first) & (push_index == LAST_INDEX);
  assign live = armed & (settle == SETTLED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      armed <= 1'b0;
      settle <= '0;
    end else begin
      if (in_valid & in_first) begin
        started <= 1'b1;
      end
      if (frame_end) begin
        armed <= 1'b1;
      end
      if (armed & (settle != SETTLED)) begin
        settle <= settle + 1'b1;
      end
    end
  end

  // TAGS
  // A frame's tag is set aside at its last push, since the next frame's tag can come before it leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_current <= '0;
      tag_done <= '0;
    end else begin
      if (in_valid & in_first) begin
        tag_current <= in_tag;
      end
      if (frame_end) begin
        tag_done <= tag_current;
      end
    end
  end

  // STAGES
  for (genvar s = 1; s <= FFT_LOG2; s++) begin : g_stage
    localparam int IN_W = link_width(s - 1);
    localparam int OUT_W = link_width(s);

    logic                    feed_valid;
    logic [FFT_LOG2-1:0]     feed_index;
    logic signed [IN_W-1:0]  feed_re;
    logic signed [IN_W-1:0]  feed_im;
    logic                    stage_valid;
    logic [FFT_LOG2-1:0]     stage_index;
    logic signed [IN_W:0]    stage_re;
    logic signed [IN_W:0]    stage_im;
    logic                    link_valid;
    logic [FFT_LOG2-1:0]     link_index;
    logic signed [OUT_W-1:0] link_re;
    logic signed [OUT_W-1:0] link_im;

    if (s == 1) begin : g_memory
      assign feed_valid = input_valid;
      assign feed_index = input_index;
      assign feed_re = input_re;
      assign feed_im = input_im;

      tsr_fft_memory_stage u_stage (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(feed_valid),
        .in_index(feed_index),
        .in_re(feed_re),
        .in_im(feed_im),
        .out_valid(stage_valid),
        .out_index(stage_index),
        .out_re(stage_re),
        .out_im(stage_im)
      );
    end else begin : g_flops
      assign feed_valid = g_stage[s - 1].link_valid;
      assign feed_index = g_stage[s - 1].link_index;
      assign feed_re = g_stage[s - 1].link_re;
      assign feed_im = g_stage[s - 1].link_im;

      tsr_fft_stage #(
        .IN_W(IN_W),
        .DELAY(FFT_LEN >> s),
        .ROTATE(s % 2 == 0)
      ) u_stage (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(feed_valid),
        .in_index(feed_index),
        .in_re(feed_re),
        .in_im(feed_im),
        .out_valid(stage_valid),
        .out_index(stage_index),
        .out_re(stage_re),
        .out_im(stage_im)
      );
    end

    if (s % 2 == 0 && s < FFT_LOG2) begin : g_rotator
      tsr_fft_rotator #(
        .IN_W(IN_W + 1),
        .OUT_W(OUT_W),
        .SUB_LOG2(FFT_LOG2 - s + 2)
      ) u_rotator (
        .clk(clk),
        .rst_n(rst_n),
        .ahead_valid(g_stage[s - 1].feed_valid),
        .ahead_index(g_stage[s - 1].feed_index),
        .lookup_valid(feed_valid),
        .in_valid(stage_valid),
        .in_index(stage_index),
        .in_re(stage_re),
        .in_im(stage_im),
        .out_valid(link_valid),
        .out_index(link_index),
        .out_re(link_re),
        .out_im(link_im)
      );
    end else begin : g_direct
      assign link_valid = stage_valid;
      assign link_index = stage_index;
      assign link_re = stage_re;
      assign link_im = stage_im;
    end
  end

  // OUTPUTS
  assign last_valid = g_stage[FFT_LOG2].feed_valid;
  assign last_index = g_stage[FFT_LOG2].feed_index;
  assign output_zero = last_valid & live & (last_index == OUTPUT_ZERO);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= last_valid & live;
      out_first <= output_zero;
      if (output_zero) begin
        out_tag <= tag_done;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < FFT_LOG2; b++) begin
      out_bin[b] = g_stage[FFT_LOG2].link_index[FFT_LOG2 - 1 - b];
    end
  end

  assign out_re = g_stage[FFT_LOG2].link_re;
  assign out_im = g_stage[FFT_LOG2].link_im;

endmodule
