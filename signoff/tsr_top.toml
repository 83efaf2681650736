include = "signoff/tsr_top.limits.toml"
design = "design.json"
patience = 3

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the entry of each bank chain, open while clk_dsp is low, so that the bank's later clock cannot race the shift data"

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
