// Shift of a sorted candidate list that puts one result in front of the first displaced entry.
module tsr_merge_sorter
  import tsr_pkg::*;
#(
  parameter int INFO_W = 20
) (
  input  logic [CANDIDATES-1:0]             displace,
  input  logic [CANDIDATES-1:0]             entry_valid,
  input  logic [CANDIDATES-1:0][31:0]       entry_peak,
  input  logic [CANDIDATES-1:0][INFO_W-1:0] entry_info,
  input  logic [31:0]                       item_peak,
  input  logic [INFO_W-1:0]                 item_info,
  output logic [CANDIDATES-1:0]             sorted_valid,
  output logic [CANDIDATES-1:0][31:0]       sorted_peak,
  output logic [CANDIDATES-1:0][INFO_W-1:0] sorted_info
);

  // Entries from the first displaced place on move down by one
  logic [CANDIDATES-1:0] shift_down;

  assign shift_down = {displace[CANDIDATES-2:0], 1'b0};

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      sorted_valid[i] = entry_valid[i];
      sorted_peak[i] = entry_peak[i];
      sorted_info[i] = entry_info[i];
      if (displace[i] && !shift_down[i]) begin
        sorted_valid[i] = 1'b1;
        sorted_peak[i] = item_peak;
        sorted_info[i] = item_info;
      end
    end
    for (int i = 1; i < CANDIDATES; i++) begin
      if (shift_down[i]) begin
        sorted_valid[i] = entry_valid[i - 1];
        sorted_peak[i] = entry_peak[i - 1];
        sorted_info[i] = entry_info[i - 1];
      end
    end
  end

endmodule
