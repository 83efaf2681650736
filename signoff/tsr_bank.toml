include = "signoff/tsr_bank.limits.toml"
design = "designs/tsr_bank.json"

[vars]
bank = "build/tsr_bank"

[files]
synth = "$bank/results/ihp-sg13g2/tsr_bank/base/1_2_yosys.v"
odb = "$bank/results/ihp-sg13g2/tsr_bank/base/6_final.odb"
gds = "$bank/results/ihp-sg13g2/tsr_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsr_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsr_bank.shift.sdc"]

# Port budgets of the bank, derived from the top's launch and capture registers
# next to the bank pins (see the SDC)
[[timing.port]]
name = "bb_*"
input_ns = [-2.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [-2.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "res_*"
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [-2.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_mode"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rst_dsp_n"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "clk_dsp"
driver = "sg13g2_buf_2"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Not placed in the bank, but the memory wrapper names it in a branch that
# the bench must still build
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and the chains are stitched after placement; the scan ports stand in the RTL with outputs tied low"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
modes = ["func"]
reason = "asserted asynchronously by the top, released through the bank's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizer, so the tester drives every flop's reset directly"
