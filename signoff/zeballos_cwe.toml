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

# memories
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan is added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# SRAM outputs
[[timing.macro_pin]]
name = ["*.memory/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, below any cell input, so each output drives exactly one capture register next to the macro and is held to the SDC's limits"

# Supply enters where the chip's TopMetal2 straps cross the long axis, five
# points per rail at x = (i + 0.5) W / 5, VDD 10 um west and VSS 10 um east
# (die 3554.40 x 1791.72 um of the release run at commit 895b619)
[power]
sources.VDD = [["TopMetal1", 345.44, 895.860], ["TopMetal1", 1056.32, 895.860], ["TopMetal1", 1767.20, 895.860], ["TopMetal1", 2478.08, 895.860], ["TopMetal1", 3188.96, 895.860]]
sources.VSS = [["TopMetal1", 365.44, 895.860], ["TopMetal1", 1076.32, 895.860], ["TopMetal1", 1787.20, 895.860], ["TopMetal1", 2498.08, 895.860], ["TopMetal1", 3208.96, 895.860]]
