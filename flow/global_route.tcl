# Before global route

source [file join [file dirname [info script]] fastroute.tcl]

# Clock nets lose the tree's non-default rules. With them, global route
# dropped one rule after each set of 50 congestion rounds (GRT-0273) and
# started a new set, so a route that kept overflow never ended.
set stripped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr stripped
    }
}
puts "non-default rules taken off $stripped nets"
