# SDF of one corner from the final database, and the cell locations

source [file join [file dirname [info script]] .. views libraries.tcl]

# One corner in the session, so that the SDF holds that corner's delays alone
set corner $::env(VIEWS_CORNER)
read_corner_libraries $corner
read_db $::env(VIEWS_DB)
read_view_parasitics $corner

# The flow's reading of the constraints: functional clocks with test_mode
# and scan_en left free, so that no arc is cut by a case setting.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set sdf $::env(GATESIM_SDF).partial
write_sdf -divider . -digits 4 -no_timestamp $sdf

# Locations, from which the simulation netlist is cut into tiles
set block [ord::get_db_block]
set handle [open $::env(GATESIM_LOCATIONS).partial w]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_ANTENNACELL BLOCK}} {
        lassign [$inst getLocation] x y
        puts $handle "[$inst getName] [$master getName] $x $y"
        incr cells
    }
}
close $handle

file rename -force $sdf $::env(GATESIM_SDF)
file rename -force $::env(GATESIM_LOCATIONS).partial $::env(GATESIM_LOCATIONS)
puts "GATESIM SDF $corner: $cells cells placed, [file size $::env(GATESIM_SDF)] bytes"
