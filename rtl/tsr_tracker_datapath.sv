// Tracker datapath: register file, operand registers, adder, multiplier and normalization.
module tsr_tracker_datapath
  import tsr_pkg::*;
  import tsr_tracker_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                issue,
  input  micro_t              word,
  input  logic                cand_valid,
  input  logic [31:0]         cand_peak,
  input  logic [31:0]         cand_mean,
  input  logic [FFT_LOG2-1:0] cand_bin,
  input  logic [15:0]         threshold,
  input  logic [31:0]         q_noise,
  input  logic [31:0]         r_noise,
  input  logic [31:0]         p_max,
  output logic                detected,
  output logic                over,
  output logic [31:0]         freq,
  output logic [31:0]         rate,
  output logic [31:0]         accel
);

  logic [15:1][31:0] registers;
  logic [15:0][31:0] file;
  logic [4:0]        norm_shift;                      // leading zeros of S

  assign file = {registers, 32'd0};

  // READ PORTS
  logic [31:0] read_a;
  logic [31:0] read_b;

  always_comb begin
    read_a = file[word.src_a[3:0]];
    if (word.src_a[4]) begin
      case (word.src_a)
        SRC_Z:     read_a = {cand_bin, {FRAC{1'b0}}};
        SRC_THR:   read_a = {16'd0, threshold};
        SRC_RN:    read_a = r_noise;
        SRC_SEED0: read_a = SEED0;
        SRC_TWO:   read_a = TWO;
        default:   read_a = '0;
      endcase
    end
  end

  always_comb begin
    read_b = file[word.src_b[3:0]];
    if (word.src_b[4]) begin
      case (word.src_b)
        SRC_MEAN:  read_b = cand_mean;
        SRC_PEAK:  read_b = cand_peak;
        SRC_QN:    read_b = q_noise;
        SRC_PMAX:  read_b = {1'b0, p_max[30:0]};
        SRC_RMIN:  read_b = R_MIN;
        SRC_SEED1: read_b = SEED1;
        SRC_POW:   read_b = 32'd1 << norm_shift;
        default:   read_b = '0;
      endcase
    end
  end

  // OPERAND REGISTERS
  logic        is_mul;
  logic        is_unsigned;
  logic        subtract;
  logic        carry_in;
  logic [32:0] extended_a;
  logic [32:0] extended_b;
  logic [32:0] halved_b;
  logic [5:0]  window_shift;

  assign is_mul = word.op == OP_MUL;
  assign is_unsigned = word.op == OP_CMPU || (is_mul && word.window == WIN_D);
  assign subtract = !is_mul && word.op != OP_ADD && word.op != OP_ADDW;
  assign extended_a = {read_a[31] & !is_unsigned, read_a};
  assign extended_b = {read_b[31] & !is_unsigned, read_b};
  assign halved_b = word.half ? {extended_b[32], extended_b[32:1]} : extended_b;

  // OVER and OVERO add with no carry, giving A - B - 1, which is negative when A <= B.
  assign carry_in = subtract && word.op != OP_OVER && word.op != OP_OVERO;

  always_comb begin
    case (word.window)
      WIN_Q:   window_shift = 6'(FRAC);
      WIN_R:   window_shift = 6'd30;
      WIN_K:   window_shift = 6'(30 + FFT_LOG2) - 6'(norm_shift);
      WIN_N:   window_shift = 6'd2;
      WIN_G:   window_shift = 6'(FRAC + 6);
      default: window_shift = 6'd8;
    endcase
  end

  logic [32:0] operand_a;
  logic [32:0] operand_b;
  logic        operand_carry;
  logic [3:0]  add_op;
  logic [3:0]  add_dst;
  logic        add_norm;
  logic [3:0]  mul_dst;
  logic [5:0]  mul_shift;
  logic        mul_rounding;
  logic        mul_unsigned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
      operand_carry <= 1'b0;
      add_op <= OP_NOP;
      add_dst <= REG_NONE;
      add_norm <= 1'b0;
      mul_dst <= REG_NONE;
      mul_shift <= '0;
      mul_rounding <= 1'b0;
      mul_unsigned <= 1'b0;
    end else begin
      operand_a <= extended_a;
      operand_b <= subtract ? ~halved_b : halved_b;
      operand_carry <= carry_in;
      add_op <= issue && !is_mul ? word.op : OP_NOP;
      add_dst <= issue && !is_mul ? word.dst : REG_NONE;
      add_norm <= issue && word.norm;
      mul_dst <= issue && is_mul ? word.dst : REG_NONE;
      mul_shift <= window_shift;
      mul_rounding <= word.window == WIN_Q || word.window == WIN_R || word.window == WIN_K || word.window == WIN_G;
      mul_unsigned <= word.window == WIN_D;
    end
  end

  // ADDER
  // The output rule runs in the write-back cycle, so the carry chain has a cycle to itself.
  logic [32:0] sum;
  logic [32:0] result_sum;
  logic [31:0] result_a;
  logic [31:0] result_b;
  logic [3:0]  result_op;
  logic [3:0]  result_dst;
  logic        result_norm;
  logic [31:0] add_result;

  assign sum = operand_a + operand_b + 33'(operand_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_sum <= '0;
      result_a <= '0;
      result_b <= '0;
      result_op <= OP_NOP;
      result_dst <= REG_NONE;
      result_norm <= 1'b0;
      detected <= 1'b0;
      over <= 1'b0;
    end else begin
      result_sum <= sum;
      result_a <= operand_a[31:0];
      result_b <= ~operand_b[31:0];
      result_op <= add_op;
      result_dst <= add_dst;
      result_norm <= add_norm;
      if (add_op == OP_CMPU) begin
        detected <= cand_valid & sum[32];
      end
      if (add_op == OP_OVER) begin
        over <= !sum[32];
      end
      if (add_op == OP_OVERO) begin
        over <= over | !sum[32];
      end
    end
  end

  // MAX takes B back from its inverted operand register
  always_comb begin
    case (result_op)
      OP_ADDW, OP_SUBW: add_result = result_sum[31:0];
      OP_MAX:           add_result = result_sum[32] ? result_b : result_a;
      default:          add_result = result_sum[32] != result_sum[31] ? {result_sum[32], {31{~result_sum[32]}}} : result_sum[31:0];
    endcase
  end

  // MULTIPLIER
  logic [31:0] mul_result;
  logic [3:0]  mul_result_dst;

  tsr_tracker_multiplier u_multiplier (
    .clk            (clk),
    .rst_n          (rst_n),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .dst            (mul_dst),
    .shift          (mul_shift),
    .rounding       (mul_rounding),
    .unsigned_limit (mul_unsigned),
    .result         (mul_result),
    .result_dst     (mul_result_dst)
  );

  // NORMALIZATION
  function automatic logic [4:0] leading_zeros(logic [31:0] value);
    leading_zeros = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(31 - i);
      end
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_shift <= '0;
    end else if (result_norm) begin
      norm_shift <= leading_zeros(add_result);
    end
  end

  // REGISTER FILE
  // The microcode never writes one register from both units in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      registers <= '0;
    end else begin
      for (int i = 1; i < 16; i++) begin
        if (mul_result_dst == 4'(i)) begin
          registers[i] <= mul_result;
        end else if (result_dst == 4'(i)) begin
          registers[i] <= add_result;
        end
      end
    end
  end

  assign freq = registers[REG_F];
  assign rate = registers[REG_RT];
  assign accel = registers[REG_AC];

endmodule
