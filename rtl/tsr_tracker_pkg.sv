// Microinstruction fields and codes of the tracker.
package tsr_tracker_pkg;

  import tsr_pkg::*;

  localparam int FRAC = 32 - FFT_LOG2;                // fraction bits of the state format
  localparam int ADDRESS_W = 8;

  // OPERATIONS
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_ADD = 4'd1;
  localparam logic [3:0] OP_SUB = 4'd2;
  localparam logic [3:0] OP_ADDW = 4'd3;
  localparam logic [3:0] OP_SUBW = 4'd4;
  localparam logic [3:0] OP_MAX = 4'd5;
  localparam logic [3:0] OP_CMPU = 4'd6;
  localparam logic [3:0] OP_OVER = 4'd7;
  localparam logic [3:0] OP_OVERO = 4'd8;
  localparam logic [3:0] OP_MUL = 4'd9;

  // REGISTERS
  localparam logic [3:0] REG_NONE = 4'd0;
  localparam logic [3:0] REG_F = 4'd1;
  localparam logic [3:0] REG_RT = 4'd2;
  localparam logic [3:0] REG_AC = 4'd3;
  localparam logic [3:0] REG_P00 = 4'd4;
  localparam logic [3:0] REG_P01 = 4'd5;
  localparam logic [3:0] REG_P02 = 4'd6;
  localparam logic [3:0] REG_P11 = 4'd7;
  localparam logic [3:0] REG_P12 = 4'd8;
  localparam logic [3:0] REG_P22 = 4'd9;
  localparam logic [3:0] REG_T0 = 4'd10;
  localparam logic [3:0] REG_T1 = 4'd11;
  localparam logic [3:0] REG_T2 = 4'd12;
  localparam logic [3:0] REG_T3 = 4'd13;
  localparam logic [3:0] REG_T4 = 4'd14;
  localparam logic [3:0] REG_T5 = 4'd15;

  // OPERAND SOURCES
  // Codes below 16 read the register of that number (0 reads zero).
  localparam logic [4:0] SRC_ZERO = 5'd0;
  localparam logic [4:0] SRC_F = 5'd1;
  localparam logic [4:0] SRC_RT = 5'd2;
  localparam logic [4:0] SRC_AC = 5'd3;
  localparam logic [4:0] SRC_P00 = 5'd4;
  localparam logic [4:0] SRC_P01 = 5'd5;
  localparam logic [4:0] SRC_P02 = 5'd6;
  localparam logic [4:0] SRC_P11 = 5'd7;
  localparam logic [4:0] SRC_P12 = 5'd8;
  localparam logic [4:0] SRC_P22 = 5'd9;
  localparam logic [4:0] SRC_T0 = 5'd10;
  localparam logic [4:0] SRC_T1 = 5'd11;
  localparam logic [4:0] SRC_T2 = 5'd12;
  localparam logic [4:0] SRC_T3 = 5'd13;
  localparam logic [4:0] SRC_T4 = 5'd14;
  localparam logic [4:0] SRC_T5 = 5'd15;
  localparam logic [4:0] SRC_Z = 5'd16;               // port A only
  localparam logic [4:0] SRC_THR = 5'd17;             // port A only
  localparam logic [4:0] SRC_RN = 5'd18;              // port A only
  localparam logic [4:0] SRC_SEED0 = 5'd19;           // port A only
  localparam logic [4:0] SRC_TWO = 5'd20;             // port A only
  localparam logic [4:0] SRC_MEAN = 5'd21;            // port B only
  localparam logic [4:0] SRC_PEAK = 5'd22;            // port B only
  localparam logic [4:0] SRC_QN = 5'd23;              // port B only
  localparam logic [4:0] SRC_PMAX = 5'd24;            // port B only
  localparam logic [4:0] SRC_RMIN = 5'd25;            // port B only
  localparam logic [4:0] SRC_SEED1 = 5'd26;           // port B only
  localparam logic [4:0] SRC_POW = 5'd27;             // port B only

  // CONSTANTS
  localparam logic [31:0] SEED0 = 32'hB4B4_B4B5;      // 48/17 in Q2.30, wraps
  localparam logic [31:0] SEED1 = 32'h7878_7878;      // 32/17 in Q2.30
  localparam logic [31:0] TWO = 32'h8000_0000;        // 2 in Q2.30, wraps
  localparam logic [31:0] R_MIN = 32'd1 << (FRAC - 4);

  // WINDOWS
  localparam logic [2:0] WIN_Q = 3'd0;
  localparam logic [2:0] WIN_R = 3'd1;
  localparam logic [2:0] WIN_K = 3'd2;
  localparam logic [2:0] WIN_N = 3'd3;
  localparam logic [2:0] WIN_D = 3'd4;
  localparam logic [2:0] WIN_G = 3'd5;                // y^2 / 64 for the gate

  // SEQUENCING
  localparam logic [1:0] SEQ_NEXT = 2'd0;
  localparam logic [1:0] SEQ_BRANCH = 2'd1;
  localparam logic [1:0] SEQ_END = 2'd2;

  localparam logic [2:0] COND_ALWAYS = 3'd0;
  localparam logic [2:0] COND_MISS = 3'd1;            // not detected
  localparam logic [2:0] COND_FIT = 3'd2;             // no diagonal element above the ceiling
  localparam logic [2:0] COND_OUTSIDE = 3'd3;         // innovation outside the gate
  localparam logic [2:0] COND_LOST = 3'd4;            // no track since reset
  localparam logic [2:0] COND_LIMIT = 3'd5;           // this rejection is the third

  // TRACK STATE ACTIONS
  localparam logic [1:0] TRACK_KEEP = 2'd0;
  localparam logic [1:0] TRACK_ACCEPT = 2'd1;
  localparam logic [1:0] TRACK_REJECT = 2'd2;
  localparam logic [1:0] TRACK_RESTART = 2'd3;

  typedef struct packed {
    logic [3:0]           op;
    logic [4:0]           src_a;
    logic [4:0]           src_b;
    logic [3:0]           dst;
    logic                 half;
    logic [2:0]           window;
    logic                 norm;
    logic [1:0]           seq;
    logic [1:0]           track;
    logic [2:0]           cond;
    logic [ADDRESS_W-1:0] target;
  } micro_t;

endpackage
