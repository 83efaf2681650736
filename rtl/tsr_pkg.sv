// Sizes, formats and register addresses shared by the bank and the top.
package tsr_pkg;

  // FFT AND BLOCK
  localparam int FFT_LOG2 = 7;                        // transform and block length 2**FFT_LOG2
  localparam int FFT_LEN = 1 << FFT_LOG2;
  localparam int FFT_IN_W = 8;                        // requantized I and Q
  localparam int FFT_OUT_W = FFT_IN_W + FFT_LOG2 + 1; // one bit a stage and one guard bit
  localparam int FRAME_GAP = 16;                      // restart cycles between transforms
  localparam int FRAME_CYCLES = FFT_LEN + FRAME_GAP;

  // BANKS AND HYPOTHESES
  localparam int BANKS = 4;
  localparam int HYP_W = 10;
  localparam int HYP_MAX = 1 << HYP_W;
  localparam int COUNT_W = HYP_W + 1;
  localparam int SHIFT_W = 4;

  // BANK CONFIGURATION ADDRESSES
  localparam logic [2:0] CFG_RATE_BASE = 3'd0;
  localparam logic [2:0] CFG_RATE_STEP = 3'd1;
  localparam logic [2:0] CFG_COUNT = 3'd2;
  localparam logic [2:0] CFG_SHIFT = 3'd3;
  localparam logic [2:0] CFG_COMMIT = 3'd7;

  // MERGE AND REPORT
  localparam int CANDIDATES = 8;
  localparam int REPORT_BEATS = CANDIDATES + 3;

  // RECORDER
  localparam int REC_MEMS = 4;
  localparam int REC_ADDR_W = 10;                     // words per memory 2**REC_ADDR_W
  localparam int REC_WORD_ADDR_W = REC_ADDR_W + 2;    // 4,096 words of two samples
  localparam int REC_BEAT_ADDR_W = REC_WORD_ADDR_W - 1;
  localparam int REC_GUARD_BEATS = 4;

endpackage
