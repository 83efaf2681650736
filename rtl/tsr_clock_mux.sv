// Clock multiplexer at the root of a functional tree, selecting scan_clk in scan mode.
module tsr_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0(func_clk),
    .A1(scan_clk),
    .S(scan_mode),
    .X(clk_out)
  );

endmodule
