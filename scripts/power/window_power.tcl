# Power of one workload window from its activity dump

foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}

# Design
set design $::env(POWER_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(POWER_LEF) {
        read_lef $lef
    }
    read_verilog $design
    link_design $::env(POWER_TOP)
}
read_sdc $::env(POWER_SDC)

# The simulation must run the engine clock at the SDC's period.
set period [get_property [get_clocks clk] period]
puts "POWER PERIOD $period"

# Wires
# A routed database gets its extracted parasitics, a placed one wire RC
# estimated from placement. A netlist without placement is left with pin
# loads only.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
        set placed 1
        break
    }
}
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    source [file join [file dirname [info script]] .. views parasitic_annotation.tcl]
    check_parasitic_annotation $::env(POWER_SPEF)
    puts "POWER WIRES extracted"
} elseif {$placed} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "POWER WIRES placement"
} else {
    puts "POWER WIRES none"
}

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_activity_annotation -report_unannotated > $::env(POWER_UNANNOTATED)

# Power
report_power -digits 4

set scene [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
set values [sta::design_power $scene]
foreach group $groups {
    set offset [expr {4 * [lsearch $groups $group]}]
    lassign [lrange $values $offset [expr {$offset + 3}]] internal switching leakage total
    puts [format "POWER GROUP %s %.6e %.6e %.6e %.6e" $group $internal $switching $leakage $total]
}

# Instance power, which the grid analysis takes for full load
set instances [open $::env(POWER_INSTANCES) w]
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf]} {
        puts $instances [format "%s\t%.6e" [[sta::sta_to_db_inst $inst] getName] \
            [lindex [sta::instance_power $inst $scene] 3]]
    }
}
close $instances
