# One clock gate for each clump of its registers

# The tree builder spreads an H-tree over the bounding box of a gate's
# registers, and where they lay in two places, or on both sides of a macro,
# its leaves landed on the macro's edge or in the empty space between, up to
# 1.2 mm from their registers. So each group of registers that are close
# and have no macro between them gets its own copy of the gate. Its own
# clustering of the weight port's 512 registers along the south strip put
# registers 1.2 mm apart behind one leaf, so long groups are cut as well.
#
# A large group also made a deep subtree under its gate (up to six buffers
# on release run 8's placement), and the builder padded every other branch
# of the tree with delay buffers to its latency. A group of more than
# CWE_CTS_GATE_SINKS registers is therefore halved until each part fits,
# so that the root of every gated subtree drives its leaf buffers directly.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link [expr {round($::env(CWE_CTS_GATE_CLUMP) * $dbu)}]
set span [expr {round($::env(CWE_CTS_GATE_SPAN) * $dbu)}]
set most_sinks $::env(CWE_CTS_GATE_SINKS)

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

# A clump halved at its median along its longer side until no part has
# more than most sinks
proc halve {points clump most} {
    if {[llength $clump] <= $most} {
        return [list $clump]
    }
    set xs {}
    set ys {}
    foreach i $clump {
        lassign [lindex $points $i] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach i $clump {
        lappend keyed [list [lindex $points $i $axis] $i]
    }
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [halve $points [lrange $sorted 0 [expr {$middle - 1}]] $most] \
        [halve $points [lrange $sorted $middle end] $most]]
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

    # Region gates are split like unit gates. Kept whole on release run 10's
    # placement, a region's subtree spanned the macros of the centre column,
    # and global route took its nets round them: the pixel gate's output,
    # 128 um between its pins, got 0.21 pF of routed wire, and hold at the
    # fast corner fell to -2.2 ns with 1,378 endpoints under zero, against
    # -0.98 ns with the split. Clumps never straddle a macro.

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

    # Long clumps cut into equal parts along their length
    set parts {}
    foreach clump [dict values $members] {
        set xs {}
        set ys {}
        foreach i $clump {
            lassign [lindex $points $i] x y
            lappend xs $x
            lappend ys $y
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set cuts [expr {int(ceil(double(max($width, $height)) / $span))}]
        if {$cuts <= 1} {
            lappend parts $clump
            continue
        }
        set axis [expr {$width >= $height ? 0 : 1}]
        set keyed {}
        foreach i $clump {
            lappend keyed [list [lindex $points $i $axis] $i]
        }
        set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
        set size [llength $sorted]
        for {set cut 0} {$cut < $cuts} {incr cut} {
            lappend parts [lrange $sorted [expr {$cut * $size / $cuts}] [expr {($cut + 1) * $size / $cuts - 1}]]
        }
    }
    set members [dict create]
    foreach part $parts {
        foreach piece [halve $points $part $most_sinks] {
            dict set members [dict size $members] $piece
        }
    }
    if {[dict size $members] < 2} {
        continue
    }
    set clumps [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $members]]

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
