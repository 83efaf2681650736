// Registers in the hclk domain: identification and the in-reset state of the other domains.
module tsr_registers_hclk (
  input  logic [9:0]  addr,                 // word address
  input  logic [2:0]  domain_reset,
  output logic [31:0] rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5453_5201;

  always_comb begin
    case (addr)
      10'h000: rdata = ID_VALUE;
      10'h001: rdata = {29'd0, domain_reset};
      default: rdata = '0;
    endcase
  end

endmodule
