// Unit testbench of tsr_tracker against vectors from the bit-exact model.
module tracker_tb;

  import tsr_pkg::*;

  localparam int WORDS = 12;
  localparam int RECORDS = 4096;
  localparam int WATCHDOG = 4000;
  localparam int REPORT_LIMIT = 10;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                start = 1'b0;
  logic                cand_valid = 1'b0;
  logic [31:0]         cand_peak = '0;
  logic [31:0]         cand_mean = '0;
  logic [FFT_LOG2-1:0] cand_bin = '0;
  logic [15:0]         threshold = '0;
  logic [31:0]         q_noise = '0;
  logic [31:0]         r_noise = '0;
  logic [31:0]         p_max = '0;
  logic                busy;
  logic                done;
  logic                detected;
  logic signed [31:0]  freq;
  logic signed [31:0]  rate;
  logic signed [31:0]  accel;

  tsr_tracker dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .cand_valid (cand_valid),
    .cand_peak  (cand_peak),
    .cand_mean  (cand_mean),
    .cand_bin   (cand_bin),
    .threshold  (threshold),
    .q_noise    (q_noise),
    .r_noise    (r_noise),
    .p_max      (p_max),
    .busy       (busy),
    .done       (done),
    .detected   (detected),
    .freq       (freq),
    .rate       (rate),
    .accel      (accel)
  );

  always #4.255 clk = ~clk;

  logic [31:0] vectors [WORDS*RECORDS];
  string       folder;
  int          passed = 0;
  int          failed = 0;
  int          reported = 0;

  // ONE UPDATE
  task automatic run_update(string name, int index, logic [31:0] record [WORDS]);
    int  cycles;
    bit  good;

    if (record[0][0]) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
    end

    cand_valid = record[0][1];
    cand_peak = record[1];
    cand_mean = record[2];
    cand_bin = record[3][FFT_LOG2-1:0];
    threshold = record[4][15:0];
    q_noise = record[5];
    r_noise = record[6];
    p_max = record[7];

    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    good = busy;

    // A start while busy must change nothing
    while (!done && cycles < WATCHDOG) begin
      start = cycles == 5;
      @(negedge clk);
      cycles++;
      if (!done && !busy) begin
        good = 1'b0;
      end
    end
    start = 1'b0;

    good &= done && !busy;
    good &= cycles == int'(record[11]);
    good &= detected == record[0][2];
    good &= freq == record[8] && rate == record[9] && accel == record[10];

    // Outputs hold until the next start
    repeat (3) begin
      @(negedge clk);
      good &= !done && !busy;
      good &= freq == record[8] && rate == record[9] && accel == record[10];
    end

    if (good) begin
      passed++;
    end else begin
      failed++;
      if (reported < REPORT_LIMIT) begin
        reported++;
        $display("FAIL %s update %0d: detected %0d/%0d freq %08x/%08x rate %08x/%08x accel %08x/%08x cycles %0d/%0d",
                 name, index, detected, record[0][2], freq, record[8], rate, record[9], accel, record[10],
                 cycles, record[11]);
      end
    end
  endtask

  // ONE SEQUENCE
  task automatic run_sequence(string name);
    logic [31:0] record [WORDS];
    int          count;
    int          failed_before;

    for (int i = 0; i < WORDS * RECORDS; i++) begin
      vectors[i] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "/", name, ".hex"}, vectors);
    failed_before = failed;
    count = 0;
    while (count < RECORDS && vectors[WORDS*count] != 32'hFFFF_FFFF) begin
      for (int w = 0; w < WORDS; w++) begin
        record[w] = vectors[WORDS*count + w];
      end
      run_update(name, count, record);
      count++;
    end
    if (count == 0) begin
      failed++;
      $display("FAIL %s: no vectors", name);
    end
    $display("%s: %0d updates, %0d failed", name, count, failed - failed_before);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/tracker";
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run_sequence("steady");
    run_sequence("ramp");
    run_sequence("fade");
    run_sequence("rfloor");
    run_sequence("edges");
    run_sequence("detect");
    run_sequence("limits");
    run_sequence("false");
    run_sequence("descent");
    run_sequence("longfade");
    run_sequence("random");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tracker testbench failed");
    end
    $finish;
  end

endmodule
