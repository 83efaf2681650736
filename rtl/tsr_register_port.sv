// Far side of the register handshake: performs one held access per request and returns the read data.
module tsr_register_port (
  input  logic        clk,
  input  logic        quiet_rst_n,
  input  logic        clear,
  input  logic        run,
  input  logic        req,                  // from hclk
  output logic        ack,                  // to hclk
  output logic        access,               // one-cycle strobe to the register file
  input  logic [31:0] rdata,
  output logic [31:0] held_rdata            // to hclk, stable while ack is high
);

  logic req_seen;

  tsr_sync u_req_sync (
    .clk(clk),
    .rst_n(quiet_rst_n),
    .d(req),
    .q(req_seen)
  );

  assign access = req_seen & !ack & run;

  always_ff @(posedge clk or negedge quiet_rst_n) begin
    if (!quiet_rst_n) begin
      ack <= 1'b0;
    end else if (clear) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (run && !req_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      held_rdata <= rdata;
    end
  end

endmodule
