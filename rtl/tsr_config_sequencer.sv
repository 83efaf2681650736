// Turns register writes into bank configuration writes and mirrors each bank's register sets for read-back.
module tsr_config_sequencer
  import tsr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          access,
  input  logic                          write,
  input  logic [9:0]                    addr,        // word address
  input  logic [31:0]                   wdata,
  input  logic                          block_last,  // swap issued at this edge, level with cfg_valid
  output logic [BANKS-1:0]              cfg_valid,
  output logic [2:0]                    cfg_addr,
  output logic [31:0]                   cfg_data,
  output logic [BANKS-1:0][31:0]        pending_base,
  output logic [BANKS-1:0][31:0]        pending_step,
  output logic [BANKS-1:0][COUNT_W-1:0] pending_count,
  output logic [BANKS-1:0][31:0]        set_block
);

  localparam logic [9:0] WORD_SHIFT = 10'h041;

  logic                 bank_register;
  logic                 shift_register;
  logic [1:0]           bank;
  logic [1:0]           field;
  logic [2:0]           field_addr;
  logic [COUNT_W-1:0]   count_limited;
  logic [BANKS-1:0]     staged_valid;
  logic [31:0]          block_number;

  // DECODE
  // Bank registers sit at word 0x80 + 8b + field, field 0..3 for RATE_BASE,
  // RATE_STEP, COUNT and COMMIT.
  assign bank_register = access & write & (addr[9:5] == 5'b00100) & !addr[2];
  assign shift_register = access & write & (addr == WORD_SHIFT);
  assign bank = addr[4:3];
  assign field = addr[1:0];
  assign field_addr = (field == 2'd3) ? CFG_COMMIT : {1'b0, field};

  // CONFIGURATION REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else if (shift_register) begin
      cfg_valid <= '1;
    end else if (bank_register) begin
      cfg_valid <= BANKS'(1) << bank;
    end else begin
      cfg_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_register | bank_register) begin
      cfg_addr <= shift_register ? CFG_SHIFT : field_addr;
      cfg_data <= wdata;
    end
  end

  // PENDING SETS
  // Updated from the request register, at the edge that loads it into the
  // launch registers.
  assign count_limited = (cfg_data > 32'(HYP_MAX)) ? COUNT_W'(HYP_MAX) : cfg_data[COUNT_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_base <= '0;
      pending_step <= '0;
      pending_count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (cfg_valid[b] && (cfg_addr == CFG_RATE_BASE)) begin
          pending_base[b] <= cfg_data;
        end
        if (cfg_valid[b] && (cfg_addr == CFG_RATE_STEP)) begin
          pending_step[b] <= cfg_data;
        end
        if (cfg_valid[b] && (cfg_addr == CFG_COUNT)) begin
          pending_count[b] <= count_limited;
        end
      end
    end
  end

  // STAGED AND ACTIVE SETS
  // The request register and block_last are loaded into the launch registers
  // at the same edge, so the bank sees them in the same order. A commit in the
  // swap's cycle lands after the swap, as in the bank, and stays staged for the
  // next one. set_block records the number of the first block that each bank
  // searches with its active set, which is the sequence number of its report.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= '0;
      block_number <= '0;
      set_block <= '0;
    end else begin
      if (block_last) begin
        block_number <= block_number + 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (block_last && staged_valid[b]) begin
          set_block[b] <= block_number;
        end
        if (cfg_valid[b] && (cfg_addr == CFG_COMMIT)) begin
          staged_valid[b] <= 1'b1;
        end else if (block_last) begin
          staged_valid[b] <= 1'b0;
        end
      end
    end
  end

endmodule
