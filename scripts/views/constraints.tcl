# Hand-off SDC of one mode

source [file join [file dirname [info script]] libraries.tcl]

# One corner in the session, as for the timing models. The slow corner is
# the one where the port budgets bind, so each budget names the register
# nearest the mean clock arrival there.
set corner $::env(VIEWS_CORNER)
read_corner_libraries $corner
read_db $::env(VIEWS_DB)
read_view_parasitics $corner

proc clock_port_names {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# Constraints of the mode
# The clock ports get no driving cell. A timing model written from this SDC
# would otherwise count the driver's delay into every arc. The data inputs
# keep theirs, since they are part of the budgets.
set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports [clock_port_names]
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        views_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell

set sdc $::env(VIEWS_OUT).partial
write_sdc -no_timestamp $sdc

# Written budgets and drivers
# Each port delay must name its reference register, or the budget would
# count from the clock port and ignore the tree.
set handle [open $sdc]
set text [read $handle]
close $handle
set clock_ports [clock_port_names]
set delays 0
set unreferenced 0
set driven_clocks {}
foreach line [split $text "\n"] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        incr delays
        if {![string match "*-reference_pin*" $line]} {
            incr unreferenced
        }
    } elseif {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} {
        lappend driven_clocks $port
    }
}
if {$delays == 0 || $unreferenced} {
    error "$sdc holds $delays port delays, $unreferenced of them without a reference pin"
}
if {[llength $driven_clocks]} {
    error "$sdc sets a driving cell on the clock ports $driven_clocks"
}
file rename -force $sdc $::env(VIEWS_OUT)
puts "VIEWS SDC $::SIGNOFF_MODE at the $corner corner, $delays port delays, each from its reference register"
