# Lane buffers of timing-driven global placement brought back into the lane

# Timing-driven global placement keeps the buffers of its first repair
# (at an overflow of 0.63). They join no lane group, so the exclusive lane
# regions push them out of the lane channel for the rest of global
# placement. Release run 13 ended global placement with 459 buffers whose
# nets reach only one lane's cells outside that lane's region, 105 of them
# more than 100 um outside; its worst path after placement ran through two,
# 600 and 1,050 um east of lane 1's region, beside driver and loads inside
# it. Placing without the kept buffers was tried and is worse (-3.68 ns
# after the placement repair against -1.27 ns), because the placer then
# spreads the shared control nets with no buffers on them.
#
# Here each such buffer joins its lane's group and moves to the mean of its
# lane pins, inside the region. A buffer counts as a lane's when every cell
# on its nets, other buffers of global placement aside, is in that lane's
# group; the test repeats so that chains of them are taken one buffer at a
# time. Buffers on an SRAM pin are left to sram_capture.tcl. Detailed
# placement legalises the moved buffers after the regions are released.

set block [ord::get_db_block]
set lane_boxes [dict create]
foreach region [$block getRegions] {
    set box {}
    foreach boundary [$region getBoundaries] {
        set box [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
    }
    foreach group [$region getGroups] {
        dict set lane_boxes [$group getName] [list $group $box]
    }
}

proc lane_buffer_free {inst} {
    return [expr {[string match place* [$inst getName]] && [$inst getGroup] eq "NULL"}]
}

set lane_moved 0
set lane_joined 0
set lane_distance 0.0
set lane_report [open $::env(REPORTS_DIR)/lane_buffers.txt w]
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![lane_buffer_free $inst]} {
            continue
        }
        set groups [dict create]
        set pins {}
        set on_macro 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                dict incr groups port
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} {
                    continue
                }
                if {[[$cell getMaster] isBlock]} {
                    set on_macro 1
                }
                if {[lane_buffer_free $cell]} {
                    continue
                }
                set group [$cell getGroup]
                if {$group eq "NULL"} {
                    dict incr groups none
                } else {
                    dict incr groups [$group getName]
                    lappend pins [$cell getLocation]
                }
            }
        }
        set names [dict keys $groups]
        if {$on_macro || [llength $names] != 1 || ![dict exists $lane_boxes [lindex $names 0]]} {
            continue
        }
        lassign [dict get $lane_boxes [lindex $names 0]] group box
        lassign $box xl yl xh yh
        lassign [$inst getLocation] x y
        $group addInst $inst
        incr lane_joined
        set changed 1
        if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach pin $pins {
            set sx [expr {$sx + [lindex $pin 0]}]
            set sy [expr {$sy + [lindex $pin 1]}]
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set nx [expr {round($sx / [llength $pins])}]
        set ny [expr {round($sy / [llength $pins])}]
        set nx [expr {min(max($nx, $xl), $xh - $width)}]
        set ny [expr {min(max($ny, $yl), $yh - $height)}]
        $inst setLocation $nx $ny
        set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double([$block getDbUnitsPerMicron])}]
        set lane_distance [expr {$lane_distance + $distance}]
        incr lane_moved
        puts $lane_report [format "%-24s %-14s moved %7.1f um into %s" [$inst getName] \
            [[$inst getMaster] getName] $distance [lindex $names 0]]
    }
}
set summary [format "lane buffers: %d joined their lane's group, %d moved back into the lane region, %.0f um in all" \
    $lane_joined $lane_moved $lane_distance]
puts $lane_report $summary
close $lane_report
puts $summary
