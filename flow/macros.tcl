# SRAM placement in three columns along the north edge

source $::env(OBJECTS_DIR)/floorplan_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 920 "[llength $found] macros match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc height_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

proc width_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

# Places a macro with its top edge at top and returns its bottom edge.
proc place_down {inst x top orientation} {
    set bottom [expr {round(($top - [height_of $inst]) / 0.005) * 0.005}]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return $bottom
}

# A tile-bank pair: Tk with its pins down facing Tk+4 with its pins up.
proc place_pair {upper lower x top} {
    set bottom [place_down $upper $x $top R0]
    return [place_down $lower $x [expr {$bottom - $::env(CWE_PAIR_CHANNEL)}] MX]
}

# A lane tile: the cov bank pins down, the lane channel, the inv bank pins up.
proc place_lane {cov inv x top} {
    set bottom [place_down $cov $x $top R0]
    return [place_down $inv $x [expr {$bottom - $::cwe_plan(lane_channel)}] MX]
}

for {set k 0} {$k < 8} {incr k} {
    set tile($k) [find_macro "(^|\\W)tile_bank_${k}(\\W|$)"]
}
for {set k 0} {$k < 4} {incr k} {
    set cov($k) [find_macro "(^|\\W)lane_${k}\\W.*cov_bank"]
    set inv($k) [find_macro "(^|\\W)lane_${k}\\W.*inv_bank"]
}

# Columns
# The side columns are flush with the core's west and east edges and the
# centre column stands midway, on the site grid.
set macro_width [width_of $tile(0)]
set west_x $core_llx
set east_x [expr {round(($core_urx - $macro_width) / 0.005) * 0.005}]
set centre_x [expr {round((($core_llx + $core_urx - $macro_width) / 2) / 0.48) * 0.48}]

# Back-to-back macros keep a small space because their metal reaches their
# edges. The space lies inside the keep-outs, so it holds no rows.
set stack_gap $::env(CWE_STACK_GAP)

# West column
set y [place_pair $tile(0) $tile(4) $west_x $core_ury]
set y [place_pair $tile(1) $tile(5) $west_x [expr {$y - $stack_gap}]]
set west_bottom [place_lane $cov(0) $inv(0) $west_x [expr {$y - $stack_gap}]]

# East column
set y [place_pair $tile(2) $tile(6) $east_x $core_ury]
set y [place_pair $tile(3) $tile(7) $east_x [expr {$y - $stack_gap}]]
set east_bottom [place_lane $cov(3) $inv(3) $east_x [expr {$y - $stack_gap}]]

# Centre column, with the central band between lane tiles 1 and 2
# The lane channels follow the lane area, so the band takes what is left
# above the south strip, up to its planned height. Its logic also spills into
# the gaps on either side, which are several hundred um wide.
set y [place_lane $cov(1) $inv(1) $centre_x $core_ury]
set band_top $y
set lane_tile [expr {[height_of $cov(2)] + $::cwe_plan(lane_channel) + [height_of $inv(2)]}]
set band_room [expr {$y - $lane_tile - $core_lly - $::env(CWE_SOUTH_STRIP) - $::env(CWE_MACRO_HALO)}]
set band [expr {min($::env(CWE_CENTRAL_BAND), floor($band_room / 0.005) * 0.005)}]
if {$band < $::env(CWE_CENTRAL_BAND_MIN)} {
    utl::error FLW 922 [format "central band of %.1f um is below its minimum of %.1f um" \
        $band $::env(CWE_CENTRAL_BAND_MIN)]
}
set centre_bottom [place_lane $cov(2) $inv(2) $centre_x [expr {$y - $band}]]

set lowest [expr {min($west_bottom, $east_bottom, $centre_bottom)}]
if {$lowest < $core_lly + $::env(CWE_SOUTH_STRIP) + $::env(CWE_MACRO_HALO)} {
    utl::error FLW 921 [format "macros reach down to %.1f um, into the south strip" $lowest]
}

set report [open $::env(REPORTS_DIR)/macro_placement.txt w]
set placed {}
for {set k 0} {$k < 8} {incr k} {
    lappend placed $tile($k)
}
for {set k 0} {$k < 4} {incr k} {
    lappend placed $cov($k) $inv($k)
}
foreach inst $placed {
    set box [$inst getBBox]
    puts $report [format "%-40s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $report [format "central band %.2f um, gaps %.2f um, lowest macro edge %.2f um" \
    $band [expr {$centre_x - $west_x - $macro_width}] $lowest]
close $report
puts [exec cat $::env(REPORTS_DIR)/macro_placement.txt]
