# Parasitics read from a SPEF must reach every loaded net

# Drivers without a load, such as the dummy loads of the clock tree, carry
# no parasitics and are passed over.
proc check_parasitic_annotation {source} {
    sta::with_output_to_variable report {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $report]} {
        error "no parasitic annotation summary: $report"
    }
    set unannotated {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            # An input port that nothing reads has no wire to annotate. Its
            # net carries the port's name.
            set port [get_ports -quiet $name]
            if {$port ne "" && [get_property $port direction] eq "input"} {
                set net [get_nets -quiet $name]
                if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                    continue
                }
            }
            lappend unannotated $name
            continue
        }
        set net [[lindex $pin 0] net]
        if {$net eq "NULL"} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $ports]} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        error "[llength $unannotated] loaded nets without parasitics from $source: [lrange $unannotated 0 4]"
    }
}
