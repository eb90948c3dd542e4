# Metal1 keep-out at the SRAM edges, a routed-database stage after the ECO
# rounds. It writes the routed database of its own variant, whose finish
# stage makes the report, netlist and GDS.
#
# Cause. The macros' abstracts block all of Metal1 with one rectangle the size
# of the macro, and their layout has wide Metal1 along the edges. The
# technology's spacing table asks 0.22 um beside a line wider than 0.30 um
# over a parallel run of more than 1 um (M1.e), but the detailed router holds
# only the 0.18 um minimum to the macro's blockage. The global router, whose
# lowest layer is Metal1, sends wires between a macro and the first row, and
# the detailed router draws Metal1 jogs there for the macro pins' access.
#
# Mend. Each edge of every macro gets a Metal1 obstruction that reaches
# CWE_EDGE_KEEPOUT (0.1 um) beyond the edge and 0.1 um into the macro. The
# router holds its 0.18 um to that strip, so no Metal1 wire comes closer than
# 0.28 um to a macro edge, on every edge and beside every pin. Every net with
# Metal1 closer than CWE_EDGE_REROUTE (0.3 um) to a macro loses its wires and
# is routed again, and the stage then finds no Metal1 of any net closer than
# CWE_EDGE_CHECK (0.24 um) to a macro, or stops. No cell is added, moved or
# resized except by the antenna repair that follows the route.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_steps.tcl
load_design 6_final.odb 6_final.sdc

set out_dir $::env(CWE_ECO_RESULTS)
set report_dir $::env(CWE_ECO_REPORTS)
file mkdir $out_dir $report_dir
set block [ord::get_db_block]
set tech_layer [[ord::get_db_tech] findLayer Metal1]

proc edge_dbu {um} {
    return [ord::microns_to_dbu $um]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $macros] != 16} {
    error "macro edge: [llength $macros] macros found, 16 expected"
}

# Metal1 of every signal and clock net within $band um outside a macro:
# a dict of net name to the nearest distance in um. A via counts when its
# bottom layer is Metal1, with the box of the whole via.
proc edge_nets {macros band} {
    set block [ord::get_db_block]
    set reach [edge_dbu $band]
    set found [dict create]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    if {[[[$shape getTechVia] getBottomLayer] getName] ne "Metal1"} {
                        continue
                    }
                } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
                    continue
                }
                set x1 [$shape xMin]
                set y1 [$shape yMin]
                set x2 [$shape xMax]
                set y2 [$shape yMax]
                foreach macro $macros {
                    lassign $macro name a b c d
                    if {$x2 <= $a - $reach || $x1 >= $c + $reach || $y2 <= $b - $reach || $y1 >= $d + $reach} {
                        continue
                    }
                    set dx [expr {max($a - $x2, $x1 - $c, 0)}]
                    set dy [expr {max($b - $y2, $y1 - $d, 0)}]
                    set distance [ord::dbu_to_microns [expr {max($dx, $dy)}]]
                    set key [$net getName]
                    if {![dict exists $found $key] || [lindex [dict get $found $key] 0] > $distance} {
                        dict set found $key [list $distance $name]
                    }
                }
            }
        }
    }
    return $found
}

proc edge_report {file label nets} {
    set report [open $file a]
    puts $report "$label: [dict size $nets] nets"
    dict for {name entry} $nets {
        puts $report [format "  %-48s %6.3f um from %s" $name {*}$entry]
    }
    close $report
    puts "macro edge: $label: [dict size $nets] nets"
}

set report_file $report_dir/macro_edge.rpt
file delete $report_file
set close [edge_nets $macros $::env(CWE_EDGE_REROUTE)]
edge_report $report_file "Metal1 within $::env(CWE_EDGE_REROUTE) um of a macro, before" $close

# Keep-out strips, 0.1 um inside each edge to CWE_EDGE_KEEPOUT outside it
set out [edge_dbu $::env(CWE_EDGE_KEEPOUT)]
set in [edge_dbu 0.1]
set strips 0
foreach macro $macros {
    lassign $macro name a b c d
    foreach {x1 y1 x2 y2} [list \
            [expr {$a - $out}] [expr {$b - $out}] [expr {$c + $out}] [expr {$b + $in}] \
            [expr {$a - $out}] [expr {$d - $in}] [expr {$c + $out}] [expr {$d + $out}] \
            [expr {$a - $out}] [expr {$b - $out}] [expr {$a + $in}] [expr {$d + $out}] \
            [expr {$c - $in}] [expr {$b - $out}] [expr {$c + $out}] [expr {$d + $out}]] {
        odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2
        incr strips
    }
}
puts "macro edge: $strips Metal1 keep-out strips"

remove_fillers
set ::eco_before [eco_cells]
global_route -start_incremental
eco_route "macro edge route" $::eco_before [dict keys $close] $::env(CWE_ECO_ANTENNA_ROUNDS)
check_antennas -report_file $report_dir/macro_edge_antennas.log

set left [edge_nets $macros $::env(CWE_EDGE_CHECK)]
edge_report $report_file "Metal1 within $::env(CWE_EDGE_CHECK) um of a macro, after" $left
if {[dict size $left] > 0} {
    error "macro edge: [dict size $left] nets keep Metal1 within $::env(CWE_EDGE_CHECK) um of a macro"
}
set drc_file $report_dir/eco_macro_edge_route_drc.rpt
if {![file exists $drc_file]} {
    error "macro edge: the detailed route wrote no violation report ($drc_file)"
}
if {[file size $drc_file] > 0} {
    error "macro edge: the detailed route left violations ($drc_file)"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $out_dir/5_route.odb
write_sdc -no_timestamp $out_dir/5_route.sdc
