# Region density, gap demand and density map from a placed database
#
# openroad -no_init -exit scripts/floorplan_figures.tcl
# Environment: FIGURE_ODB (placed database), FIGURE_SETTINGS (default
# flow/config.mk), FIGURE_OUT (folder for the tables). Writes the tables
# that scripts/floorplan_figures.py draws.

set odb_file $::env(FIGURE_ODB)
set settings_file [expr {[info exists ::env(FIGURE_SETTINGS)] ? $::env(FIGURE_SETTINGS) : "flow/config.mk"}]
set out $::env(FIGURE_OUT)
file mkdir $out

set handle [open $settings_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        set setting($name) $value
    }
}
close $handle
foreach name {CWE_SOUTH_STRIP CWE_LANE_DENSITY} {
    if {![info exists setting($name)]} {
        error "setting $name missing from $settings_file"
    }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            return [box_um [$inst getBBox]]
        }
    }
    error "no macro matches $pattern"
}

# Regions
set regions {}
set macro_boxes {}
for {set k 0} {$k < 4} {incr k} {
    lassign [find_macro "(^|\\W)lane_${k}\\W.*cov_bank"] x0 cov_bottom x1 cov_top
    lassign [find_macro "(^|\\W)lane_${k}\\W.*inv_bank"] - inv_bottom - inv_top
    lappend regions "lane_$k" $x0 $inv_top $x1 $cov_bottom
    lassign [find_macro "(^|\\W)tile_bank_${k}(\\W|$)"] x0 upper_bottom x1 -
    lassign [find_macro "(^|\\W)tile_bank_[expr {$k + 4}](\\W|$)"] - - - lower_top
    lappend regions "tile_pair_$k" $x0 $lower_top $x1 $upper_bottom
    set lane_bottom($k) $inv_bottom
    set lane_x($k) [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [box_um [$inst getBBox]]
    }
}
lassign [find_macro "(^|\\W)lane_1\\W.*inv_bank"] centre_x0 band_top centre_x1 -
lassign [find_macro "(^|\\W)lane_2\\W.*cov_bank"] - - - band_bottom
set strip_top [expr {$core_lly + $setting(CWE_SOUTH_STRIP)}]
lassign $lane_x(0) west_x0 west_x1
lassign $lane_x(3) east_x0 east_x1
lappend regions central_band $centre_x0 $band_bottom $centre_x1 $band_top
lappend regions below_centre $centre_x0 $strip_top $centre_x1 $lane_bottom(2)
lappend regions below_west $west_x0 $strip_top $west_x1 $lane_bottom(0)
lappend regions below_east $east_x0 $strip_top $east_x1 $lane_bottom(3)
lappend regions gap_west $west_x1 $strip_top $centre_x0 $core_ury
lappend regions gap_east $centre_x1 $strip_top $east_x0 $core_ury
lappend regions south_strip $core_llx $core_lly $core_urx $strip_top

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

# Row area and cell area in each region
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend cells [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {($x1 - $x0) * ($y1 - $y0)}]]
}
set rows {}
foreach row [$block getRows] {
    lappend rows [box_um [$row getBBox]]
}

set table [open $out/region_density.csv w]
puts $table "region,x0,y0,x1,y1,row_area_um2,cell_area_um2,density"
foreach {name x0 y0 x1 y1} $regions {
    set row_area 0.0
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        set row_area [expr {$row_area + [overlap $x0 $x1 $rx0 $rx1] * [overlap $y0 $y1 $ry0 $ry1]}]
    }
    set cell_area 0.0
    foreach cell $cells {
        lassign $cell cx cy area
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
    puts $table [format "%s,%.2f,%.2f,%.2f,%.2f,%.0f,%.0f,%.4f" $name $x0 $y0 $x1 $y1 $row_area $cell_area $density]
}
close $table

# Density map
set bin 25.0
set columns [expr {int(ceil(($core_urx - $core_llx) / $bin))}]
set lines [expr {int(ceil(($core_ury - $core_lly) / $bin))}]
array set bin_cells {}
array set bin_rows {}
foreach cell $cells {
    lassign $cell cx cy area
    set key [expr {int(($cx - $core_llx) / $bin)}],[expr {int(($cy - $core_lly) / $bin)}]
    set bin_cells($key) [expr {[info exists bin_cells($key)] ? $bin_cells($key) + $area : $area}]
}
foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    set j [expr {int(($ry0 + 0.5 * ($ry1 - $ry0) - $core_lly) / $bin)}]
    for {set i [expr {int(($rx0 - $core_llx) / $bin)}]} {$i * $bin + $core_llx < $rx1} {incr i} {
        set left [expr {$core_llx + $i * $bin}]
        set width [overlap $left [expr {$left + $bin}] $rx0 $rx1]
        set key $i,$j
        if {![info exists bin_rows($key)]} {
            set bin_rows($key) 0.0
        }
        set bin_rows($key) [expr {$bin_rows($key) + $width * ($ry1 - $ry0)}]
    }
}
set table [open $out/density_map.csv w]
puts $table "x0,y0,bin_um,cell_area_um2,row_area_um2"
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set cell_area [expr {[info exists bin_cells($i,$j)] ? $bin_cells($i,$j) : 0.0}]
        set row_area [expr {[info exists bin_rows($i,$j)] ? $bin_rows($i,$j) : 0.0}]
        puts $table [format "%.2f,%.2f,%.1f,%.1f,%.1f" [expr {$core_llx + $i * $bin}] \
            [expr {$core_lly + $j * $bin}] $bin $cell_area $row_area]
    }
}
close $table

# Gap demand
# A net whose pins lie above and below a height must cross it once. Where
# SRAMs stand at that height the crossing can only use an open stretch: the
# gaps, or the area beside and below the columns. Each crossing goes to the
# open stretch that its pins' span overlaps nearest its centre, or to the
# nearest one if it overlaps none. Clock nets are left out, since their tree
# is not built yet.
set step 10.0
set open_at {}
for {set y [expr {$strip_top + $step / 2}]} {$y < $core_ury} {set y [expr {$y + $step}]} {
    set blocked {}
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$y0 <= $y && $y < $y1} {
            lappend blocked [list $x0 $x1]
        }
    }
    set stretches {}
    set x $core_llx
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span x0 x1
        if {$x0 > $x} {
            lappend stretches [list $x $x0]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < $core_urx} {
        lappend stretches [list $x $core_urx]
    }
    lappend open_at [list $y $stretches]
}

proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set xy [$iterm getAvgXY]
        if {[lindex $xy 0]} {
            lappend points [lrange $xy 1 2]
        } elseif {[[$iterm getInst] isPlaced]} {
            set box [[$iterm getInst] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

array set demand {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock 1
            break
        }
    }
    if {$clock} {
        continue
    }
    set points [pin_points $net]
    if {[llength $points] < 2} {
        continue
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [expr {double([lindex $point 0]) / $dbu}]
        lappend ys [expr {double([lindex $point 1]) / $dbu}]
    }
    set nx0 [tcl::mathfunc::min {*}$xs]
    set nx1 [tcl::mathfunc::max {*}$xs]
    set ny0 [tcl::mathfunc::min {*}$ys]
    set ny1 [tcl::mathfunc::max {*}$ys]
    set centre [expr {($nx0 + $nx1) / 2}]
    foreach level $open_at {
        lassign $level y stretches
        if {$y <= $ny0 || $y >= $ny1} {
            continue
        }
        set best ""
        set best_cost 1e30
        foreach stretch $stretches {
            lassign $stretch sx0 sx1
            set middle [expr {min(max($centre, $sx0), $sx1)}]
            set cost [expr {abs($middle - $centre)}]
            if {[overlap $nx0 $nx1 $sx0 $sx1] <= 0 && !($nx0 == $nx1 && $nx0 >= $sx0 && $nx0 <= $sx1)} {
                set cost [expr {$cost + 1e6}]
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $stretch
            }
        }
        set key $y,[lindex $best 0]
        set demand($key) [expr {[info exists demand($key)] ? $demand($key) + 1 : 1}]
    }
}

# Tracks left in a gap after the global-route adjustments
set adjustment(Metal2) 0.65
set adjustment(Metal4) 0.15
set table [open $out/gap_demand.csv w]
puts $table "gap,y,x0,x1,demand,tracks,ratio,bounded"
foreach level $open_at {
    lassign $level y stretches
    foreach stretch $stretches {
        lassign $stretch sx0 sx1
        # A stretch counts for a gap when it spans that gap. Where a column
        # has no SRAM at this height the stretch takes in its open area too.
        set gaps {}
        if {$sx0 <= $west_x1 + 1 && $sx1 >= $centre_x0 - 1} {
            lappend gaps west
        }
        if {$sx0 <= $centre_x1 + 1 && $sx1 >= $east_x0 - 1} {
            lappend gaps east
        }
        if {![llength $gaps]} {
            continue
        }
        set tracks [expr {floor(($sx1 - $sx0) / 0.48) * ((1 - $adjustment(Metal2)) + (1 - $adjustment(Metal4)))}]
        set count [expr {[info exists demand($y,$sx0)] ? $demand($y,$sx0) : 0}]
        set bounded(west) [expr {$sx0 >= $west_x1 - 1 && $sx1 <= $centre_x0 + 1}]
        set bounded(east) [expr {$sx0 >= $centre_x1 - 1 && $sx1 <= $east_x0 + 1}]
        foreach gap $gaps {
            puts $table [format "%s,%.1f,%.2f,%.2f,%d,%.0f,%.4f,%d" $gap $y $sx0 $sx1 $count $tracks \
                [expr {$count / $tracks}] $bounded($gap)]
        }
    }
}
close $table
puts "wrote $out/region_density.csv, $out/density_map.csv and $out/gap_demand.csv"
