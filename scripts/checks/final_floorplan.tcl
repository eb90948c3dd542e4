# Outline, SRAM orientation and pin order on the final database

set results [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) \
    : "build/flow/results/ihp-sg13g2/zeballos_cwe/base"}]
set final_stage [expr {[info exists ::env(CHECK_FINAL)] ? $::env(CHECK_FINAL) : "6_final.odb"}]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/config.mk"}]
set ::misses {}

proc judge {condition message} {
    if {$condition} {
        puts "ok   $message"
    } else {
        lappend ::misses $message
        puts "MISS $message"
    }
}

proc stop {message} {
    puts "FINAL FLOORPLAN FAIL ($message)"
    exit 1
}

# Settings
if {![file readable $settings_file]} {
    stop "cannot read $settings_file"
}
set handle [open $settings_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        set setting($name) $value
    }
}
close $handle
foreach name {CWE_UTILISATION CWE_UTILISATION_TOLERANCE CWE_ASPECT CWE_DIE_AREA CWE_CORE_AREA MAX_ROUTING_LAYER} {
    if {![info exists setting($name)] || ![regexp {^[\w. ]+$} $setting($name)]} {
        stop "setting $name is missing or not a plain value in $settings_file"
    }
}

foreach stage [list 2_1_floorplan.odb $final_stage] {
    if {![file readable $results/$stage]} {
        stop "cannot read $results/$stage"
    }
}

# Every step runs inside one procedure, so that a crash of a step still
# ends in the verdict line.
proc check {results final_stage} {
    upvar #0 setting setting

    # Floorplan outline and utilisation
    # The outline is fixed at RTL freeze, and the utilisation of the
    # synthesised cells and SRAMs on it is judged at the floorplan. The final
    # figure is printed only, because the tree and the repairs add cells
    # afterwards.
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $results/2_1_floorplan.odb
    set floorplan_block [[$floorplan getChip] getBlock]
    set dbu [$floorplan_block getDbUnitsPerMicron]
    set floorplan_core [$floorplan_block getCoreArea]
    set floorplan_die [$floorplan_block getDieArea]
    set floorplan_outline {}
    foreach box [list $floorplan_die $floorplan_core] {
        lappend floorplan_outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy] / $dbu / $dbu}]
    set used 0.0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set utilisation [expr {$used / $core_area}]
    judge [expr {abs($utilisation - $setting(CWE_UTILISATION)) <= $setting(CWE_UTILISATION_TOLERANCE)}] \
        [format "floorplan utilisation %.2f%% on the fixed outline against %.1f%% (within %.1f points)" \
            [expr {100 * $utilisation}] [expr {100 * $setting(CWE_UTILISATION)}] \
            [expr {100 * $setting(CWE_UTILISATION_TOLERANCE)}]]
    foreach {label box name} [list die $floorplan_die CWE_DIE_AREA core $floorplan_core CWE_CORE_AREA] {
        set drawn [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        set same [expr {[llength $setting($name)] == 4}]
        foreach a $drawn b $setting($name) {
            if {$b eq "" || abs($a - $b) > 0.0005} {
                set same 0
            }
        }
        judge $same [format "%s %.2f %.2f %.2f %.2f, fixed outline %s" $label {*}$drawn $setting($name)]
    }
    set aspect [expr {double([$floorplan_die dx]) / [$floorplan_die dy]}]
    judge [expr {abs($aspect / $setting(CWE_ASPECT) - 1.0) <= 0.0003}] \
        [format "die aspect %.5f against %s within 0.03%%, long side south" $aspect $setting(CWE_ASPECT)]
    odb::dbDatabase_destroy $floorplan

    # Final database
    read_db $results/$final_stage
    if {[info exists ::env(CHECK_EDIT)]} {
        puts "note applying $::env(CHECK_EDIT)"
        source $::env(CHECK_EDIT)
    }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set final_outline {}
    foreach box [list $die $core] {
        lappend final_outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    judge [expr {$final_outline eq $floorplan_outline}] "die and core as at the floorplan ($final_outline)"

    set final_used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set final_used [expr {$final_used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "     final utilisation %.1f%% (cells and SRAMs, no fill, over the core)" \
        [expr {100 * $final_used / $core_area}]]

    # SRAMs
    # Tile banks 0 to 3 and the cov banks have their pins down (R0), tile banks
    # 4 to 7 and the inv banks up (MX).
    set grid [$tech getManufacturingGrid]
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr macros
        set name [$inst getName]
        set expected ""
        if {[regexp {(^|\W)tile_bank_([0-7])(\W|$)} $name -> - bank]} {
            set expected [expr {$bank < 4 ? "R0" : "MX"}]
        } elseif {[regexp {(^|\W)lane_[0-3]\W.*cov_bank} $name]} {
            set expected R0
        } elseif {[regexp {(^|\W)lane_[0-3]\W.*inv_bank} $name]} {
            set expected MX
        }
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
            && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        lassign [$inst getLocation] x y
        judge [expr {[$inst getOrient] eq $expected && $inside && $x % $grid == 0 && $y % $grid == 0
            && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
            "$name [$inst getOrient] (expected [expr {$expected eq "" ? "a known bank" : $expected}]),\
            fixed, inside the core, on the grid"
    }
    judge [expr {$macros == 16}] "$macros SRAMs, expected 16"

    # South pins in the combiner's order
    set south {}
    for {set coil 0} {$coil < 16} {incr coil} {
        if {$coil == 8} {
            lappend south smp_valid smp_ready wgt_valid wgt_ready wgt_factor wgt_last
        }
        for {set bit [expr {32 * $coil}]} {$bit < 32 * $coil + 32} {incr bit} {
            lappend south "smp_data\[$bit\]"
        }
        for {set bit [expr {32 * $coil}]} {$bit < 32 * $coil + 32} {incr bit} {
            lappend south "wgt_data\[$bit\]"
        }
    }
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend south "sens_tdata\[$bit\]"
    }
    lappend south sens_tvalid sens_tready sens_tlast

    set previous ""
    set out_of_order {}
    set off_edge {}
    foreach name $south {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
            lappend off_edge $name
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box yMin] != [$die yMin]} {
            lappend off_edge $name
        }
        if {$previous ne "" && [$box xMin] <= $previous} {
            lappend out_of_order $name
        }
        set previous [$box xMin]
    }
    judge [expr {[llength $off_edge] == 0}] "[llength $south] south pins on the south edge, misses [lrange $off_edge 0 4]"
    judge [expr {[llength $out_of_order] == 0}] \
        "south pins in the combiner's order, [llength $out_of_order] out of order [lrange $out_of_order 0 4]"

    # West pins, layers and supply pins
    set top_level [[$tech findLayer $setting(MAX_ROUTING_LAYER)] getRoutingLevel]
    set west_misses {}
    set high_pins {}
    set supply_misses {}
    set supplies 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
                if {[[$box getTechLayer] getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
                    lappend high_pins $name
                }
            }
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            incr supplies
            if {[lsort -unique $layers] ne "TopMetal1"} {
                lappend supply_misses "$name on [lsort -unique $layers]"
            }
            continue
        }
        if {$name in $south} {
            continue
        }
        if {![llength [$bterm getBPins]] || [[[lindex [$bterm getBPins] 0] getBBox] xMin] != [$die xMin]} {
            lappend west_misses $name
        }
    }
    judge [expr {[llength $west_misses] == 0}] \
        "control, clock, reset and test pins on the west edge, misses [lrange $west_misses 0 4]"
    judge [expr {[llength $high_pins] == 0}] \
        "no signal pin above $setting(MAX_ROUTING_LAYER) [lrange [lsort -unique $high_pins] 0 4]"
    judge [expr {$supplies == 2 && [llength $supply_misses] == 0}] \
        "$supplies supply pins, all on TopMetal1 [lrange $supply_misses 0 4]"
}

if {[catch {check $results $final_stage} error]} {
    stop $error
}
if {[llength $::misses]} {
    puts "FINAL FLOORPLAN FAIL ([llength $::misses] misses, first: [lindex $::misses 0])"
    exit 1
}
puts "FINAL FLOORPLAN PASS"
