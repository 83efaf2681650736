// Twiddle lookup for one rotator, computed from the sample index two registers ahead of the data.
module tsr_fft_twiddle
  import tsr_pkg::*;
#(
  parameter int SUB_LOG2 = 8
) (
  input  logic                 clk,
  input  logic                 ahead_valid,
  input  logic [FFT_LOG2-1:0]  ahead_index,
  input  logic                 lookup_valid,
  output logic signed [11:0]   twiddle_re,
  output logic signed [11:0]   twiddle_im
);

  localparam int TABLE_LOG2 = 9;
  localparam int N_W = SUB_LOG2 - 2;

  logic [1:0]          quarter;
  logic [1:0]          factor;
  logic [N_W-1:0]      position;
  logic [SUB_LOG2-1:0] exponent;
  logic [8:0]          angle;
  logic [6:0]          remainder;
  logic [1:0]          quadrant;
  logic                swap;
  logic [6:0]          address;
  logic [21:0]         entry;
  logic                exchange;
  logic signed [11:0]  cosine;
  logic signed [11:0]  sine;

  // EXPONENT
  // The rotated sample passes two butterflies of delay 3M/4 in total after ahead_index,
  // which only adds one to the quarter of the sub-transform.
  assign quarter = ahead_index[SUB_LOG2 - 1 -: 2] + 2'd1;
  assign factor = {quarter[0], quarter[1]};
  assign position = ahead_index[N_W - 1:0];
  assign exponent = SUB_LOG2'(position) * SUB_LOG2'(factor);
  assign angle = 9'(exponent) << (TABLE_LOG2 - SUB_LOG2);
  assign remainder = angle[6:0];

  always_ff @(posedge clk) begin
    if (ahead_valid) begin
      quadrant <= angle[8:7];
      swap <= remainder > 7'd64;
      address <= (remainder > 7'd64) ? 7'd0 - remainder : remainder;
    end
  end

  // OCTANT TABLE
  // Entries are round(1024 cos) and round(1024 sin) of 2 pi address / 512.
  always_comb begin
    case (address)
      7'd0: entry = {11'd1024, 11'd0};
      7'd1: entry = {11'd1024, 11'd13};
      7'd2: entry = {11'd1024, 11'd25};
      7'd3: entry = {11'd1023, 11'd38};
      7'd4: entry = {11'd1023, 11'd50};
      7'd5: entry = {11'd1022, 11'd63};
      7'd6: entry = {11'd1021, 11'd75};
      7'd7: entry = {11'd1020, 11'd88};
      7'd8: entry = {11'd1019, 11'd100};
      7'd9: entry = {11'd1018, 11'd113};
      7'd10: entry = {11'd1016, 11'd125};
      7'd11: entry = {11'd1015, 11'd138};
      7'd12: entry = {11'd1013, 11'd150};
      7'd13: entry = {11'd1011, 11'd163};
      7'd14: entry = {11'd1009, 11'd175};
      7'd15: entry = {11'd1007, 11'd187};
      7'd16: entry = {11'd1004, 11'd200};
      7'd17: entry = {11'd1002, 11'd212};
      7'd18: entry = {11'd999, 11'd224};
      7'd19: entry = {11'd996, 11'd237};
      7'd20: entry = {11'd993, 11'd249};
      7'd21: entry = {11'd990, 11'd261};
      7'd22: entry = {11'd987, 11'd273};
      7'd23: entry = {11'd983, 11'd285};
      7'd24: entry = {11'd980, 11'd297};
      7'd25: entry = {11'd976, 11'd309};
      7'd26: entry = {11'd972, 11'd321};
      7'd27: entry = {11'd968, 11'd333};
      7'd28: entry = {11'd964, 11'd345};
      7'd29: entry = {11'd960, 11'd357};
      7'd30: entry = {11'd955, 11'd369};
      7'd31: entry = {11'd951, 11'd380};
      7'd32: entry = {11'd946, 11'd392};
      7'd33: entry = {11'd941, 11'd403};
      7'd34: entry = {11'd936, 11'd415};
      7'd35: entry = {11'd931, 11'd426};
      7'd36: entry = {11'd926, 11'd438};
      7'd37: entry = {11'd920, 11'd449};
      7'd38: entry = {11'd915, 11'd460};
      7'd39: entry = {11'd909, 11'd472};
      7'd40: entry = {11'd903, 11'd483};
      7'd41: entry = {11'd897, 11'd494};
      7'd42: entry = {11'd891, 11'd505};
      7'd43: entry = {11'd885, 11'd516};
      7'd44: entry = {11'd878, 11'd526};
      7'd45: entry = {11'd872, 11'd537};
      7'd46: entry = {11'd865, 11'd548};
      7'd47: entry = {11'd858, 11'd558};
      7'd48: entry = {11'd851, 11'd569};
      7'd49: entry = {11'd844, 11'd579};
      7'd50: entry = {11'd837, 11'd590};
      7'd51: entry = {11'd830, 11'd600};
      7'd52: entry = {11'd822, 11'd610};
      7'd53: entry = {11'd815, 11'd620};
      7'd54: entry = {11'd807, 11'd630};
      7'd55: entry = {11'd799, 11'd640};
      7'd56: entry = {11'd792, 11'd650};
      7'd57: entry = {11'd784, 11'd659};
      7'd58: entry = {11'd775, 11'd669};
      7'd59: entry = {11'd767, 11'd678};
      7'd60: entry = {11'd759, 11'd688};
      7'd61: entry = {11'd750, 11'd697};
      7'd62: entry = {11'd742, 11'd706};
      7'd63: entry = {11'd733, 11'd715};
      default: entry = {11'd724, 11'd724};
    endcase
  end

  // QUADRANT
  assign exchange = swap ^ quadrant[0];
  assign cosine = exchange ? 12'(entry[10:0]) : 12'(entry[21:11]);
  assign sine = exchange ? 12'(entry[21:11]) : 12'(entry[10:0]);

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      twiddle_re <= (quadrant[0] ^ quadrant[1]) ? -cosine : cosine;
      twiddle_im <= quadrant[1] ? sine : -sine;
    end
  end

endmodule
