// West-edge sample registers on clk_fe.
module tsr_sample_input (
  input  logic        clk,
  input  logic        quiet_rst_n,
  input  logic        domain_rst_n,         // synchronized reset of clk_fe
  input  logic        live,
  input  logic        fe_valid,
  input  logic [15:0] fe_i,
  input  logic [15:0] fe_q,
  output logic        sample_valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q
);

  // The valid flag feeds the FIFO and recorder pointers, so it stops at a clock
  // edge instead of at the domain's asynchronous reset. The synchronized reset
  // closes the port at the first edge after the assertion, and the live flag
  // opens it after the release. The assertion reaches this flop alone
  // asynchronously, and it has a whole cycle to settle before the pointers use it.
  always_ff @(posedge clk or negedge quiet_rst_n) begin
    if (!quiet_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= fe_valid & domain_rst_n & live;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= fe_i;
    sample_q <= fe_q;
  end

endmodule
