# Hand-off SDC of one mode read back on the hand-off netlist and SPEF

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] judge.tcl]

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

proc check {mode corner} {
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
    read_verilog $::env(VIEWS_NETLIST)
    link_design zeballos_cwe
    read_spef $::env(VIEWS_SPEF)
    check_parasitic_annotation $::env(VIEWS_SPEF)

    # Names that match nothing
    # The reader warns for every object query that finds nothing, and stops
    # at the first error, which comes back as the result.
    set result [sta::with_output_to_variable messages {
        read_sdc $::env(VIEWS_SDC)
    }]
    if {[string match "Error*" $result]} {
        error "reading $::env(VIEWS_SDC): $result"
    }
    set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
    judge [expr {![llength $warnings]}] "[llength $warnings] names that match nothing[listed $warnings]"

    # Drivers on the clock ports
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set handle [open $::env(VIEWS_SDC)]
    set driven_clocks {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} {
            lappend driven_clocks $port
        }
    }
    close $handle
    judge [expr {[llength $clock_ports] && ![llength $driven_clocks]}] "no driving cell on the clock ports\
        [join [lsort $clock_ports] {, }], set on [llength $driven_clocks][listed $driven_clocks]"

    # Unconstrained endpoints
    set result [sta::with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints
    }]
    if {[string match "Error*" $result]} {
        error "check_setup: $result"
    }
    set count 0
    set endpoints {}
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> count]} {
        foreach line [regexp -all -inline -line {^\s+\S+$} $report] {
            lappend endpoints [string trim $line]
        }
    } elseif {[string trim $report] ne ""} {
        error "unread check_setup report: [string range $report 0 200]"
    }
    judge [expr {$count == 0}] "$count unconstrained endpoints[listed $endpoints]"
    puts "     [llength [get_clocks *]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
}

if {[catch {check $mode $corner} error]} {
    puts "SDC READBACK FAIL ($mode: $error)"
    exit 1
}
if {[llength $::misses]} {
    puts "SDC READBACK FAIL ($mode: [llength $::misses] misses, first: [lindex $::misses 0])"
    exit 1
}
puts "SDC READBACK PASS ($mode)"
