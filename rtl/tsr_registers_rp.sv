// Registers in the clk_rp domain: replay window, start and status.
module tsr_registers_rp
  import tsr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       access,
  input  logic                       write,
  input  logic [1:0]                 addr,   // word 0x100 + addr
  input  logic [31:0]                wdata,
  output logic [31:0]                rdata,
  output logic [REC_BEAT_ADDR_W-1:0] start_beat,
  output logic [REC_BEAT_ADDR_W:0]   length,
  output logic                       start,
  input  logic                       busy,
  input  logic                       overran,
  input  logic [15:0]                overrun_count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_beat <= '0;
      length <= '0;
      start <= 1'b0;
    end else begin
      start <= access & write & (addr == 2'd2) & wdata[0];
      if (access && write && (addr == 2'd0)) begin
        start_beat <= wdata[REC_BEAT_ADDR_W-1:0];
      end
      if (access && write && (addr == 2'd1)) begin
        length <= wdata[REC_BEAT_ADDR_W:0];
      end
    end
  end

  always_comb begin
    case (addr)
      2'd0: rdata = 32'(start_beat);
      2'd1: rdata = 32'(length);
      2'd3: rdata = {overrun_count, 14'd0, overran, busy};
      default: rdata = '0;
    endcase
  end

endmodule
