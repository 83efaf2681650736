// Tracker microinstruction counter with natural addressing, branches at chain outputs, track state and a microinstruction register.
module tsr_tracker_control
  import tsr_tracker_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  micro_t               next_word,
  input  logic                 detected,
  input  logic                 over,
  output logic [ADDRESS_W-1:0] next_address,
  output micro_t               word,
  output logic                 busy,
  output logic                 done
);

  logic [ADDRESS_W-1:0] address;
  logic                 lost;                         // no track since reset
  logic                 accepted;                     // last detection accepted or restarted at
  logic [1:0]           rejected;                     // rejections since two consecutive acceptances
  logic                 taken;
  logic                 finish;

  // BRANCH CONDITION
  always_comb begin
    case (word.cond)
      COND_MISS:    taken = !detected;
      COND_FIT:     taken = !over;
      COND_OUTSIDE: taken = over;
      COND_LOST:    taken = lost;
      COND_LIMIT:   taken = rejected == 2'd2;
      default:      taken = 1'b1;
    endcase
  end

  // NEXT ADDRESS
  // The case table is read at the next address, so the word register holds the word of the current one.
  assign finish = busy && word.seq == SEQ_END;

  always_comb begin
    if (!busy || finish) begin
      next_address = '0;
    end else if (word.seq == SEQ_BRANCH && taken) begin
      next_address = word.target;
    end else begin
      next_address = address + 1'b1;
    end
  end

  // COUNTER AND WORD REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      word <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      address <= next_address;
      word <= next_word;
      busy <= busy ? !finish : start;
      done <= finish;
    end
  end

  // TRACK STATE
  // An acceptance clears the count only after another acceptance, so a prediction that meets the tone every other block still reaches the limit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 1'b1;
      accepted <= 1'b0;
      rejected <= '0;
    end else if (busy) begin
      case (word.track)
        TRACK_ACCEPT: begin
          accepted <= 1'b1;
          if (accepted) begin
            rejected <= '0;
          end
        end
        TRACK_REJECT: begin
          accepted <= 1'b0;
          rejected <= rejected + 1'b1;
        end
        TRACK_RESTART: begin
          lost <= 1'b0;
          accepted <= 1'b1;
          rejected <= '0;
        end
        default: ;
      endcase
    end
  end

endmodule
