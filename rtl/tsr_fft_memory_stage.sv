// First FFT stage, whose delay of N/2 samples is kept in a two-port SRAM.
module tsr_fft_memory_stage
  import tsr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic [FFT_LOG2-1:0]        in_index,
  input  logic signed [FFT_IN_W-1:0] in_re,
  input  logic signed [FFT_IN_W-1:0] in_im,
  output logic                       out_valid,
  output logic [FFT_LOG2-1:0]        out_index,
  output logic signed [FFT_IN_W:0]   out_re,
  output logic signed [FFT_IN_W:0]   out_im
);

  localparam int DELAY = FFT_LEN / 2;
  localparam int DEPTH = (FFT_LEN < 256) ? 256 : FFT_LEN;
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int HALF_W = 16;
  localparam int WORD_W = FFT_IN_W + 1;

  // The read runs ahead of its use by the macro's read-data register and the read register.
  localparam int LOOP_REGISTERS = 2;
  localparam logic [ADDR_W-1:0] READ_START = ADDR_W'(DEPTH - DELAY + LOOP_REGISTERS);

  logic                     second_half;
  logic [ADDR_W-1:0]        write_address;
  logic [ADDR_W-1:0]        read_address;
  logic [31:0]              write_word;
  logic [31:0]              read_word;
  logic signed [WORD_W-1:0] delayed_re;
  logic signed [WORD_W-1:0] delayed_im;
  logic signed [WORD_W-1:0] result_re;
  logic signed [WORD_W-1:0] result_im;
  logic signed [WORD_W-1:0] feedback_re;
  logic signed [WORD_W-1:0] feedback_im;

  assign second_half = in_index[FFT_LOG2 - 1];

  // BUTTERFLY
  tsr_fft_butterfly #(
    .IN_W(FFT_IN_W)
  ) u_butterfly (
    .second_half(second_half),
    .rotate(1'b0),
    .delayed_re(delayed_re),
    .delayed_im(delayed_im),
    .in_re(in_re),
    .in_im(in_im),
    .out_re(result_re),
    .out_im(result_im),
    .feedback_re(feedback_re),
    .feedback_im(feedback_im)
  );

  // DELAY MEMORY
  assign write_word = {(HALF_W - WORD_W)'(0), feedback_re, (HALF_W - WORD_W)'(0), feedback_im};

  tsr_sram_2p #(
    .DEPTH(DEPTH)
  ) u_delay (
    .wr_clk(clk),
    .wr_en(in_valid),
    .wr_addr(write_address),
    .wr_data(write_word),
    .rd_clk(clk),
    .rd_en(in_valid),
    .rd_addr(read_address),
    .rd_data(read_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= READ_START;
    end else if (in_valid) begin
      write_address <= write_address + 1'b1;
      read_address <= read_address + 1'b1;
    end
  end

  // READ REGISTER AND OUTPUT DATA
  always_ff @(posedge clk) begin
    if (in_valid) begin
      delayed_re <= read_word[HALF_W +: WORD_W];
      delayed_im <= read_word[0 +: WORD_W];
      out_re <= result_re;
      out_im <= result_im;
    end
  end

  // VALID AND INDEX
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_index <= in_index ^ FFT_LOG2'(DELAY);
      end
    end
  end

endmodule
