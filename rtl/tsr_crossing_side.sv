// One side of a clock-domain crossing: isolates, clears and restarts it around a reset of either side.
module tsr_crossing_side (
  input  logic       clk,
  input  logic       quiet_rst_n,          // asserted only while every domain is in reset
  input  logic       live,                 // own domain out of reset, synchronous to clk
  input  logic [1:0] far_state,            // state of the other side, other clock
  output logic [1:0] state,
  output logic       run,                  // crossing may be used
  output logic       clear,                // hold the crossing registers at their reset value
  output logic       clear_start,          // clear for units that keep running: first cycle, and every cycle while the own domain is in reset
  output logic       own_reset             // the own domain is in reset, or a reset of it waits for the clear that serves it
);

  // STATES
  // Gray order, so that the other side's two-flop copy never shows a state that
  // was not passed. Bit 0 is set while this side has stopped using the
  // crossing, bit 1 while its registers are held clear.
  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] ISOLATE = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] RELEASE = 2'b10;

  logic [1:0] far_seen;
  logic       far_stopped;
  logic       far_cleared;
  logic [1:0] state_next;
  logic       done;                        // this reset of the own domain has been served
  logic       unserved;                    // the own domain has been in reset, and no clear has served that reset yet
  logic       cleared;                     // registers held clear for at least one edge
  logic       run_delayed;

  tsr_sync #(
    .WIDTH(2)
  ) u_far_sync (
    .clk(clk),
    .rst_n(quiet_rst_n),
    .d(far_state),
    .q(far_seen)
  );

  assign far_stopped = far_seen[0];
  assign far_cleared = far_seen[1];

  // SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if ((!live && !done) || far_stopped) begin
          state_next = ISOLATE;
        end
      end
      ISOLATE: begin
        if (far_stopped) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (cleared && far_cleared) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (far_seen != CLEAR) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge quiet_rst_n) begin
    if (!quiet_rst_n) begin
      state <= RUN;
      cleared <= 1'b0;
      run_delayed <= 1'b1;
    end else begin
      state <= state_next;
      cleared <= (state == CLEAR);
      run_delayed <= (state == RUN);
    end
  end

  // A reset of the own domain is served once the crossing has been cleared
  // during it, and the crossing restarts while the domain is still held. A
  // reset that begins after the clear of another side's sequence gets a
  // sequence of its own. Everything was cleared at power-up, so that reset
  // counts as served.
  always_ff @(posedge clk or negedge quiet_rst_n) begin
    if (!quiet_rst_n) begin
      done <= 1'b1;
    end else if (live) begin
      done <= 1'b0;
    end else if (state == CLEAR) begin
      done <= 1'b1;
    end
  end

  // A reset shorter than its minimum may end before the clear that serves it,
  // so the clear still tells a reset of the own domain from one of the other
  // side's alone.
  always_ff @(posedge clk or negedge quiet_rst_n) begin
    if (!quiet_rst_n) begin
      unserved <= 1'b0;
    end else if (!live && !done) begin
      unserved <= 1'b1;
    end else if (state == CLEAR) begin
      unserved <= 1'b0;
    end
  end

  // The crossing is used one edge after RUN is entered, so that data
  // synchronizers have settled behind the state synchronizer.
  assign run = run_delayed & (state == RUN);
  assign clear = state[1];
  assign clear_start = (state == CLEAR) & (!cleared | !live);
  assign own_reset = !live | unserved;

endmodule
