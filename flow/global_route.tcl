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
set ::cwe_overflow_gcells 0
if {[info commands ::cwe_global_route_stock] eq ""} {
    rename ::global_route ::cwe_global_route_stock
    proc ::global_route {args} {
        if {[lsearch -exact $args -end_incremental] >= 0
            && [lsearch -exact $args -allow_congestion] < 0} {
            lappend args -allow_congestion
            puts "global_route: incremental route may end congested"
        }
        set at [lsearch -exact $args -congestion_report_file]
        set report ""
        if {$at >= 0} {
            set report [lindex $args [expr {$at + 1}]]
            file delete $report
        }
        set result [uplevel 1 [list ::cwe_global_route_stock {*}$args]]

        # An incremental route writes no report even when it ends congested
        # (release run 12), so without one the count of the route before
        # stands.
        if {$report ne "" && [file exists $report]} {
            set source [open $report r]
            set ::cwe_overflow_gcells [regexp -all -line {^violation type:} [read $source]]
            close $source
            puts "global_route: $::cwe_overflow_gcells congested gcells in $report"
        } elseif {$report ne ""} {
            puts "global_route: no congestion report written, $::cwe_overflow_gcells congested gcells\
from the route before"
        }
        return $result
    }
}

# Antenna repair after a route that kept overflows runs its incremental
# routes on one thread: release run 12 (85 overflows after the first route)
# sat in it for more than half an hour after its 624 diodes, and a trial on
# release run 8's placement with 37 overflows for 90 minutes. With overflow left, the repair is left to the detailed route
# stage (MAX_REPAIR_ANTENNAS_ITER_DRT), which sees the real wires.
if {[info commands ::cwe_repair_antennas_stock] eq ""} {
    rename ::repair_antennas ::cwe_repair_antennas_stock
    proc ::repair_antennas {args} {
        if {$::cwe_overflow_gcells > 0} {
            puts "repair_antennas: skipped at global route, $::cwe_overflow_gcells congested gcells\
left; the detailed route stage repairs antennas"
            return 0
        }
        return [uplevel 1 [list ::cwe_repair_antennas_stock {*}$args]]
    }
}

# Hold repair at global route may insert one and a half delay cells for
# each endpoint under the hold margin that it starts with, plus 100. It needs
# fewer than one an endpoint (3,025 cells for 3,119 endpoints after the tree
# of release run 8), but on an endpoint that it cannot mend it goes on adding
# a cell a pass without gain: release run 8 stayed at a TNS of -10.2 ns from
# its 1,370th step on, and release run 9 at -0.54 ns from about its 960th.
# Neither -max_passes nor -max_iterations bounds those steps, so the bound is
# on the cells (-max_buffer_percent), whose error (RSZ-0060) ends the repair
# here and not the step. Setup is repaired first and without a bound, as the
# combined command does. Whatever hold is left is repaired on the extracted
# wires of the routed database by the ECO's hold session.
if {[info commands ::cwe_repair_timing_stock] eq ""} {
    rename ::repair_timing ::cwe_repair_timing_stock
    proc ::repair_timing {args} {
        set setup [expr {[lsearch -exact $args -setup] >= 0}]
        set hold [expr {[lsearch -exact $args -hold] >= 0}]
        set power [expr {[lsearch -exact $args -recover_power] >= 0}]
        if {$power || [lsearch -exact $args -max_buffer_percent] >= 0 || ($setup && !$hold)} {
            return [uplevel 1 [list ::cwe_repair_timing_stock {*}$args]]
        }
        if {!$hold} {
            uplevel 1 [list ::cwe_repair_timing_stock {*}$args -setup]
            set args [concat $args -hold]
        }
        # The hold margin here is CWE_GRT_HOLD_MARGIN, not the tree's. With
        # the tree's 0.05 ns, release run 10 began with 958 endpoints and
        # had added 409 delay cells in about 35 minutes when the session
        # ended: around its overflows every inserted cell waits for an
        # incremental route. Misses under zero are mended here, and the ECO's
        # hold session repairs to its margin on the extracted wires.
        set margin $::env(CWE_GRT_HOLD_MARGIN)
        set at [lsearch -exact $args -hold_margin]
        if {$at >= 0} {
            set args [lreplace $args [expr {$at + 1}] [expr {$at + 1}] $margin]
        } else {
            lappend args -hold_margin $margin
        }
        set endpoints [llength [find_timing_paths -path_delay min -slack_max $margin \
            -group_path_count 1000000 -endpoint_path_count 1]]
        set cells [expr {$endpoints + $endpoints / 2 + 100}]
        set instances [llength [[ord::get_db_block] getInsts]]
        set percent [format %.4f [expr {100.0 * $cells / $instances}]]
        puts "repair_timing: $endpoints hold endpoints under $margin ns, at most $cells delay cells ($percent% of $instances)"
        if {[catch {uplevel 1 [list ::cwe_repair_timing_stock {*}$args -max_buffer_percent $percent]} message]} {
            if {![string match "*RSZ-0060*" $message]} {
                error $message
            }
            puts "repair_timing: hold repair stopped at its bound of $cells delay cells"
        }
        return 1
    }
}
