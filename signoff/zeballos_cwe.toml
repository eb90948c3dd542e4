# Zeballos-CWE sign-off configuration (the implementation's part)
include = "signoff/zeballos_cwe.limits.toml"
design = "design.json"
patience = 4

# the flow variant that make builds
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/zeballos_cwe/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/zeballos_cwe/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/zeballos_cwe/$variant/6_final.gds"

# the kit's main rules; its extra rules run in a release
[decks]
extra_rules = false

# modes
[[mode]]
name = "func"
sdc = ["constraints/zeballos_cwe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zeballos_cwe.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/zeballos_cwe.sdc"]

# memories, with the flow's copies of their Liberty: the kit's gives the
# A_DOUT limit as the string "6.4e-14", which the timer does not take as a
# limit, and the copies give it as 0.064 pF (make builds them)
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "build/flow/kit/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/flow/kit/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/flow/kit/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "build/flow/kit/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/flow/kit/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/flow/kit/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# scan is added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# Ports that the register map leaves without a use (Zeballos-CWE interface,
# Register bus)
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "every register is a 32-bit word: byte lanes and hsize are ignored, and a transfer is taken on hsel, hready and htrans[1] alone (AMBA AHB-Lite: htrans[1] separates NONSEQ and SEQ from IDLE and BUSY)"

[[allow]]
what = "unread_input"
names = ["hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies on these bits: CONFIG holds [3:0], [11:8] and [21:16], COMMAND [2:0], IRQ_STATUS and IRQ_ENABLE [3:0]"

[[allow]]
what = "constant_output"
names = ["hrdata[23]", "hrdata[24]", "hrdata[26]", "hrdata[29]", "hrdata[31]"]
reason = "no register field reaches these bits and the ID value 0x5A430100 has them 0, so they read 0 in every register"

# Clock-domain crossings (Zeballos-CWE block specification, Clocking): clk and
# hclk are asynchronous
[[crossing]]
scheme = "synchroniser"
from = ["command_crossing.request", "command_crossing.acknowledge"]
reason = "the command handshake's request and acknowledge levels, each through a two-stage cwe_sync"

[[crossing]]
scheme = "qualified"
from = ["command_crossing.held_code", "command_crossing.held_config"]
to = ["command_crossing.command_code", "command_crossing.command_config"]
reason = "the command is held in hclk from the request until the acknowledge returns, and clk takes it only on the synchronised request's edge"

[[crossing]]
scheme = "synchroniser"
from = ["sequencer.phase", "sequencer.factor_valid", "sequencer.pivot_failed", "sequencer.pivot_column", "sequencer.ovf", "sequencer.fsat", "sequencer.tlast_flag", "mbist.done", "mbist.fail"]
reason = "status levels into hclk, one two-stage cwe_sync per bit; a multi-bit field can read as a mix of old and new in the one hclk cycle where it moves (Zeballos-CWE interface, Register bus)"

[[crossing]]
scheme = "synchroniser"
from = ["sequencer.zero_norm_gray"]
reason = "the zero-norm count crosses in Gray code, one bit changing per count, through one two-stage cwe_sync per bit"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["reset_sync.stage_meta", "reset_sync.stage_out"]
reason = "rst_n is asserted asynchronously and released through the two-stage cwe_reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["host_reset_flag.stage_meta"]
reason = "the host reset's level reaches clk only through the two-stage host_reset_flag synchroniser, which tells the command crossing that the host is in reset"

[[crossing]]
scheme = "reset"
from = ["reset_sync.stage_out"]
reason = "the engine reset's level reaches hclk only through the two-stage engine_reset_flag synchroniser"
