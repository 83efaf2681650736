// Three-state Kalman frequency tracker, run by a microprogram on one multiplier and one adder.
module tsr_tracker
  import tsr_pkg::*;
  import tsr_tracker_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,        // one-cycle pulse: a closed list is ready
  input  logic                cand_valid,   // the list has at least one candidate
  input  logic [31:0]         cand_peak,    // strongest candidate, held from start until done
  input  logic [31:0]         cand_mean,
  input  logic [FFT_LOG2-1:0] cand_bin,
  input  logic [15:0]         threshold,    // THRESHOLD register, Q8.8
  input  logic [31:0]         q_noise,      // TRK_Q
  input  logic [31:0]         r_noise,      // TRK_R
  input  logic [31:0]         p_max,        // TRK_PMAX
  output logic                busy,
  output logic                done,         // one-cycle pulse; outputs below valid from then until the next start
  output logic                detected,
  output logic signed [31:0]  freq,
  output logic signed [31:0]  rate,
  output logic signed [31:0]  accel
);

  logic [ADDRESS_W-1:0] next_address;
  micro_t               next_word;
  micro_t               word;
  logic                 over;

  tsr_tracker_microcode u_microcode (
    .address (next_address),
    .word    (next_word)
  );

  tsr_tracker_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .next_word    (next_word),
    .detected     (detected),
    .over         (over),
    .next_address (next_address),
    .word         (word),
    .busy         (busy),
    .done         (done)
  );

  tsr_tracker_datapath u_datapath (
    .clk        (clk),
    .rst_n      (rst_n),
    .issue      (busy),
    .word       (word),
    .cand_valid (cand_valid),
    .cand_peak  (cand_peak),
    .cand_mean  (cand_mean),
    .cand_bin   (cand_bin),
    .threshold  (threshold),
    .q_noise    (q_noise),
    .r_noise    (r_noise),
    .p_max      (p_max),
    .detected   (detected),
    .over       (over),
    .freq       (freq),
    .rate       (rate),
    .accel      (accel)
  );

endmodule
