# Slack of a synthesised unit at the slow corner, ideal clock, no wires
# sta -no_splash -exit scripts/unit_timing/timing.tcl, with UNIT_TOP and UNIT_OUT set

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(UNIT_OUT)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
}
read_verilog $out/netlist.v
link_design $::env(UNIT_TOP)

# Period, setup uncertainty and late derate of the functional mode
# Units name their clock clk or clock. Without one every path is unclocked
# and the slack reads INF, so the run stops instead.
set clock_port ""
foreach name {clk clock} {
    if {[llength [get_ports -quiet $name]]} {
        set clock_port $name
        break
    }
}
if {$clock_port eq ""} {
    puts "no clock port (clk or clock) on $::env(UNIT_TOP)"
    exit 1
}
create_clock -name clk -period 7.35 [get_ports $clock_port]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_timing_derate -late 1.05
set_load 0.01 [all_outputs]

report_checks -path_delay max -group_path_count 20 -format end > $out/endpoints.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $out/path.txt
report_worst_slack -max
report_tns
