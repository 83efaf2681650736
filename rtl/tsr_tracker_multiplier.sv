// Tracker multiplier: 33x33 signed radix-4 Booth with a Wallace tree, then a rounded and saturated 32-bit window.
module tsr_tracker_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [32:0] operand_a,
  input  logic [32:0] operand_b,
  input  logic [3:0]  dst,                            // zero when no product is issued
  input  logic [5:0]  shift,                          // window shift
  input  logic        rounding,
  input  logic        unsigned_limit,
  output logic [31:0] result,
  output logic [3:0]  result_dst
);

  localparam int DIGITS = 17;
  localparam int ROWS = DIGITS + 2;

  // Every partial product has its sign bit inverted, and this constant removes the offset that leaves.
  localparam logic [63:0] SIGN_OFFSET = 64'hAAAA_AAAC_0000_0000;

  // The constant row also carries the rounding half of the window, so no adder follows the shift
  function automatic logic [63:0] offset_row(logic half_up, logic [5:0] amount);
    offset_row = SIGN_OFFSET;
    for (int k = 1; k < 64; k++) begin
      if (half_up && amount == 6'(k)) begin
        offset_row = SIGN_OFFSET + (64'd1 << (k - 1));
      end
    end
  endfunction

  function automatic logic [63:0] carry_save_sum(logic [63:0] x, logic [63:0] y, logic [63:0] z);
    carry_save_sum = x ^ y ^ z;
  endfunction

  function automatic logic [63:0] carry_save_carry(logic [63:0] x, logic [63:0] y, logic [63:0] z);
    carry_save_carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // BOOTH PARTIAL PRODUCTS
  logic [34:0] multiplier_bits;
  logic [34:0] multiplicand;
  logic [63:0] level_0 [ROWS];

  assign multiplier_bits = {operand_b[32], operand_b, 1'b0};
  assign multiplicand = {{2{operand_a[32]}}, operand_a};

  always_comb begin
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic [34:0] magnitude;
    logic [34:0] selected;
    logic [63:0] negations;

    negations = '0;
    for (int j = 0; j < DIGITS; j++) begin
      triplet = multiplier_bits[2*j +: 3];
      one = triplet[1] ^ triplet[0];
      two = (triplet == 3'b011) || (triplet == 3'b100);
      magnitude = one ? multiplicand : (two ? {multiplicand[33:0], 1'b0} : '0);
      selected = triplet[2] ? ~magnitude : magnitude;
      level_0[j] = 64'({~selected[34], selected[33:0]}) << (2 * j);
      negations[2*j] = triplet[2];
    end
    level_0[DIGITS] = negations;
    level_0[DIGITS+1] = offset_row(rounding, shift);
  end

  // WALLACE TREE, 19 ROWS TO 2
  logic [63:0] level_1 [13];
  logic [63:0] level_2 [9];
  logic [63:0] level_3 [6];
  logic [63:0] level_4 [4];
  logic [63:0] level_5 [3];
  logic [63:0] level_6 [2];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      level_1[2*i] = carry_save_sum(level_0[3*i], level_0[3*i+1], level_0[3*i+2]);
      level_1[2*i+1] = carry_save_carry(level_0[3*i], level_0[3*i+1], level_0[3*i+2]);
    end
    level_1[12] = level_0[18];

    for (int i = 0; i < 4; i++) begin
      level_2[2*i] = carry_save_sum(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
      level_2[2*i+1] = carry_save_carry(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
    end
    level_2[8] = level_1[12];

    for (int i = 0; i < 3; i++) begin
      level_3[2*i] = carry_save_sum(level_2[3*i], level_2[3*i+1], level_2[3*i+2]);
      level_3[2*i+1] = carry_save_carry(level_2[3*i], level_2[3*i+1], level_2[3*i+2]);
    end

    for (int i = 0; i < 2; i++) begin
      level_4[2*i] = carry_save_sum(level_3[3*i], level_3[3*i+1], level_3[3*i+2]);
      level_4[2*i+1] = carry_save_carry(level_3[3*i], level_3[3*i+1], level_3[3*i+2]);
    end

    level_5[0] = carry_save_sum(level_4[0], level_4[1], level_4[2]);
    level_5[1] = carry_save_carry(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];

    level_6[0] = carry_save_sum(level_5[0], level_5[1], level_5[2]);
    level_6[1] = carry_save_carry(level_5[0], level_5[1], level_5[2]);
  end

  // STAGE 1: CARRY-SAVE PRODUCT
  logic [63:0] sum_row;
  logic [63:0] carry_row;
  logic [3:0]  dst_1;
  logic [5:0]  shift_1;
  logic        unsigned_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_row <= '0;
      carry_row <= '0;
      dst_1 <= '0;
      shift_1 <= '0;
      unsigned_1 <= 1'b0;
    end else begin
      sum_row <= level_6[0];
      carry_row <= level_6[1];
      dst_1 <= dst;
      shift_1 <= shift;
      unsigned_1 <= unsigned_limit;
    end
  end

  // STAGE 2: FINAL ADDITION
  logic signed [63:0] product;
  logic [3:0]         dst_2;
  logic [5:0]         shift_2;
  logic               unsigned_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      dst_2 <= '0;
      shift_2 <= '0;
      unsigned_2 <= 1'b0;
    end else begin
      product <= sum_row + carry_row;
      dst_2 <= dst_1;
      shift_2 <= shift_1;
      unsigned_2 <= unsigned_1;
    end
  end

  // STAGE 3: WINDOW SHIFT
  logic signed [63:0] shifted;
  logic [3:0]         dst_3;
  logic               unsigned_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= '0;
      dst_3 <= '0;
      unsigned_3 <= 1'b0;
    end else begin
      shifted <= product >>> shift_2;
      dst_3 <= dst_2;
      unsigned_3 <= unsigned_2;
    end
  end

  // STAGE 4: SATURATION
  logic signed_fits;
  logic unsigned_fits;

  assign signed_fits = (&shifted[63:31]) | ~(|shifted[63:31]);
  assign unsigned_fits = ~(|shifted[63:32]);

  always_comb begin
    if (unsigned_3) begin
      result = unsigned_fits ? shifted[31:0] : 32'hFFFF_FFFF;
    end else if (signed_fits) begin
      result = shifted[31:0];
    end else begin
      result = {shifted[63], {31{~shifted[63]}}};
    end
  end

  assign result_dst = dst_3;

endmodule
