# Hand-off SDC of one mode

source [file join [file dirname [info script]] libraries.tcl]

# Every corner is loaded, so that each port budget counts from the register
# nearest the mean clock arrival at all three.
set corners {slow fast typ}
read_corner_libraries $corners
read_db $::env(VIEWS_DB)
read_view_parasitics $corners

set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set sdc $::env(VIEWS_OUT).partial
write_sdc -no_timestamp $sdc

# Written budgets
# Each port delay must name its reference register, or the budget would
# count from the clock port and ignore the tree.
set handle [open $sdc]
set text [read $handle]
close $handle
set delays 0
set unreferenced 0
foreach line [split $text "\n"] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        incr delays
        if {![string match "*-reference_pin*" $line]} {
            incr unreferenced
        }
    }
}
if {$delays == 0 || $unreferenced} {
    error "$sdc holds $delays port delays, $unreferenced of them without a reference pin"
}
file rename -force $sdc $::env(VIEWS_OUT)
puts "VIEWS SDC $::SIGNOFF_MODE $delays port delays, each from its reference register"
