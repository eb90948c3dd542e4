# Zeballos-CWE synthesis, run by the flow as SYNTH_SCRIPT

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register copies
# opt_merge folds registers that several units load alike, such as the
# sequencer's phase and flush copies for the lanes, into one flop. A keep on
# the wire does not stop it, but a keep on the flop cell does, so every flop
# that drives a wire marked keep_copy gets one. The counts must match, or a
# marked variable has not become a flop of its own.
set copy_wires [lindex [tee -q -s result.string select -count a:keep_copy] 0]
set copy_flops [lindex [tee -q -s result.string select -count a:keep_copy %ci1 t:\$*dff* %i] 0]
if {$copy_wires == 0 || $copy_flops != $copy_wires} {
    error "keep_copy: $copy_wires marked wires, $copy_flops flops driving them"
}
setattr -set keep 1 a:keep_copy %ci1 t:\$*dff* %i
puts "Register copies kept: $copy_flops"

# Coarse and fine generic synthesis
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# Register names
# Each flip-flop takes the name of the register bit that it drives, so that
# equivalence and scan reports can be read against the RTL.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Clock gates
# Every gate that clockgate infers is the scan-safe sg13g2_slgcp_1, and its
# test enable is wired to test_mode, so all gates are transparent in shift.
yosys cd $::env(DESIGN_NAME)
set gates_before [tee -q -s result.string select -list t:sg13g2_slgcp_1]
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $::env(CWE_CLOCKGATE_MIN_FLOPS)
set gates_after [tee -q -s result.string select -list t:sg13g2_slgcp_1]
set inferred 0
foreach gate [split [string trim $gates_after] "\n"] {
    if {$gate eq "" || [lsearch -exact [split $gates_before "\n"] $gate] >= 0} {
        continue
    }
    connect -port [lindex [split $gate /] end] SCE test_mode
    incr inferred
}
yosys cd ..
puts "Inferred clock gates: $inferred"

# Cell mapping
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
# ABC maps twice. The first map derives a gate library with load-dependent
# delays from the Liberty view, and &nf then maps the logic again, with
# structural choices from &dch, against that library instead of unit delays.
# It uses the kit's multiplexers and and-or-invert gates far more often than
# map, whose netlist had one inverter in every ten cells. Its area recovery
# relaxes every path up to the slowest one, so that path sets the budget of
# the whole design.
lset abc_args [expr {[lsearch -exact $abc_args -script] + 1}] $::env(CWE_ABC_SCRIPT)
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Cell count
# ABC's buffers are removed at the floorplan, so the logic figure leaves them out.
proc count_cells {pattern} {
    return [lindex [tee -q -s result.string select -count $::env(DESIGN_NAME)/$pattern] 0]
}
set all_cells [count_cells c:*]
set buffers [count_cells t:sg13g2_buf_*]
set macros [count_cells t:RM_IHPSG13_*]
set flops [count_cells t:sg13g2_*df*]
set gates [count_cells t:sg13g2_slgcp_1]
set ties [count_cells t:sg13g2_tie*]
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $report "cells_total $all_cells"
puts $report "cells_buffers $buffers"
puts $report "cells_logic [expr {$all_cells - $buffers - $macros - $ties}]"
puts $report "cells_ties $ties"
puts $report "flip_flops $flops"
puts $report "clock_gates $gates"
puts $report "clock_gates_inferred $inferred"
puts $report "macros $macros"
close $report

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
