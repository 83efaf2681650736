// Registers in the clk_dsp domain: bank enables, search and tracker settings, status read-back.
module tsr_registers_dsp
  import tsr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          access,
  input  logic                          write,
  input  logic [9:0]                    addr,        // word address
  input  logic [31:0]                   wdata,
  output logic [31:0]                   rdata,

  // SETTINGS
  output logic [BANKS-1:0]              enable_mask,
  output logic [15:0]                   threshold,
  output logic [31:0]                   q_noise,
  output logic [31:0]                   r_noise,
  output logic [31:0]                   p_max,

  // READ-BACK
  input  logic [15:0]                   report_drops,
  input  logic [31:0]                   block_seq,
  input  logic [31:0]                   trk_freq,
  input  logic [31:0]                   trk_rate,
  input  logic [31:0]                   trk_accel,
  input  logic [BANKS-1:0][31:0]        pending_base,
  input  logic [BANKS-1:0][31:0]        pending_step,
  input  logic [BANKS-1:0][COUNT_W-1:0] pending_count,
  input  logic [BANKS-1:0][31:0]        set_block
);

  localparam logic [9:0] WORD_CTRL = 10'h040;
  localparam logic [9:0] WORD_SHIFT = 10'h041;
  localparam logic [9:0] WORD_THRESHOLD = 10'h042;
  localparam logic [9:0] WORD_TRK_Q = 10'h043;
  localparam logic [9:0] WORD_TRK_R = 10'h044;
  localparam logic [9:0] WORD_TRK_PMAX = 10'h045;
  localparam logic [9:0] WORD_REPORT_DROPS = 10'h046;
  localparam logic [9:0] WORD_BLOCK_SEQ = 10'h047;
  localparam logic [9:0] WORD_TRK_FREQ = 10'h048;
  localparam logic [9:0] WORD_TRK_RATE = 10'h049;
  localparam logic [9:0] WORD_TRK_ACCEL = 10'h04A;

  logic [SHIFT_W-1:0] shift;
  logic       write_strobe;
  logic [1:0] bank;

  assign write_strobe = access & write;
  assign bank = addr[4:3];

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_mask <= '0;
      shift <= '0;
      threshold <= '0;
      q_noise <= '0;
      r_noise <= '0;
      p_max <= '0;
    end else if (write_strobe) begin
      if (addr == WORD_CTRL) begin
        enable_mask <= wdata[BANKS-1:0];
      end
      if (addr == WORD_SHIFT) begin
        shift <= wdata[SHIFT_W-1:0];
      end
      if (addr == WORD_THRESHOLD) begin
        threshold <= wdata[15:0];
      end
      if (addr == WORD_TRK_Q) begin
        q_noise <= wdata;
      end
      if (addr == WORD_TRK_R) begin
        r_noise <= wdata;
      end
      if (addr == WORD_TRK_PMAX) begin
        p_max <= wdata;
      end
    end
  end

  // READ MUX
  // Bank registers sit at word 0x80 + 8b + field; COMMIT reads as zero and
  // SET_BLOCK sits at field 4.
  always_comb begin
    rdata = '0;
    case (addr)
      WORD_CTRL: rdata = 32'(enable_mask);
      WORD_SHIFT: rdata = 32'(shift);
      WORD_THRESHOLD: rdata = 32'(threshold);
      WORD_TRK_Q: rdata = q_noise;
      WORD_TRK_R: rdata = r_noise;
      WORD_TRK_PMAX: rdata = p_max;
      WORD_REPORT_DROPS: rdata = 32'(report_drops);
      WORD_BLOCK_SEQ: rdata = block_seq;
      WORD_TRK_FREQ: rdata = trk_freq;
      WORD_TRK_RATE: rdata = trk_rate;
      WORD_TRK_ACCEL: rdata = trk_accel;
      default: begin
        if ((addr[9:5] == 5'b00100) && !addr[2]) begin
          case (addr[1:0])
            2'd0: rdata = pending_base[bank];
            2'd1: rdata = pending_step[bank];
            2'd2: rdata = 32'(pending_count[bank]);
            default: rdata = '0;
          endcase
        end
        if ((addr[9:5] == 5'b00100) && (addr[2:0] == 3'd4)) begin
          rdata = set_block[bank];
        end
      end
    endcase
  end

endmodule
