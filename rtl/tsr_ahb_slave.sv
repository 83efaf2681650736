// AHB-Lite slave on hclk: decodes each transfer and serves it locally or through a register handshake.
module tsr_ahb_slave (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             quiet_rst_n,

  // AHB-LITE
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic [31:0]      hrdata,
  output logic             hresp,

  // HCLK REGISTERS
  output logic [9:0]       local_addr,
  input  logic [31:0]      local_rdata,
  input  logic [2:0]       domain_reset,         // rp, fe, dsp

  // REGISTER HANDSHAKES (rp, fe, dsp)
  input  logic [2:0]       link_run,
  input  logic [2:0]       link_clear,
  output logic [2:0]       req,
  input  logic [2:0]       ack,
  input  logic [2:0][31:0] far_rdata,
  output logic [9:0]       held_addr,
  output logic             held_write,
  output logic [31:0]      held_wdata
);

  // STATES
  // Bit 3 drives hresp and bit 2 drives hreadyout, so both leave flops.
  localparam logic [3:0] IDLE = 4'b0100;
  localparam logic [3:0] ERROR_FIRST = 4'b1000;
  localparam logic [3:0] ERROR_LAST = 4'b1100;
  localparam logic [3:0] WAIT = 4'b0000;
  localparam logic [3:0] REQUEST = 4'b0001;
  localparam logic [3:0] ACKNOWLEDGE = 4'b0010;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic        transfer;
  logic [9:0]  word;
  logic        size_ok;
  logic        hit_local;
  logic        hit_dsp;
  logic        hit_fe;
  logic        hit_rp;
  logic [2:0]  hit_remote;
  logic        bad;
  logic [2:0]  target;                  // one-hot: rp, fe, dsp
  logic [9:0]  addr_q;
  logic        write_q;
  logic [2:0]  ack_seen;
  logic        target_reset;
  logic        target_run;
  logic        target_idle;
  logic        target_ack;
  logic [31:0] target_rdata;
  logic        load_held;
  logic        complete;

  // ADDRESS PHASE DECODE
  assign transfer = hsel & hready & htrans[1] & state[2];
  assign word = haddr[11:2];
  assign local_addr = word;
  assign size_ok = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign hit_local = (word[9:1] == 9'h000);
  assign hit_dsp = ((word >= 10'h040) && (word <= 10'h04A)) || ((word[9:5] == 5'b00100) && (!word[2] || (word[2:0] == 3'd4)));
  assign hit_fe = (word[9:1] == 9'h060);
  assign hit_rp = (word[9:2] == 8'h40);
  assign hit_remote = {hit_rp, hit_fe, hit_dsp};
  assign bad = !size_ok | !(hit_local | hit_dsp | hit_fe | hit_rp);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      target <= '0;
    end else if (transfer) begin
      target <= hit_remote;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      addr_q <= word;
      write_q <= hwrite;
    end
  end

  // TARGET DOMAIN
  tsr_sync #(
    .WIDTH(3)
  ) u_ack_sync (
    .clk(hclk),
    .rst_n(quiet_rst_n),
    .d(ack),
    .q(ack_seen)
  );

  always_comb begin
    target_reset = |(target & domain_reset);
    target_run = |(target & link_run);
    target_ack = |(target & ack_seen);
    target_idle = !(|(target & (req | ack_seen)));
    target_rdata = '0;
    for (int d = 0; d < 3; d++) begin
      if (target[d]) begin
        target_rdata = far_rdata[d];
      end
    end
  end

  // DATA PHASE
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        if (transfer) begin
          if (bad || ((hit_remote & domain_reset) != 3'd0)) begin
            state_next = ERROR_FIRST;
          end else if (hit_local) begin
            state_next = IDLE;
          end else begin
            state_next = WAIT;
          end
        end else begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      WAIT: begin
        if (target_reset) begin
          state_next = ERROR_FIRST;
        end else if (target_run && target_idle) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        state_next = target_run ? ACKNOWLEDGE : ERROR_FIRST;
      end
      default: begin
        if (!target_run) begin
          state_next = ERROR_FIRST;
        end else if (target_ack) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign load_held = (state == WAIT) && (state_next == REQUEST);
  assign complete = (state == ACKNOWLEDGE) && (state_next == IDLE);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      hrdata <= '0;
    end else begin
      state <= state_next;
      if (transfer && hit_local && !hwrite && !bad) begin
        hrdata <= local_rdata;
      end else if (complete && !write_q) begin
        hrdata <= target_rdata;
      end else begin
        hrdata <= '0;
      end
    end
  end

  assign hreadyout = state[2];
  assign hresp = state[3];

  // HELD ACCESS
  // Loaded one edge before the request rises and never while one is open, so
  // the far side always samples settled values.
  always_ff @(posedge hclk) begin
    if (load_held) begin
      held_addr <= addr_q;
      held_write <= write_q;
      held_wdata <= hwdata;
    end
  end

  // REQUEST FLOPS
  // Part of the crossings: hresetn leaves them alone, and the reset sequence
  // clears them once the far side has stopped looking.
  always_ff @(posedge hclk or negedge quiet_rst_n) begin
    if (!quiet_rst_n) begin
      req <= '0;
    end else begin
      for (int d = 0; d < 3; d++) begin
        if (link_clear[d]) begin
          req[d] <= 1'b0;
        end else if ((state == REQUEST) && target[d] && link_run[d]) begin
          req[d] <= 1'b1;
        end else if ((state == ACKNOWLEDGE) && ack_seen[d]) begin
          req[d] <= 1'b0;
        end
      end
    end
  end

endmodule
