// Registers in the clk_fe domain: record enable and the recorder's write pointer.
module tsr_registers_fe (
  input  logic        clk,
  input  logic        quiet_rst_n,
  input  logic        live,
  input  logic        access,
  input  logic        write,
  input  logic        addr,                 // word 0xC0 or 0xC1
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        record_enable,
  input  logic [12:0] rec_wptr
);

  // The enable reaches clk_rp through the recorder, so a reset of clk_fe sets it
  // at a clock edge through the live flag.
  always_ff @(posedge clk or negedge quiet_rst_n) begin
    if (!quiet_rst_n) begin
      record_enable <= 1'b1;
    end else if (!live) begin
      record_enable <= 1'b1;
    end else if (access && write && !addr) begin
      record_enable <= wdata[0];
    end
  end

  assign rdata = addr ? 32'(rec_wptr) : 32'(record_enable);

endmodule
