# Netlist into OpenROAD, with an optional edit from tests/cases

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_verilog $::env(GATESIM_NETLIST)
link_design zeballos_cwe

set block [ord::get_db_block]
puts "netlist $::env(GATESIM_NETLIST): [llength [$block getInsts]] instances"

# A case edits the design in place and the simulation reads the edited copy.
if {[info exists ::env(GATESIM_CASE)] && $::env(GATESIM_CASE) ne ""} {
    puts "case $::env(GATESIM_CASE)"
    source $::env(GATESIM_CASE)
    write_verilog $::env(GATESIM_EDITED)
}
