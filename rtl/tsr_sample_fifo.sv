// Eight-word sample FIFO from clk_fe into clk_dsp with Gray-coded pointers.
module tsr_sample_fifo (
  // WRITE SIDE
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        wr_run,
  input  logic        push,
  input  logic [31:0] wr_data,

  // READ SIDE
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        rd_run,
  output logic        rd_valid,             // head word taken in this cycle
  output logic [31:0] rd_data
);

  logic [31:0] words [8];
  logic [3:0]  wr_bin;
  logic [3:0]  wr_bin_next;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_wr;
  logic        full;
  logic        write;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_bin_next;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_rd;
  logic        empty;

  // WRITE POINTER
  tsr_sync #(
    .WIDTH(4)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_wr)
  );

  assign full = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign write = push & wr_run & !full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      words[wr_bin[2:0]] <= wr_data;
    end
  end

  // READ POINTER
  tsr_sync #(
    .WIDTH(4)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_rd)
  );

  assign empty = (rd_gray == wr_gray_rd);
  assign rd_valid = !empty & rd_run;
  assign rd_data = words[rd_bin[2:0]];
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_valid) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
