# Extracted parasitics of a flow database, read once before the windows

foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}
read_db $::env(POWER_DESIGN)
read_spef $::env(POWER_SPEF)

source [file join [file dirname [info script]] .. views parasitic_annotation.tcl]
check_parasitic_annotation $::env(POWER_SPEF)
puts "POWER SPEF [llength [get_nets -hierarchical *]]"
