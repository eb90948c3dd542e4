# Fixed outline, its utilisation, and the lane channel height from the
# synthesised netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set margin_x 9.6
set margin_y 11.34

proc area_um2 {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Cell and macro areas
# ABC's buffers are removed right after this step, so they do not count.
set cell_area 0.0
set buffer_area 0.0
set cell_count 0
set buffer_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
        set buffer_area [expr {$buffer_area + [area_um2 $inst]}]
        incr buffer_count
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        # The floorplan gives every load of a tie net its own tie cell, so the
        # single tie cell of synthesis counts once for each load.
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                incr loads [expr {[llength [$net getITerms]] - 1}]
            }
        }
        set cell_area [expr {$cell_area + max($loads, 1) * [area_um2 $inst]}]
        incr cell_count [expr {max($loads, 1)}]
    } else {
        set cell_area [expr {$cell_area + [area_um2 $inst]}]
        incr cell_count
    }
}
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [area_um2 $inst]}]
}
if {[llength $macros] != 16} {
    utl::error FLW 901 "expected 16 SRAM macros, found [llength $macros]"
}

# Outline
# The outline is a constant of the flow (CWE_DIE_AREA and CWE_CORE_AREA);
# the utilisation of the synthesised area on it is reported and held within
# CWE_UTILISATION_TOLERANCE of the target.
foreach name {CWE_DIE_AREA CWE_CORE_AREA CWE_UTILISATION CWE_UTILISATION_TOLERANCE} {
    if {![info exists ::env($name)]} {
        utl::error FLW 904 "setting $name is missing"
    }
}
lassign $::env(CWE_DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CWE_CORE_AREA) core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {abs($core_x0 - $margin_x) > 1e-6 || abs($core_y0 - $margin_y) > 1e-6
        || abs($die_width - $core_width - 2 * $margin_x) > 1e-6
        || abs($die_height - $core_height - 2 * $margin_y) > 1e-6} {
    utl::error FLW 905 "core $::env(CWE_CORE_AREA) does not sit $margin_x x $margin_y um inside die $::env(CWE_DIE_AREA)"
}
set rows [expr {$core_height / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
    utl::error FLW 906 "core height $core_height um is not a whole number of $row_height um rows"
}
set core_target [expr {$core_width * $core_height}]
set utilisation [expr {($cell_area + $macro_area) / $core_target}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" $die_x0 $die_y0 $die_x1 $die_y1]
unset -nocomplain ::env(CORE_UTILIZATION)

# Lane channel
# The channel holds the lane at the target density between the two
# keep-outs. Scan replacement swaps each flip-flop for its scan twin after
# this step (14.5 um2 more a flop), so the lane's flip-flops count at the
# twin's area.
source [file join [file dirname [info script]] lane_cones.tcl]

set ::cwe_scan_twins [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1]

proc lane_area_um2 {inst} {
    set name [[$inst getMaster] getName]
    if {[dict exists $::cwe_scan_twins $name]} {
        set twin [[ord::get_db] findMaster [dict get $::cwe_scan_twins $name]]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        return [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    if {[string match sg13g2_*df* $name]} {
        utl::error FLW 903 "no scan twin listed for $name"
    }
    return [area_um2 $inst]
}

set macro_width 0.0
set lane_area_max 0.0
set lane_report {}
set cone_count [dict create]
for {set lane 0} {$lane < 4} {incr lane} {
    set cells [lane_cells $block $lane]
    set prefix($lane) [dict get $cells prefix]
    set named_area($lane) 0.0
    foreach inst [dict get $cells named] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set named_area($lane) [expr {$named_area($lane) + [lane_area_um2 $inst]}]
        }
    }
    set cone($lane) [dict get $cells cone]
    foreach inst $cone($lane) {
        dict incr cone_count $inst
    }
    set macro_width [expr {double([[[dict get $cells cov] getMaster] getWidth]) / $dbu}]
}
for {set lane 0} {$lane < 4} {incr lane} {
    set cone_area 0.0
    foreach inst $cone($lane) {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set cone_area [expr {$cone_area + [area_um2 $inst] / [dict get $cone_count $inst]}]
        }
    }
    set lane_area [expr {$named_area($lane) + $cone_area}]
    set lane_area_max [expr {max($lane_area_max, $lane_area)}]
    lappend lane_report [format "lane %d  prefix %-10s named %8.0f um2, logic cone %8.0f um2, total %8.0f um2" \
        $lane $prefix($lane) $named_area($lane) $cone_area $lane_area]
}
set lane_rows [expr {$lane_area_max / ($::env(CWE_LANE_DENSITY) * $macro_width)}]
set lane_channel [snap_up [expr {$lane_rows + 2 * $::env(CWE_MACRO_HALO)}] $row_height]

# Plan for the later steps
set plan [open $::env(OBJECTS_DIR)/floorplan_plan.tcl w]
puts $plan "set ::cwe_plan(lane_channel) $lane_channel"
puts $plan "set ::cwe_plan(core_width) $core_width"
puts $plan "set ::cwe_plan(core_height) $core_height"
close $plan

set report [open $::env(REPORTS_DIR)/floorplan_plan.txt w]
puts $report [format "standard cells      %6d  %10.0f um2 (without %d buffers of %.0f um2)" \
    $cell_count $cell_area $buffer_count $buffer_area]
puts $report [format "macros              %6d  %10.0f um2" [llength $macros] $macro_area]
puts $report [format "core (fixed)        %.2f x %.2f um = %.0f um2, utilisation %.2f%% (target %.0f%% within %.1f points)" \
    $core_width $core_height $core_target [expr {100 * $utilisation}] \
    [expr {100 * $::env(CWE_UTILISATION)}] [expr {100 * $::env(CWE_UTILISATION_TOLERANCE)}]]
puts $report [format "die (fixed)         %.2f x %.2f um" $die_width $die_height]
foreach line $lane_report {
    puts $report $line
}
puts $report [format "lane channel  %.0f um2 / (%.2f x %.2f um) + 2 x %.1f um keep-out = %.2f um" \
    $lane_area_max $::env(CWE_LANE_DENSITY) $macro_width $::env(CWE_MACRO_HALO) $lane_channel]
close $report
puts [exec cat $::env(REPORTS_DIR)/floorplan_plan.txt]

if {abs($utilisation - $::env(CWE_UTILISATION)) > $::env(CWE_UTILISATION_TOLERANCE)} {
    utl::error FLW 907 [format "utilisation %.2f%% on the fixed outline leaves the target %.0f%% by more than %.1f points" \
        [expr {100 * $utilisation}] [expr {100 * $::env(CWE_UTILISATION)}] [expr {100 * $::env(CWE_UTILISATION_TOLERANCE)}]]
}
