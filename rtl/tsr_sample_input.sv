// West-edge sample registers on clk_fe.
module tsr_sample_input (
  input  logic        clk,
  input  logic        quiet_rst_n,
  input  logic        live,
  input  logic        fe_valid,
  input  logic [15:0] fe_i,
  input  logic [15:0] fe_q,
  output logic        sample_valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q
);

  // The valid flag feeds the FIFO and recorder pointers, so it stops at a clock
  // edge through the live flag instead of the domain's asynchronous reset.
  always_ff @(posedge clk or negedge quiet_rst_n) begin
    if (!quiet_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= fe_valid & live;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= fe_i;
    sample_q <= fe_q;
  end

endmodule
