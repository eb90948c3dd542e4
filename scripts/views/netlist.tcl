# Verilog netlists without fill and tap cells, plain and with supplies

read_db $::env(VIEWS_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr removed
    }
}

write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_OUT_POWER)
write_verilog -remove_cells $physical $::env(VIEWS_OUT).partial
file rename -force $::env(VIEWS_OUT).partial $::env(VIEWS_OUT)
puts "VIEWS NETLIST [expr {[llength [[ord::get_db_block] getInsts]] - $removed}] instances, $removed fill and tap cells left out"
