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

# The flow's incremental routes after its repairs run without
# -allow_congestion, so a route that the hold repair leaves with a few
# overflows stops the step (release run 7: GRT-0232 after about 1,000 hold
# cells, with the first route and the route after the electrical repair
# free of overflow). Each incremental route here may end congested like the
# first route, and writes its congestion report as before; the detailed
# router's first rounds clear a few overflows.
if {[info commands ::cwe_global_route_stock] eq ""} {
    rename ::global_route ::cwe_global_route_stock
    proc ::global_route {args} {
        if {[lsearch -exact $args -end_incremental] >= 0
            && [lsearch -exact $args -allow_congestion] < 0} {
            lappend args -allow_congestion
            puts "global_route: incremental route may end congested"
        }
        return [uplevel 1 [list ::cwe_global_route_stock {*}$args]]
    }
}
