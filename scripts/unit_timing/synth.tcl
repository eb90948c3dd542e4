# One unit through the flow's synthesis steps, for timing and size without wires
# yosys -c scripts/unit_timing/synth.tcl, with UNIT_TOP, UNIT_FILES and UNIT_OUT set

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set top $::env(UNIT_TOP)
set out $::env(UNIT_OUT)

yosys read_liberty -lib $lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    yosys read_liberty -lib $platform/lib/${sram}_slow_1p08V_125C.lib
}
yosys read_slang {*}$::env(UNIT_FILES) --top $top {*}[expr {[info exists ::env(UNIT_PARAMETERS)] ? $::env(UNIT_PARAMETERS) : ""}]
yosys hierarchy -check -top $top

# Register copies, as in flow/synth.tcl
# A unit without marked registers has nothing to keep, but a marked variable
# that has not become a flop of its own stops the run, as in the flow.
set copy_wires [lindex [yosys tee -q -s result.string select -count a:keep_copy] 0]
set copy_flops [lindex [yosys tee -q -s result.string select -count a:keep_copy %ci1 t:\$*dff* %i] 0]
if {$copy_flops != $copy_wires} {
    error "keep_copy: $copy_wires marked wires, $copy_flops flops driving them"
}
yosys setattr -set keep 1 a:keep_copy %ci1 t:\$*dff* %i
yosys log "Register copies kept: $copy_flops"

# Same generic steps and adder map as flow/synth.tcl. ABC runs the stock area
# script, not the flow's own.
set adders "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
yosys synth -flatten -run :fine {*}$adders
yosys synth -top $top -run fine: {*}$adders
yosys chformal -remove
yosys splitnets
yosys rename -wire t:*DFF*
yosys opt -purge
yosys dfflibmap -liberty $lib -dont_use sg13g2_dfrbp_2
yosys opt
yosys setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
yosys abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $lib \
    -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_lgcp_1 -constr $out/abc.constr
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys tee -o $out/stat.txt stat -liberty $lib
yosys write_verilog -noattr $out/netlist.v
