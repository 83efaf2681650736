`timescale 1ns / 1ps

module fft_tb;
  import tsr_pkg::*;

  localparam int TAG_W = 12;
  localparam int MAX_PUSHES = 32 * FFT_LEN;
  localparam int PREAMBLE = 37;       // pushes before the first frame
  localparam int FLUSH_GAP = 300;     // idle cycles before the flush frame
  localparam real PERIOD = 8.51;
  localparam int REGISTERS = 1 + FFT_LOG2 + 3 * ((FFT_LOG2 - 1) / 2);  // output R cycles after a push

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        in_valid = 1'b0;
  logic                        in_first = 1'b0;
  logic [TAG_W-1:0]            in_tag = '0;
  logic signed [FFT_IN_W-1:0]  in_re = '0;
  logic signed [FFT_IN_W-1:0]  in_im = '0;
  logic                        out_valid;
  logic                        out_first;
  logic [TAG_W-1:0]            out_tag;
  logic [FFT_LOG2-1:0]         out_bin;
  logic signed [FFT_OUT_W-1:0] out_re;
  logic signed [FFT_OUT_W-1:0] out_im;

  tsr_fft #(
    .TAG_W(TAG_W)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_tag(in_tag),
    .in_re(in_re),
    .in_im(in_im),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_tag(out_tag),
    .out_bin(out_bin),
    .out_re(out_re),
    .out_im(out_im)
  );

  always #(PERIOD / 2) clk = ~clk;

  // VECTORS
  int push_first [MAX_PUSHES];
  int push_tag [MAX_PUSHES];
  int push_re [MAX_PUSHES];
  int push_im [MAX_PUSHES];
  int pushes = 0;
  int expect_first [MAX_PUSHES];
  int expect_tag [MAX_PUSHES];
  int expect_bin [MAX_PUSHES];
  int expect_re [MAX_PUSHES];
  int expect_im [MAX_PUSHES];
  int expected = 0;

  task automatic read_vectors(input string name, input bit is_input);
    int file;
    string line;
    int fields [5];
    int count;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (is_input) begin
        count = $sscanf(line, "%d %d %d %d", fields[0], fields[1], fields[2], fields[3]);
        if (count != 4) begin
          $fatal(1, "bad line in %s: %s", name, line);
        end
        push_first[pushes] = fields[0];
        push_tag[pushes] = fields[1];
        push_re[pushes] = fields[2];
        push_im[pushes] = fields[3];
        pushes++;
      end else begin
        count = $sscanf(line, "%d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4]);
        if (count != 5) begin
          $fatal(1, "bad line in %s: %s", name, line);
        end
        expect_first[expected] = fields[0];
        expect_tag[expected] = fields[1];
        expect_bin[expected] = fields[2];
        expect_re[expected] = fields[3];
        expect_im[expected] = fields[4];
        expected++;
      end
    end
    $fclose(file);
  endtask

  // CHECKER
  int received = 0;
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  bit started = 1'b0;
  int push_index = 0;
  int frame_ends [$];
  int frame_end;

  // Stimulus changes on the falling edge, so the rising edge samples settled pushes.
  always @(posedge clk) begin
    cycle++;
    if (in_valid && (started || in_first)) begin
      started = 1'b1;
      push_index = in_first ? 0 : push_index + 1;
      if (push_index == FFT_LEN - 1) begin
        frame_ends.push_back(cycle);
      end
    end
  end

  always @(negedge clk) begin
    // Output 0 of a frame must appear in the REGISTERS-th cycle after the frame's last push.
    if (rst_n && out_valid && out_first) begin
      frame_end = (frame_ends.size() > 0) ? frame_ends.pop_front() : -1;
      if (cycle + 1 - frame_end != REGISTERS) begin
        failed++;
        $display("cycle %0d: output 0 of a frame %0d cycles after its last push, expected %0d",
                 cycle, cycle + 1 - frame_end, REGISTERS);
      end
    end

    if (rst_n && out_valid) begin
      if (received >= expected) begin
        failed++;
        $display("cycle %0d: output %0d beyond the %0d expected", cycle, received, expected);
      end else if (out_first !== expect_first[received][0]
                   || out_tag !== TAG_W'(expect_tag[received])
                   || out_bin !== FFT_LOG2'(expect_bin[received])
                   || out_re !== FFT_OUT_W'(expect_re[received])
                   || out_im !== FFT_OUT_W'(expect_im[received])) begin
        failed++;
        if (failed <= 10) begin
          $display("cycle %0d: output %0d is first %0d tag %0d bin %0d (%0d, %0d), expected %0d %0d %0d (%0d, %0d)",
                   cycle, received, out_first, out_tag, out_bin, out_re, out_im,
                   expect_first[received], expect_tag[received], expect_bin[received],
                   expect_re[received], expect_im[received]);
        end
      end else begin
        passed++;
      end
      received++;
    end
  end

  // STIMULUS
  task automatic idle(input int cycles);
    in_valid = 1'b0;
    in_first = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic push(input bit first, input int tag, input int re, input int im);
    in_valid = 1'b1;
    in_first = first;
    in_tag = TAG_W'(tag);
    in_re = FFT_IN_W'(re);
    in_im = FFT_IN_W'(im);
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
  endtask

  initial begin
    int frame;
    int gap_percent;
    void'($urandom(FFT_LOG2));
    read_vectors($sformatf("tests/cases/fft/fft%0d_input.txt", FFT_LOG2), 1'b1);
    read_vectors($sformatf("tests/cases/fft/fft%0d_expected.txt", FFT_LOG2), 1'b0);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // Pushes that belong to no frame must give no output.
    for (int i = 0; i < PREAMBLE; i++) begin
      push(1'b0, 0, $urandom_range(255) - 128, $urandom_range(255) - 128);
    end
    idle(5);

    for (int i = 0; i < pushes; i++) begin
      frame = i / FFT_LEN;
      if (i == pushes - FFT_LEN) begin
        idle(FLUSH_GAP);
      end
      gap_percent = (frame % 3 == 0) ? 0 : (frame % 3 == 1) ? 20 : 60;
      while ($urandom_range(99) < gap_percent) begin
        idle($urandom_range(3) + 1);
      end
      push(push_first[i][0], push_tag[i], push_re[i], push_im[i]);
    end

    // Every output of the last data frame must leave without a further push.
    idle(4 * FFT_LOG2 + 20);

    if (received != expected) begin
      failed += expected - received;
      $display("%0d of %0d expected outputs received", received, expected);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "FFT unit test failed at FFT_LOG2 = %0d", FFT_LOG2);
    end
    $finish;
  end

  initial begin
    #(PERIOD * (4 * MAX_PUSHES + 10000));
    $fatal(1, "watchdog: %0d of %0d outputs", received, expected);
  end

endmodule
