# Instances and signal connectivity of a flow database

read_db $::env(POWER_DESIGN)

# BREAKDOWN_EDIT is a Tcl file that the failure cases in tests/cases apply
# to the database before it is written out.
if {[info exists ::env(BREAKDOWN_EDIT)] && $::env(BREAKDOWN_EDIT) ne ""} {
    puts "note applying $::env(BREAKDOWN_EDIT)"
    source $::env(BREAKDOWN_EDIT)
}

set block [ord::get_db_block]
set out [open $::env(BREAKDOWN_NETLIST) w]

# Instances
foreach inst [$block getInsts] {
    puts $out "I\t[$inst getName]\t[[$inst getMaster] getName]"
}

# Signal nets
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr nets
    puts $out "N\t[$net getName]"
    foreach iterm [$net getITerms] {
        puts $out "T\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
        puts $out "P\t[$bterm getName]\t[$bterm getIoType]"
    }
}
close $out

puts "BREAKDOWN NETLIST [llength [$block getInsts]] $nets"
