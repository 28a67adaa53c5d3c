# Salal-QEC decoder block, the implementation's part that both speed grades share

[files]
synth = "build/flow/synth/salal.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The four SRAM types of the kit
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan chains, 40% of the chain clock's period outside the block
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# Functional ports keep their functional budgets in scan shift, where the period is 40 ns
[[timing.port]]
name = "syn_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "cor_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "esc_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan is stitched in layout and compared in functional mode
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Supply feed points: where the chip's TopMetal2 straps are expected to cross the block's TopMetal1 straps,
# a quarter and three quarters of the way up the block
[power]
sources.VDD = [
    ["TopMetal1", 56.20, 160.00],
    ["TopMetal1", 56.20, 485.00],
    ["TopMetal1", 131.80, 160.00],
    ["TopMetal1", 131.80, 485.00],
    ["TopMetal1", 207.40, 160.00],
    ["TopMetal1", 207.40, 485.00],
    ["TopMetal1", 283.00, 160.00],
    ["TopMetal1", 283.00, 485.00],
    ["TopMetal1", 358.60, 160.00],
    ["TopMetal1", 358.60, 485.00],
    ["TopMetal1", 434.20, 160.00],
    ["TopMetal1", 434.20, 485.00],
    ["TopMetal1", 509.80, 160.00],
    ["TopMetal1", 509.80, 485.00],
    ["TopMetal1", 585.40, 160.00],
    ["TopMetal1", 585.40, 485.00],
    ["TopMetal1", 661.00, 160.00],
    ["TopMetal1", 661.00, 485.00],
    ["TopMetal1", 736.60, 160.00],
    ["TopMetal1", 736.60, 485.00],
    ["TopMetal1", 812.20, 160.00],
    ["TopMetal1", 812.20, 485.00],
    ["TopMetal1", 887.80, 160.00],
    ["TopMetal1", 887.80, 485.00],
    ["TopMetal1", 963.40, 160.00],
    ["TopMetal1", 963.40, 485.00],
    ["TopMetal1", 1039.00, 160.00],
    ["TopMetal1", 1039.00, 485.00],
    ["TopMetal1", 1114.60, 160.00],
    ["TopMetal1", 1114.60, 485.00],
    ["TopMetal1", 1190.20, 160.00],
    ["TopMetal1", 1190.20, 485.00],
    ["TopMetal1", 1265.80, 160.00],
    ["TopMetal1", 1265.80, 485.00],
    ["TopMetal1", 1341.40, 160.00],
    ["TopMetal1", 1341.40, 485.00],
    ["TopMetal1", 1417.00, 160.00],
    ["TopMetal1", 1417.00, 485.00],
    ["TopMetal1", 1492.60, 160.00],
    ["TopMetal1", 1492.60, 485.00],
    ["TopMetal1", 1568.20, 160.00],
    ["TopMetal1", 1568.20, 485.00],
    ["TopMetal1", 1643.80, 160.00],
    ["TopMetal1", 1643.80, 485.00],
    ["TopMetal1", 1719.40, 160.00],
    ["TopMetal1", 1719.40, 485.00],
    ["TopMetal1", 1795.00, 160.00],
    ["TopMetal1", 1795.00, 485.00],
    ["TopMetal1", 1870.60, 160.00],
    ["TopMetal1", 1870.60, 485.00],
    ["TopMetal1", 1946.20, 160.00],
    ["TopMetal1", 1946.20, 485.00],
    ["TopMetal1", 2021.80, 160.00],
    ["TopMetal1", 2021.80, 485.00],
    ["TopMetal1", 2097.40, 160.00],
    ["TopMetal1", 2097.40, 485.00],
    ["TopMetal1", 2173.00, 160.00],
    ["TopMetal1", 2173.00, 485.00],
    ["TopMetal1", 2248.60, 160.00],
    ["TopMetal1", 2248.60, 485.00],
    ["TopMetal1", 2324.20, 160.00],
    ["TopMetal1", 2324.20, 485.00],
    ["TopMetal1", 2399.80, 160.00],
    ["TopMetal1", 2399.80, 485.00],
    ["TopMetal1", 2475.40, 160.00],
    ["TopMetal1", 2475.40, 485.00],
    ["TopMetal1", 2551.00, 160.00],
    ["TopMetal1", 2551.00, 485.00],
    ["TopMetal1", 2626.60, 160.00],
    ["TopMetal1", 2626.60, 485.00],
    ["TopMetal1", 2702.20, 160.00],
    ["TopMetal1", 2702.20, 485.00],
    ["TopMetal1", 2777.80, 160.00],
    ["TopMetal1", 2777.80, 485.00],
    ["TopMetal1", 2853.40, 160.00],
    ["TopMetal1", 2853.40, 485.00]
]
sources.VSS = [
    ["TopMetal1", 18.40, 160.00],
    ["TopMetal1", 18.40, 485.00],
    ["TopMetal1", 94.00, 160.00],
    ["TopMetal1", 94.00, 485.00],
    ["TopMetal1", 169.60, 160.00],
    ["TopMetal1", 169.60, 485.00],
    ["TopMetal1", 245.20, 160.00],
    ["TopMetal1", 245.20, 485.00],
    ["TopMetal1", 320.80, 160.00],
    ["TopMetal1", 320.80, 485.00],
    ["TopMetal1", 396.40, 160.00],
    ["TopMetal1", 396.40, 485.00],
    ["TopMetal1", 472.00, 160.00],
    ["TopMetal1", 472.00, 485.00],
    ["TopMetal1", 547.60, 160.00],
    ["TopMetal1", 547.60, 485.00],
    ["TopMetal1", 623.20, 160.00],
    ["TopMetal1", 623.20, 485.00],
    ["TopMetal1", 698.80, 160.00],
    ["TopMetal1", 698.80, 485.00],
    ["TopMetal1", 774.40, 160.00],
    ["TopMetal1", 774.40, 485.00],
    ["TopMetal1", 850.00, 160.00],
    ["TopMetal1", 850.00, 485.00],
    ["TopMetal1", 925.60, 160.00],
    ["TopMetal1", 925.60, 485.00],
    ["TopMetal1", 1001.20, 160.00],
    ["TopMetal1", 1001.20, 485.00],
    ["TopMetal1", 1076.80, 160.00],
    ["TopMetal1", 1076.80, 485.00],
    ["TopMetal1", 1152.40, 160.00],
    ["TopMetal1", 1152.40, 485.00],
    ["TopMetal1", 1228.00, 160.00],
    ["TopMetal1", 1228.00, 485.00],
    ["TopMetal1", 1303.60, 160.00],
    ["TopMetal1", 1303.60, 485.00],
    ["TopMetal1", 1379.20, 160.00],
    ["TopMetal1", 1379.20, 485.00],
    ["TopMetal1", 1454.80, 160.00],
    ["TopMetal1", 1454.80, 485.00],
    ["TopMetal1", 1530.40, 160.00],
    ["TopMetal1", 1530.40, 485.00],
    ["TopMetal1", 1606.00, 160.00],
    ["TopMetal1", 1606.00, 485.00],
    ["TopMetal1", 1681.60, 160.00],
    ["TopMetal1", 1681.60, 485.00],
    ["TopMetal1", 1757.20, 160.00],
    ["TopMetal1", 1757.20, 485.00],
    ["TopMetal1", 1832.80, 160.00],
    ["TopMetal1", 1832.80, 485.00],
    ["TopMetal1", 1908.40, 160.00],
    ["TopMetal1", 1908.40, 485.00],
    ["TopMetal1", 1984.00, 160.00],
    ["TopMetal1", 1984.00, 485.00],
    ["TopMetal1", 2059.60, 160.00],
    ["TopMetal1", 2059.60, 485.00],
    ["TopMetal1", 2135.20, 160.00],
    ["TopMetal1", 2135.20, 485.00],
    ["TopMetal1", 2210.80, 160.00],
    ["TopMetal1", 2210.80, 485.00],
    ["TopMetal1", 2286.40, 160.00],
    ["TopMetal1", 2286.40, 485.00],
    ["TopMetal1", 2362.00, 160.00],
    ["TopMetal1", 2362.00, 485.00],
    ["TopMetal1", 2437.60, 160.00],
    ["TopMetal1", 2437.60, 485.00],
    ["TopMetal1", 2513.20, 160.00],
    ["TopMetal1", 2513.20, 485.00],
    ["TopMetal1", 2588.80, 160.00],
    ["TopMetal1", 2588.80, 485.00],
    ["TopMetal1", 2664.40, 160.00],
    ["TopMetal1", 2664.40, 485.00],
    ["TopMetal1", 2740.00, 160.00],
    ["TopMetal1", 2740.00, 485.00],
    ["TopMetal1", 2815.60, 160.00],
    ["TopMetal1", 2815.60, 485.00]
]

# Crossings between clk_dec and clk_cfg, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_reg", "u_regs.done_reg"]
reason = "the request and reply levels of the four-phase handshake, each through a two-stage synchronizer. The register file follows the request through one synchronizer cleared by the decoder reset and one without reset; they differ for at most one clk_dec cycle, request_taken is set from the first and held by the second, so no access is carried out twice. After a decoder reset the register file replies to a request taken before it only after 15 clk_dec cycles, later than the port's request can still fall, so no late reply acknowledges the port's next request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.addr_reg", "u_cfg_port.wdata_reg", "u_cfg_port.we_reg"]
reason = "request fields, loaded only with a new request and never reset, so they hold still from the request level's rise until the next request, which starts only after the synchronized reply has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reply_reg"]
to = ["u_cfg_port.rdata_reg"]
reason = "reply data, never reset and loaded only as the reply level rises or while it is low, and taken when the synchronized reply is seen. After a decoder reset they are loaded again no earlier than 18 clk_dec cycles after the reset, after the port's last capture of an earlier reply"

[[crossing]]
scheme = "reset"
from = ["rst_dec_n"]
to = ["u_dec_reset.stage1"]
modes = ["func"]
reason = "decoder reset, sampled in assertion and release by its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.stage1"]
modes = ["func"]
reason = "register port reset, sampled in assertion and release by its two-stage synchronizer"
