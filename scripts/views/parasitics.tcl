# SPEF of one corner from the routed database

source [file join [file dirname [info script]] libraries.tcl]

read_corner_libraries $::env(VIEWS_CORNER)
read_db $::env(VIEWS_DB)

set rules $::env(VIEWS_RCX_RULES)
if {![file readable $rules]} {
    error "cannot read the extraction rules $rules"
}

# The extraction reads only routed wires, so a database without them would
# give a SPEF of pin loads alone.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "$::env(VIEWS_DB) has no routed signal wires"
}

define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEWS_OUT).partial

# SPEF read back
read_spef $::env(VIEWS_OUT).partial
check_parasitic_annotation $::env(VIEWS_OUT).partial
file rename -force $::env(VIEWS_OUT).partial $::env(VIEWS_OUT)
puts "VIEWS SPEF $::env(VIEWS_CORNER) $routed routed nets from $rules"
