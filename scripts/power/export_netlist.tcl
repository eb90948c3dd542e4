# Gate-level netlist of a flow database, for simulation

read_db $::env(POWER_DESIGN)

set block [ord::get_db_block]
puts "POWER CELLS [llength [$block getInsts]]"

write_verilog $::env(POWER_NETLIST)
