include = "signoff/tsr_top.limits.toml"
design = "design.json"
patience = 8

[vars]
bank = "build/tsr_bank"
top = "build/tsr_top"

[files]
synth = "$top/results/ihp-sg13g2/tsr_top/base/1_2_yosys.v"
odb = "$top/results/ihp-sg13g2/tsr_top/base/6_final.odb"
gds = "$top/results/ihp-sg13g2/tsr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsr_top.shift.sdc"]

# Ports outside the specification's budgets: hresetn is an AHB-Lite input,
# and the clocks, resets and test pins have the same driver
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [1.0, 11.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_clk"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_2"
load_ff = 10

# Scan ports against clk_dsp in functional mode. In shift, scan ports take a quarter of scan_clk's period each way, functional
# ports with their functional budgets against scan_clk
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.3, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [1.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_ns = [1.0, 5.0]
output_ns = [-0.3, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [1.0, 11.0]
output_ns = [-0.3, 11.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [1.0, 11.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[macro]]
name = "tsr_bank"
lef = "$bank/views/tsr_bank.lef"
gds = "$bank/results/ihp-sg13g2/tsr_bank/base/6_final.gds"
lib = { slow = "$bank/views/tsr_bank_slow.lib", typical = "$bank/views/tsr_bank_typ.lib", fast = "$bank/views/tsr_bank_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and the chains, with their lockup latches, are stitched after placement; the scan ports stand in the RTL with outputs tied low"

# Only top ports can be listed as rewired, so the bank scan inputs are held at
# the RTL's tie instead. With scan_en low no bank output depends on them, as
# the bank's own equivalence proves.
[[inserted]]
hold = { "u_bank*/scan_in*" = 0 }
stage = "layout"
reason = "the bank scan inputs are tied low in the RTL and driven by the top's lockup latches once the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the entry of each bank chain, open while clk_dsp is high, so that the shift data changes on the rising edge, half a period away from the bank's falling-edge head flops and their later clock"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave serves NONSEQ and SEQ alike, so only htrans[1] is decoded"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n", "rst_fe_n", "rst_rp_n"]
to = ["u_control.u_reset_control.u_reset_sync_*"]
reason = "each domain reset, and the quiet reset that needs all four low, is released through a two-stage tsr_reset_sync in the receiving clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_control.u_reset_control.u_reset_sync_quiet_*"]
reason = "hresetn joins the quiet reset, which each other clock releases through its own tsr_reset_sync"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["hresetn"]
to = ["u_control.u_reset_control.u_live_ahb.stage1"]
reason = "the level of hresetn, whose assertion is asynchronous, is taken through a two-flop tsr_sync for the live flag of hclk"

# Naming hresetn above makes every path from it asynchronous
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["hresetn"]
to = ["u_control.u_ahb_slave.state", "u_control.u_ahb_slave.target", "u_control.u_ahb_slave.hrdata"]
reason = "the fabric releases hresetn synchronously to hclk, as AHB-Lite requires, and the release is timed at the slave's flops as an hclk input"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_dsp_n"]
to = ["u_bank*.rst_dsp_n"]
reason = "every bank releases rst_dsp_n through its own tsr_reset_sync, which the bank's sign-off checks as a reset crossing"

# scan_mode bypasses the reset synchronizers, so in shift each reset reaches
# the scan_clk flops directly
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_dsp_n", "rst_fe_n", "rst_rp_n"]
reason = "the tester drives every reset directly in scan mode and holds it inactive while scan_clk shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.req", "u_control.u_register_port_*.ack"]
to = ["u_control.u_register_port_*.u_req_sync.stage1", "u_control.u_ahb_slave.u_ack_sync.stage1"]
reason = "request and acknowledge levels of the register handshakes, each through a two-flop tsr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reset_control.u_*.state"]
to = ["u_control.u_reset_control.u_*.u_far_sync.stage1"]
reason = "Gray-coded 2-bit state of each crossing's reset sequencer, through a two-flop tsr_sync into the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reset_control.u_reset_sync_dsp.stage2", "u_control.u_reset_control.u_reset_sync_fe.stage2", "u_control.u_reset_control.u_reset_sync_rp.stage2"]
to = ["u_control.u_reset_control.u_domain_live_ahb.stage1"]
reason = "each domain's released reset, sampled as a level by a two-flop tsr_sync in hclk for STATUS"

# The top bit of a Gray count equals the binary one, and synthesis keeps one
# flop for both, under either name: R23 kept wr_bin[3] and rd_bin[3], R27
# wr_gray[3] and rd_bin[3]. So each pointer is named by its prefix, which
# matches the Gray and binary registers and the synchronizer's output net, and
# 'to' holds the entry to the synchronizers' first stages.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_sample_fifo.wr_*", "u_control.u_sample_fifo.rd_*"]
to = ["u_control.u_sample_fifo.u_wr_gray_sync.stage1", "u_control.u_sample_fifo.u_rd_gray_sync.stage1"]
reason = "4-bit Gray write and read pointers of the sample FIFO, each through a two-flop tsr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_recorder_write.rec_word_gray", "u_recorder_write.rec_active"]
to = ["u_control.u_recorder_link.u_sync.stage1"]
reason = "Gray word pointer of the recorder, from a register of its own, and the record-active level, through a two-flop tsr_sync into clk_rp"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_sample_fifo.words"]
to = ["u_control.u_broadcast.block_data"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it stays unchanged until the read pointer passes it"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.held_addr", "u_control.u_ahb_slave.held_write", "u_control.u_ahb_slave.held_wdata"]
reason = "the access is loaded one hclk edge before the request rises and held until it is acknowledged, and the far side uses it only in the strobe that follows its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_register_port_*.held_rdata"]
to = ["u_control.u_ahb_slave.hrdata"]
reason = "read data is loaded with the acknowledge and changes only at the next access, and hclk takes it only after the synchronized acknowledge"

# At FFT_LOG2 = 7 the largest sub-transform of a rotator is 128, so every
# twiddle address is the exponent shifted left by at least two bits
[[coverage.exclude]]
module = "tsr_fft_twiddle"
text = [
  "7'd1: entry", "7'd2: entry", "7'd3: entry", "7'd5: entry", "7'd6: entry", "7'd7: entry",
  "7'd9: entry", "7'd10: entry", "7'd11: entry", "7'd13: entry", "7'd14: entry", "7'd15: entry",
  "7'd17: entry", "7'd18: entry", "7'd19: entry", "7'd21: entry", "7'd22: entry", "7'd23: entry",
  "7'd25: entry", "7'd26: entry", "7'd27: entry", "7'd29: entry", "7'd30: entry", "7'd31: entry",
  "7'd33: entry", "7'd34: entry", "7'd35: entry", "7'd37: entry", "7'd38: entry", "7'd39: entry",
  "7'd41: entry", "7'd42: entry", "7'd43: entry", "7'd45: entry", "7'd46: entry", "7'd47: entry",
  "7'd49: entry", "7'd50: entry", "7'd51: entry", "7'd53: entry", "7'd54: entry", "7'd55: entry",
  "7'd57: entry", "7'd58: entry", "7'd59: entry", "7'd61: entry", "7'd62: entry", "7'd63: entry",
]
reason = "twiddle addresses are multiples of 4 at FFT_LOG2 = 7; the other octant entries serve only FFT_LOG2 = 8 and 9"

