# Floorplan and scan targets on the placed database
#
# openroad -no_init -exit scripts/check_floorplan.tcl
# Environment: CHECK_RESULTS (the flow's results folder), CHECK_SETTINGS
# (settings files, later ones overriding earlier ones; default
# flow/config.mk) and CHECK_EDIT (a Tcl file applied to the placed database
# before the checks, used by the failure cases in tests/cases).

set results [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) \
    : "build/flow/results/ihp-sg13g2/zeballos_cwe/base"}]
set settings_files [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/config.mk"}]
set ::misses 0
set ::checks 0

proc judge {condition message} {
    incr ::checks
    if {$condition} {
        puts "ok   $message"
    } else {
        incr ::misses
        puts "MISS $message"
    }
}

proc stop {message} {
    puts "MISS $message"
    puts "CHECK FAILED: the check could not run"
    exit 1
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Settings
foreach settings_file $settings_files {
    if {![file readable $settings_file]} {
        stop "settings file $settings_file cannot be read"
    }
    set handle [open $settings_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            set ::setting($name) $value
        }
    }
    close $handle
}

proc setting {name} {
    if {![info exists ::setting($name)] || [string match {*$(*} $::setting($name))]} {
        stop "setting $name is missing or not a plain value"
    }
    return $::setting($name)
}

# The placed stage, after detailed placement unless told otherwise
set placed_stage 3_place.odb
if {[info exists ::env(CHECK_PLACED)]} {
    set placed_stage $::env(CHECK_PLACED)
}

# Global placement is judged before legalisation
set global_stage [string match *_gp.odb $placed_stage]

foreach stage [list 2_1_floorplan.odb $placed_stage] {
    if {![file readable $results/$stage]} {
        stop "$results/$stage cannot be read"
    }
}

# Floorplan utilisation
# Cells and SRAMs over the core, at the floorplan, before scan and repair
# change the cells.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $results/2_1_floorplan.odb
set floorplan_block [[$floorplan getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set target [setting CWE_UTILISATION]
set utilisation [expr {$used / $core_area}]
set tolerance [setting CWE_UTILISATION_TOLERANCE]
judge [expr {abs($utilisation - $target) <= $tolerance}] \
    [format "floorplan utilisation %.2f%% on the fixed outline against %.1f%% (within %.1f points)" \
        [expr {100 * $utilisation}] [expr {100 * $target}] [expr {100 * $tolerance}]]
# The outline is fixed at RTL freeze: the die and core must be the settings'
# and the die 2:1 within 0.03%, long side south.
set die [$floorplan_block getDieArea]
foreach {label box name} [list die $die CWE_DIE_AREA core $core CWE_CORE_AREA] {
    set drawn [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set fixed [setting $name]
    set same [expr {[llength $fixed] == 4}]
    foreach a $drawn b $fixed {
        if {$b eq "" || abs($a - $b) > 0.0005} {
            set same 0
        }
    }
    judge $same [format "%s %.2f %.2f %.2f %.2f, fixed outline %s" $label {*}$drawn $fixed]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($aspect / [setting CWE_ASPECT] - 1.0) <= 0.0003}] \
    [format "die aspect %.5f against %s within 0.03%%, long side south" $aspect [setting CWE_ASPECT]]
odb::dbDatabase_destroy $floorplan

# Placed database
read_db $results/$placed_stage
if {[info exists ::env(CHECK_EDIT)]} {
    puts "note applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
foreach box [list $die $core] {
    set on_grid 1
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} {
            set on_grid 0
        }
    }
    judge $on_grid [format "outline %.3f %.3f %.3f %.3f on the %.3f um grid" \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [um $grid]]
}

# SRAMs
# Tile banks 0 to 3 and the cov banks have their pins down (R0), tile banks
# 4 to 7 and the inv banks up (MX).
set macros {}
set other_orientations 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set orientation [$inst getOrient]
    set expected ""
    if {[regexp {(^|\W)tile_bank_([0-7])(\W|$)} $name -> - bank]} {
        set expected [expr {$bank < 4 ? "R0" : "MX"}]
    } elseif {[regexp {(^|\W)lane_[0-3]\W.*cov_bank} $name]} {
        set expected R0
    } elseif {[regexp {(^|\W)lane_[0-3]\W.*inv_bank} $name]} {
        set expected MX
    }
    set box [$inst getBBox]
    judge [expr {$orientation eq $expected}] "$name is $orientation, expected [expr {$expected eq "" ? "a known bank" : $expected}]"
    judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
    set location [$inst getLocation]
    judge [expr {[lindex $location 0] % $grid == 0 && [lindex $location 1] % $grid == 0}] \
        "$name on the manufacturing grid"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
}
judge [expr {[llength $macros] == 16}] "[llength $macros] SRAMs, expected 16"
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            judge 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Keep-outs
# Global placement spreads cells by density alone and legalisation then
# puts them on rows, so no row may reach into a macro's halo, and after
# legalisation no cell either.
set halo [expr {round([setting CWE_MACRO_HALO] * [$block getDbUnitsPerMicron])}]
proc intrudes {x0 y0 x1 y1} {
    foreach macro $::macros {
        set keep [$macro getBBox]
        if {$x0 < [$keep xMax] + $::halo && $x1 > [$keep xMin] - $::halo
                && $y0 < [$keep yMax] + $::halo && $y1 > [$keep yMin] - $::halo} {
            return 1
        }
    }
    return 0
}
set intruders {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[intrudes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders [$row getName]
    }
}
judge [expr {[llength $intruders] == 0}] \
    "[llength $intruders] rows within the [setting CWE_MACRO_HALO] um keep-out [lrange $intruders 0 4]"
if {!$global_stage} {
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[intrudes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            lappend intruders [$inst getName]
        }
    }
    judge [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells within the [setting CWE_MACRO_HALO] um keep-out [lrange $intruders 0 4]"
}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
judge [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Pins
# South edge in the combiner's order, west edge for the rest.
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
set out_of_order 0
set south_misses {}
foreach name $south {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
        lappend south_misses $name
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] != [$die yMin]} {
        lappend south_misses $name
    }
    if {$previous ne "" && [$box xMin] <= $previous} {
        incr out_of_order
    }
    set previous [$box xMin]
}
judge [expr {[llength $south_misses] == 0}] \
    "[llength $south] south pins on the south edge, misses [lrange $south_misses 0 4]"
judge [expr {$out_of_order == 0}] "south pins in the combiner's order ($out_of_order out of order)"

set west_misses {}
set top_layer [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
                lappend high_pins [$bterm getName]
            }
        }
    }
    if {[$bterm getName] in $south} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] != [$die xMin]} {
        lappend west_misses [$bterm getName]
    }
}
judge [expr {[llength $west_misses] == 0}] \
    "control, clock, reset and test pins on the west edge, misses [lrange $west_misses 0 4]"

# Routing layers
judge [expr {[setting MIN_ROUTING_LAYER] eq "Metal1" && [setting MAX_ROUTING_LAYER] eq "Metal5"}] \
    "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], expected Metal1 to Metal5"
judge [expr {[llength $high_pins] == 0}] "no signal pin above [setting MAX_ROUTING_LAYER] [lrange $high_pins 0 4]"
set top_metal_2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal_2
            }
        }
    }
}
judge [expr {$top_metal_2 == 0}] "$top_metal_2 grid shapes on TopMetal2"

# Tracing through buffers
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc source_port {net {through {sg13g2_buf_* sg13g2_clkbuf_* sg13g2_*lgcp_*}}} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set passes 0
        foreach pattern $through {
            if {[string match $pattern $master]} {
                set passes 1
            }
        }
        if {!$passes} {
            return ""
        }
        set input [expr {[string match *lgcp* $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Clock gates
set gates 0
set bad_gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_lgcp_1"} {
        lappend bad_gates "[$inst getName] (no test enable)"
        continue
    }
    if {$master ne "sg13g2_slgcp_1"} {
        continue
    }
    incr gates
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [source_port $net {sg13g2_buf_*}] ne "test_mode"} {
        lappend bad_gates [$inst getName]
    }
}
judge [expr {[llength $bad_gates] == 0}] \
    "$gates clock gates with SCE on test_mode, misses [lrange $bad_gates 0 4]"

# Scan chains
# Each chain runs from scan_in[k] through SCD and Q to scan_out[k], within
# one clock, and does not end on a synchroniser's first stage.
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend flops $inst
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
    }
}
judge [expr {[llength $plain_flops] == 0}] "[llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"

proc next_loads {net} {
    # Scan inputs on this net, past buffers
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return 0
}

set chain_count 0
set on_chain 0
set chain_faults {}
for {set index 0} {$index < 10} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$index\] missing"
        continue
    }
    set loads [next_loads [$bterm getNet]]
    set clocks {}
    set length 0
    set last ""
    while {[llength $loads] == 1} {
        set last [lindex $loads 0]
        incr length
        dict set clocks [source_port [[$last findITerm CLK] getNet]] 1
        set output [[$last findITerm Q] getNet]
        if {$output eq "NULL" || $length > 100000} {
            break
        }
        set loads [next_loads $output]
    }
    if {[llength $loads] > 1} {
        lappend chain_faults "chain $index forks after $length flops"
        continue
    }
    if {$last eq "" || ![reaches_port [[$last findITerm Q] getNet] "scan_out\[$index\]"]} {
        lappend chain_faults "chain $index does not reach scan_out\[$index\]"
        continue
    }
    if {[dict size $clocks] != 1} {
        lappend chain_faults "chain $index mixes clocks [dict keys $clocks]"
    }
    set d_net [[$last findITerm D] getNet]
    if {$d_net ne "NULL"} {
        set driver [driver_of $d_net]
        if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            lappend chain_faults "chain $index ends on the synchroniser stage [$last getName]"
        } elseif {$driver ne "" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]
                && [source_port [[[$driver getInst] findITerm CLK] getNet]] ne [dict keys $clocks]} {
            lappend chain_faults "chain $index ends on the synchroniser stage [$last getName]"
        }
    }
    incr chain_count
    incr on_chain $length
    puts [format "     chain %d: %d flops on %s" $index $length [dict keys $clocks]]
}
set expected_chains [expr {[setting CWE_SCAN_CHAINS_CLK] + [setting CWE_SCAN_CHAINS_HCLK]}]
judge [expr {$chain_count == 10 && $expected_chains == 10}] \
    "$chain_count scan chains traced, settings give $expected_chains, expected 10"
judge [expr {[llength $chain_faults] == 0}] "chain faults: [lrange $chain_faults 0 4]"
judge [expr {$on_chain == [llength $flops]}] "$on_chain of [llength $flops] scan flops on a chain"

# Supply connections
# check_power_grid walks each rail from its TopMetal1 pins and names every
# instance pin that the grid does not reach, SRAM supply columns included.
# Before legalisation the standard cells sit off their rows, so at global
# placement they are taken out of the design first and the grid is judged
# on its shapes and the SRAM pins alone.
if {$global_stage} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "note $removed standard cells left out of the supply check before legalisation"
}
foreach rail {VDD VSS} {
    set reached [expr {![catch {check_power_grid -net $rail} message]}]
    judge $reached "every shape and [expr {$global_stage ? "SRAM supply pin" : "instance pin"}] of $rail reached by the grid"
}

puts "$checks checks, $misses misses"
if {$misses} {
    puts "CHECK FAILED"
    exit 1
}
puts "CHECK PASSED"
