// Tracker microcode, one word per address, as a case table in logic.
module tsr_tracker_microcode
  import tsr_tracker_pkg::*;
(
  input  logic [ADDRESS_W-1:0] address,
  output micro_t               word
);

  function automatic micro_t alu(logic [3:0] op, logic [4:0] src_a, logic [4:0] src_b, logic [3:0] dst);
    alu = '0;
    alu.op = op;
    alu.src_a = src_a;
    alu.src_b = src_b;
    alu.dst = dst;
  endfunction

  function automatic micro_t alu_half(logic [3:0] op, logic [4:0] src_a, logic [4:0] src_b, logic [3:0] dst);
    alu_half = alu(op, src_a, src_b, dst);
    alu_half.half = 1'b1;
  endfunction

  function automatic micro_t mul(logic [4:0] src_a, logic [4:0] src_b, logic [2:0] window, logic [3:0] dst);
    mul = alu(OP_MUL, src_a, src_b, dst);
    mul.window = window;
  endfunction

  function automatic micro_t counted(micro_t base);
    counted = base;
    counted.norm = 1'b1;
  endfunction

  function automatic micro_t branch(micro_t base, logic [2:0] cond, logic [ADDRESS_W-1:0] target);
    branch = base;
    branch.seq = SEQ_BRANCH;
    branch.cond = cond;
    branch.target = target;
  endfunction

  function automatic micro_t track(micro_t base, logic [1:0] action);
    track = base;
    track.track = action;
  endfunction

  function automatic micro_t finish(logic [1:0] action);
    finish = '0;
    finish.seq = SEQ_END;
    finish.track = action;
  endfunction

  localparam micro_t NOP = '0;

  always_comb begin
    word = NOP;
    case (address)
      // ENTRY
      8'd0:   word = mul(SRC_THR, SRC_MEAN, WIN_D, REG_T5);

      // PREDICTION
      8'd1:   word = alu(OP_ADD, SRC_P00, SRC_P01, REG_T0);
      8'd2:   word = alu(OP_ADD, SRC_P01, SRC_P11, REG_T1);
      8'd3:   word = alu(OP_ADD, SRC_P02, SRC_P12, REG_T2);
      8'd4:   word = alu(OP_ADD, SRC_P11, SRC_P12, REG_T3);
      8'd5:   word = alu_half(OP_ADD, SRC_T0, SRC_P02, REG_T0);
      8'd6:   word = alu_half(OP_ADD, SRC_T1, SRC_P12, REG_T1);
      8'd7:   word = alu_half(OP_ADD, SRC_T2, SRC_P22, REG_P02);
      8'd8:   word = alu(OP_ADD, SRC_P12, SRC_P22, REG_P12);
      8'd9:   word = alu_half(OP_ADDW, SRC_RT, SRC_AC, REG_T4);
      8'd10:  word = alu(OP_ADD, SRC_T1, SRC_P02, REG_P01);
      8'd11:  word = alu(OP_ADD, SRC_T0, SRC_T1, REG_T0);
      8'd12:  word = alu(OP_ADD, SRC_T3, SRC_P12, REG_P11);
      8'd13:  word = alu(OP_ADDW, SRC_F, SRC_T4, REG_F);
      8'd14:  word = alu_half(OP_ADD, SRC_T0, SRC_P02, REG_P00);
      8'd15:  word = alu(OP_ADD, SRC_RT, SRC_AC, REG_RT);
      8'd16:  word = alu(OP_ADD, SRC_P22, SRC_QN, REG_P22);
      8'd17:  word = alu(OP_CMPU, SRC_T5, SRC_PEAK, REG_NONE);
      8'd18:  word = alu(OP_MAX, SRC_P00, SRC_ZERO, REG_P00);
      8'd19:  word = alu(OP_MAX, SRC_P11, SRC_ZERO, REG_P11);
      8'd20:  word = alu(OP_MAX, SRC_P22, SRC_ZERO, REG_P22);

      // CEILING AFTER THE PREDICTION
      8'd21:  word = alu(OP_OVER, SRC_P00, SRC_PMAX, REG_NONE);
      8'd22:  word = alu(OP_OVERO, SRC_P11, SRC_PMAX, REG_NONE);
      8'd23:  word = alu(OP_OVERO, SRC_P22, SRC_PMAX, REG_NONE);
      8'd25:  word = branch(NOP, COND_FIT, 8'd33);
      8'd26:  word = alu_half(OP_ADD, SRC_ZERO, SRC_P00, REG_P00);
      8'd27:  word = alu_half(OP_ADD, SRC_ZERO, SRC_P01, REG_P01);
      8'd28:  word = alu_half(OP_ADD, SRC_ZERO, SRC_P02, REG_P02);
      8'd29:  word = alu_half(OP_ADD, SRC_ZERO, SRC_P11, REG_P11);
      8'd30:  word = alu_half(OP_ADD, SRC_ZERO, SRC_P12, REG_P12);
      8'd31:  word = alu_half(OP_ADD, SRC_ZERO, SRC_P22, REG_P22);
      8'd32:  word = branch(NOP, COND_ALWAYS, 8'd21);
      8'd33:  word = branch(NOP, COND_MISS, 8'd130);

      // GATE AND GAIN
      // The gate compares round(y^2 / 64) with floor(S / 4) while the normalization and seed run.
      8'd34:  word = branch(alu(OP_MAX, SRC_RN, SRC_RMIN, REG_T0), COND_LOST, 8'd133);
      8'd35:  word = alu(OP_SUBW, SRC_Z, SRC_F, REG_T1);
      8'd37:  word = counted(alu(OP_ADD, SRC_P00, SRC_T0, REG_T2));
      8'd38:  word = mul(SRC_T1, SRC_T1, WIN_G, REG_T0);
      8'd40:  word = mul(SRC_T2, SRC_POW, WIN_N, REG_T3);
      8'd41:  word = alu_half(OP_ADD, SRC_ZERO, SRC_T2, REG_T5);
      8'd44:  word = alu_half(OP_OVER, SRC_T0, SRC_T5, REG_NONE);
      8'd45:  word = mul(SRC_T3, SRC_SEED1, WIN_R, REG_T4);
      8'd46:  word = branch(NOP, COND_OUTSIDE, 8'd131);
      8'd47:  word = track(NOP, TRACK_ACCEPT);
      8'd50:  word = alu(OP_SUBW, SRC_SEED0, SRC_T4, REG_T5);
      8'd53:  word = mul(SRC_T3, SRC_T5, WIN_R, REG_T4);
      8'd58:  word = alu(OP_SUBW, SRC_TWO, SRC_T4, REG_T4);
      8'd61:  word = mul(SRC_T5, SRC_T4, WIN_R, REG_T5);
      8'd66:  word = mul(SRC_T3, SRC_T5, WIN_R, REG_T4);
      8'd71:  word = alu(OP_SUBW, SRC_TWO, SRC_T4, REG_T4);
      8'd74:  word = mul(SRC_T5, SRC_T4, WIN_R, REG_T5);
      8'd79:  word = mul(SRC_T3, SRC_T5, WIN_R, REG_T4);
      8'd84:  word = alu(OP_SUBW, SRC_TWO, SRC_T4, REG_T4);
      8'd87:  word = mul(SRC_T5, SRC_T4, WIN_R, REG_T5);
      8'd92:  word = mul(SRC_P00, SRC_T5, WIN_K, REG_T0);
      8'd93:  word = mul(SRC_P01, SRC_T5, WIN_K, REG_T2);
      8'd94:  word = mul(SRC_P02, SRC_T5, WIN_K, REG_T3);

      // MEASUREMENT UPDATE
      // Products land in five temporaries in turn, each read by the adder five words after its issue.
      8'd97:  word = mul(SRC_T0, SRC_T1, WIN_Q, REG_T4);
      8'd98:  word = mul(SRC_T2, SRC_T1, WIN_Q, REG_T5);
      8'd99:  word = mul(SRC_T3, SRC_T1, WIN_Q, REG_T1);
      8'd100: word = mul(SRC_T0, SRC_P00, WIN_Q, REG_T0);
      8'd101: word = mul(SRC_T0, SRC_P01, WIN_Q, REG_T2);
      8'd102: word = mul(SRC_T0, SRC_P02, WIN_Q, REG_T4);
      8'd103: word = mul(SRC_T2, SRC_P01, WIN_Q, REG_T5);
      8'd104: word = mul(SRC_T2, SRC_P02, WIN_Q, REG_T1);
      8'd105: word = mul(SRC_T3, SRC_P02, WIN_Q, REG_T0);
      8'd106: word = alu(OP_ADDW, SRC_F, SRC_T4, REG_F);
      8'd107: word = alu(OP_ADD, SRC_RT, SRC_T5, REG_RT);
      8'd108: word = alu(OP_ADD, SRC_AC, SRC_T1, REG_AC);
      8'd109: word = alu(OP_SUB, SRC_P00, SRC_T0, REG_P00);
      8'd110: word = alu(OP_SUB, SRC_P01, SRC_T2, REG_P01);
      8'd111: word = alu(OP_SUB, SRC_P02, SRC_T4, REG_P02);
      8'd112: word = alu(OP_SUB, SRC_P11, SRC_T5, REG_P11);
      8'd113: word = alu(OP_SUB, SRC_P12, SRC_T1, REG_P12);
      8'd114: word = alu(OP_SUB, SRC_P22, SRC_T0, REG_P22);
      8'd115: word = alu(OP_MAX, SRC_P00, SRC_ZERO, REG_P00);
      8'd116: word = alu(OP_MAX, SRC_P11, SRC_ZERO, REG_P11);
      8'd117: word = alu(OP_MAX, SRC_P22, SRC_ZERO, REG_P22);

      // CEILING AFTER THE MEASUREMENT
      8'd118: word = alu(OP_OVER, SRC_P00, SRC_PMAX, REG_NONE);
      8'd119: word = alu(OP_OVERO, SRC_P11, SRC_PMAX, REG_NONE);
      8'd120: word = alu(OP_OVERO, SRC_P22, SRC_PMAX, REG_NONE);
      8'd122: word = branch(NOP, COND_FIT, 8'd130);
      8'd123: word = alu_half(OP_ADD, SRC_ZERO, SRC_P00, REG_P00);
      8'd124: word = alu_half(OP_ADD, SRC_ZERO, SRC_P01, REG_P01);
      8'd125: word = alu_half(OP_ADD, SRC_ZERO, SRC_P02, REG_P02);
      8'd126: word = alu_half(OP_ADD, SRC_ZERO, SRC_P11, REG_P11);
      8'd127: word = alu_half(OP_ADD, SRC_ZERO, SRC_P12, REG_P12);
      8'd128: word = alu_half(OP_ADD, SRC_ZERO, SRC_P22, REG_P22);
      8'd129: word = branch(NOP, COND_ALWAYS, 8'd118);

      // END
      8'd130: word = finish(TRACK_KEEP);

      // REJECTION
      // The seed product of word 45 lands in T4 after this exit, and no word from here on reads T4.
      8'd131: word = branch(NOP, COND_LIMIT, 8'd133);
      8'd132: word = finish(TRACK_REJECT);

      // RESTART AT THE MEASUREMENT
      8'd133: word = alu(OP_ADDW, SRC_Z, SRC_ZERO, REG_F);
      8'd134: word = alu(OP_ADD, SRC_ZERO, SRC_ZERO, REG_RT);
      8'd135: word = alu(OP_ADD, SRC_ZERO, SRC_ZERO, REG_AC);
      8'd136: word = alu(OP_ADD, SRC_ZERO, SRC_PMAX, REG_P00);
      8'd137: word = alu(OP_ADD, SRC_ZERO, SRC_PMAX, REG_P11);
      8'd138: word = alu(OP_ADD, SRC_ZERO, SRC_PMAX, REG_P22);
      8'd139: word = alu(OP_ADD, SRC_ZERO, SRC_ZERO, REG_P01);
      8'd140: word = alu(OP_ADD, SRC_ZERO, SRC_ZERO, REG_P02);
      8'd141: word = alu(OP_ADD, SRC_ZERO, SRC_ZERO, REG_P12);
      8'd142: word = finish(TRACK_RESTART);
      default: word = NOP;
    endcase
  end

endmodule
