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
# (die 3655.20 x 1840.86 um of the floorplan at RTL 953a163)
[power]
sources.VDD = [["TopMetal1", 355.52, 920.430], ["TopMetal1", 1086.56, 920.430], ["TopMetal1", 1817.60, 920.430], ["TopMetal1", 2548.64, 920.430], ["TopMetal1", 3279.68, 920.430]]
sources.VSS = [["TopMetal1", 375.52, 920.430], ["TopMetal1", 1106.56, 920.430], ["TopMetal1", 1837.60, 920.430], ["TopMetal1", 2568.64, 920.430], ["TopMetal1", 3299.68, 920.430]]
