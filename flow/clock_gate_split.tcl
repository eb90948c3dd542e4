# One clock gate for each clump of its registers

# The tree builder clusters sinks only on nets of 200 sinks or more and
# spreads a plain H-tree over smaller ones, whose leaves then landed on macro
# edges or between two far groups of registers. So each group that is close
# and has no macro in between gets its own copy of the gate. A large gate
# stays whole unless its largest clump is large too: cut into thin halves,
# its H-tree skipped levels and drove 16 buffers from one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link [expr {round($::env(CWE_CTS_GATE_CLUMP) * $dbu)}]
set whole $::env(CWE_CTS_GATE_WHOLE)

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

# Whether the box spanned by two points overlaps a macro
proc crosses_macro {boxes x0 y0 x1 y1} {
    set llx [expr {min($x0, $x1)}]
    set urx [expr {max($x0, $x1)}]
    set lly [expr {min($y0, $y1)}]
    set ury [expr {max($y0, $y1)}]
    foreach box $boxes {
        if {$llx < [$box xMax] && $urx > [$box xMin] && $lly < [$box yMax] && $ury > [$box yMin]} {
            return 1
        }
    }
    return 0
}

proc clump_root {parents index} {
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set report [open $::env(REPORTS_DIR)/clock_gate_split.txt w]
set split 0
set copies 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks $iterm
            lappend points [list $x $y]
        }
    }
    set count [llength $sinks]

    # Single-linkage clumps
    set parents {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parents $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] xi yi
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $points $j] xj yj
            if {abs($xi - $xj) + abs($yi - $yj) > $link} {
                continue
            }
            set a [clump_root $parents $i]
            set b [clump_root $parents $j]
            if {$a != $b && ![crosses_macro $macro_boxes $xi $yi $xj $yj]} {
                lset parents $a $b
            }
        }
    }
    set members [dict create]
    for {set i 0} {$i < $count} {incr i} {
        dict lappend members [clump_root $parents $i] $i
    }
    if {[dict size $members] < 2} {
        continue
    }
    set clumps [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $members]]
    if {$count >= $whole && [llength [lindex $clumps 0]] < $whole} {
        puts $report [format "%-40s %4d sinks in %d clumps, left whole (largest %d)" [$gate getName] \
            $count [llength $clumps] [llength [lindex $clumps 0]]]
        continue
    }

    # The largest clump stays on the gate, the others get copies
    set base_name [string map {[ _ ] {}} [$gate getName]]
    set net_name [string map {[ _ ] {}} [$net getName]]
    set index 0
    set sizes {}
    foreach clump $clumps {
        set x 0
        set y 0
        foreach i $clump {
            lassign [lindex $points $i] point_x point_y
            incr x $point_x
            incr y $point_y
        }
        set x [expr {$x / [llength $clump]}]
        set y [expr {$y / [llength $clump]}]
        if {$index == 0} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block [$gate getMaster] "${base_name}_split_$index"]
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin ne "GCLK" && [$iterm getNet] ne "NULL"} {
                    [$cell findITerm $pin] connect [$iterm getNet]
                }
            }
            set clump_net [odb::dbNet_create $block "${net_name}_split_$index"]
            $clump_net setSigType CLOCK
            [$cell findITerm GCLK] connect $clump_net
            foreach i $clump {
                set sink [lindex $sinks $i]
                $sink disconnect
                $sink connect $clump_net
            }
            incr copies
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend sizes [format "%d at (%.0f, %.0f)" [llength $clump] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr index
    }
    incr split
    puts $report [format "%-40s %4d sinks: %s" [$gate getName] $count [join $sizes ", "]]
}
puts $report "$split of [llength $gates] clock gates split, $copies copies added"
close $report
puts "clock gates: $split of [llength $gates] split, $copies copies added"
