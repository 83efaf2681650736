// Block register and one launch register set per bank for the broadcast and configuration ports.
module tsr_broadcast
  import tsr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           live,
  input  logic                           restart,       // drop the partial block
  input  logic                           sample_valid,
  input  logic [31:0]                    sample_data,
  input  logic [BANKS-1:0]               enable_mask,
  input  logic [BANKS-1:0]               cfg_req_valid,
  input  logic [2:0]                     cfg_req_addr,
  input  logic [31:0]                    cfg_req_data,

  // BANK PORTS
  output logic [BANKS-1:0]               bb_valid,
  output logic [BANKS-1:0][FFT_LOG2-1:0] bb_index,
  output logic [BANKS-1:0][31:0]         bb_data,
  output logic [BANKS-1:0]               bb_swap,
  output logic [BANKS-1:0]               cfg_valid,
  output logic [BANKS-1:0][2:0]          cfg_addr,
  output logic [BANKS-1:0][31:0]         cfg_data,

  // MERGE
  output logic                           block_start,
  output logic                           block_last,  // block register: swap loads at the next edge
  output logic [BANKS-1:0]               block_mask
);

  logic                take;
  logic [FFT_LOG2-1:0] count;
  logic                block_valid;
  logic [FFT_LOG2-1:0] block_index;
  logic [31:0]         block_data;

  // Samples read before the domain is live are dropped, so a bank that leaves
  // reset on its own synchronizer never misses the first sample of a block.
  assign take = sample_valid & live & !restart;

  // BLOCK REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      block_valid <= 1'b0;
      block_last <= 1'b0;
    end else begin
      block_valid <= take;
      block_last <= take & (count == FFT_LOG2'(FFT_LEN - 1));
      if (restart) begin
        count <= '0;
      end else if (take) begin
        count <= count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      block_index <= count;
      block_data <= sample_data;
    end
  end

  // LAUNCH REGISTERS
  // One set per bank, placed at that bank's pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_valid <= '0;
      bb_swap <= '0;
      cfg_valid <= '0;
      block_start <= 1'b0;
      block_mask <= '0;
    end else begin
      bb_valid <= {BANKS{block_valid}};
      bb_swap <= {BANKS{block_last}};
      cfg_valid <= cfg_req_valid;
      block_start <= block_last;
      if (block_last) begin
        block_mask <= enable_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (block_valid) begin
        bb_index[b] <= block_index;
        bb_data[b] <= block_data;
      end
      if (cfg_req_valid[b]) begin
        cfg_addr[b] <= cfg_req_addr;
        cfg_data[b] <= cfg_req_data;
      end
    end
  end

endmodule
