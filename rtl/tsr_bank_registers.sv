// Bank configuration registers: pending, staged and active sets, applied at the swap.
module tsr_bank_registers
  import tsr_pkg::*;
(
  input  logic               clk_dsp,
  input  logic               rst_dsp_n,

  input  logic               write_valid,
  input  logic [2:0]         write_addr,
  input  logic [31:0]        write_data,
  input  logic               swap,

  output logic [31:0]        active_base,
  output logic [31:0]        active_step,
  output logic [COUNT_W-1:0] active_count,
  output logic [SHIFT_W-1:0] active_shift
);

  logic [31:0]        pending_base;
  logic [31:0]        pending_step;
  logic [COUNT_W-1:0] pending_count;
  logic [SHIFT_W-1:0] pending_shift;
  logic [31:0]        staged_base;
  logic [31:0]        staged_step;
  logic [COUNT_W-1:0] staged_count;
  logic               staged_valid;
  logic [COUNT_W-1:0] count_limited;
  logic               commit;

  assign count_limited = (write_data > 32'(HYP_MAX)) ? COUNT_W'(HYP_MAX) : write_data[COUNT_W-1:0];
  assign commit = write_valid & (write_addr == CFG_COMMIT);

  // PENDING SET
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      pending_base <= '0;
      pending_step <= '0;
      pending_count <= '0;
      pending_shift <= '0;
    end else if (write_valid) begin
      if (write_addr == CFG_RATE_BASE) begin
        pending_base <= write_data;
      end
      if (write_addr == CFG_RATE_STEP) begin
        pending_step <= write_data;
      end
      if (write_addr == CFG_COUNT) begin
        pending_count <= count_limited;
      end
      if (write_addr == CFG_SHIFT) begin
        pending_shift <= write_data[SHIFT_W-1:0];
      end
    end
  end

  // STAGED SET
  // A commit in the swap cycle lands after the swap, so it sets the flag
  // that the swap would otherwise clear.
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      staged_base <= '0;
      staged_step <= '0;
      staged_count <= '0;
      staged_valid <= 1'b0;
    end else begin
      if (commit) begin
        staged_base <= pending_base;
        staged_step <= pending_step;
        staged_count <= pending_count;
        staged_valid <= 1'b1;
      end else if (swap) begin
        staged_valid <= 1'b0;
      end
    end
  end

  // ACTIVE SET
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      active_base <= '0;
      active_step <= '0;
      active_count <= '0;
      active_shift <= '0;
    end else if (swap) begin
      if (staged_valid) begin
        active_base <= staged_base;
        active_step <= staged_step;
        active_count <= staged_count;
      end
      active_shift <= pending_shift;
    end
  end

endmodule
