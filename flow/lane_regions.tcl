# Placement regions of the lane channels

# Global placement pulled part of each centre lane across its banks into the
# central band, and global route then took those nets straight over the
# SRAMs. Each lane's registers and its own logic cone are therefore held in
# the channel between its banks, and the region is exclusive, so that no
# other cell is placed in it. Cells shared between lanes, and buffers added
# later, stay free.
#
# The centre column has no height to spare, so the channel holds the lane at
# 64%. Repair buffers and upsized cells then add about four points to the
# channel in placement, so the region is sized at a lower density and widens
# into the gaps: a centre lane on both sides, a side lane towards the centre.
source [file join [file dirname [info script]] lane_cones.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(CWE_MACRO_HALO) * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set core [$block getCoreArea]

set owners [dict create]
for {set lane 0} {$lane < 4} {incr lane} {
    set cells($lane) [lane_cells $block $lane]
    foreach inst [dict get $cells($lane) cone] {
        dict incr owners $inst
    }
}

proc cell_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

set report [open $::env(REPORTS_DIR)/lane_regions.txt w]
for {set lane 0} {$lane < 4} {incr lane} {
    set members [dict get $cells($lane) named]
    foreach inst [dict get $cells($lane) cone] {
        if {[dict get $owners $inst] == 1} {
            lappend members $inst
        }
    }
    set area [cell_area $members]

    set cov [[dict get $cells($lane) cov] getBBox]
    set inv [[dict get $cells($lane) inv] getBBox]
    set llx [$cov xMin]
    set urx [$cov xMax]
    set lly [expr {[$inv yMax] + $halo}]
    set ury [expr {[$cov yMin] - $halo}]
    if {$ury <= $lly || [$inv yMax] > [$cov yMin]} {
        utl::error FLW 930 "lane $lane: the inv bank does not lie below the cov bank"
    }

    set height [expr {double($ury - $lly) / $dbu}]
    set width [expr {$area / $::env(CWE_LANE_REGION_DENSITY) / $height}]
    set extra [expr {max(0, round(($width - double($urx - $llx) / $dbu) * $dbu))}]
    if {$llx == [$core xMin]} {
        set urx [expr {$urx + ($extra + $site - 1) / $site * $site}]
    } elseif {$urx == [$core xMax]} {
        set llx [expr {$llx - ($extra + $site - 1) / $site * $site}]
    } else {
        set side [expr {($extra / 2 + $site - 1) / $site * $site}]
        set llx [expr {$llx - $side}]
        set urx [expr {$urx + $side}]
    }

    set region [odb::dbRegion_create $block "lane_${lane}_channel"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $llx $lly $urx $ury
    set group [odb::dbGroup_create $region "lane_${lane}_cells"]
    foreach inst $members {
        $group addInst $inst
    }

    set box_area [expr {double($urx - $llx) * ($ury - $lly) / $dbu / $dbu}]
    puts $report [format "lane %d  %6d cells %9.0f um2 in %.2f x %.2f um at (%.2f, %.2f), %.1f%%" \
        $lane [llength $members] $area [expr {double($urx - $llx) / $dbu}] $height \
        [expr {double($llx) / $dbu}] [expr {double($lly) / $dbu}] [expr {100 * $area / $box_area}]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/lane_regions.txt]
