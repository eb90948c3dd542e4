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

# Hold repair at global route ends after a number of passes that follows the
# endpoints it starts with. It takes about one pass an endpoint (3,560 passes
# for 3,119 endpoints after the tree of release run 8), but on a few
# endpoints that it could not mend it went on adding one buffer a pass
# without gain (release run 8: TNS at -10.2 ns from pass 1,370 on, against
# the command's own bound of 10,000 passes). Setup is repaired first, as the
# combined command does, and is not bounded. Whatever hold is left is
# repaired on the extracted wires of the routed database by the ECO's hold
# session.
if {[info commands ::cwe_repair_timing_stock] eq ""} {
    rename ::repair_timing ::cwe_repair_timing_stock
    proc ::repair_timing {args} {
        set setup [expr {[lsearch -exact $args -setup] >= 0}]
        set hold [expr {[lsearch -exact $args -hold] >= 0}]
        set power [expr {[lsearch -exact $args -recover_power] >= 0}]
        if {$power || [lsearch -exact $args -max_passes] >= 0 || ($setup && !$hold)} {
            return [uplevel 1 [list ::cwe_repair_timing_stock {*}$args]]
        }
        if {!$hold} {
            uplevel 1 [list ::cwe_repair_timing_stock {*}$args -setup]
            set args [concat $args -hold]
        }
        set violators [sta::endpoint_violation_count min]
        set passes [expr {$violators + $violators / 4 + 100}]
        puts "repair_timing: $violators hold endpoints, at most $passes passes"
        return [uplevel 1 [list ::cwe_repair_timing_stock {*}$args -max_passes $passes]]
    }
}
