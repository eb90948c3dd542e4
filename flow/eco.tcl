# Routed-database ECO: slew, capacitance, hold and setup repair on extracted
# parasitics, then an incremental global and detailed route.
#
# Runs in the flow's environment of the routed variant (make eco) and writes
# 5_route.odb and 5_route.sdc of the ECO variant, whose finish stage then
# makes the report, the netlist and the GDS. The round follows the flow's
# own steps: fill cells out, repair with the extracted wires, legalise only
# the new and resized cells, take the wires off every net whose pins moved
# or changed, route those nets again, fill cells back in.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set out_dir $::env(CWE_ECO_RESULTS)
file mkdir $out_dir
set block [ord::get_db_block]

proc eco_report {label} {
    puts "ECO $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators -format end
}

# The routed variant's final report has extracted the wires already.
# Extraction is left until the database is written, because it rewrites the
# router's patches as slanted wires that the detailed router then refuses
# (DRT-1010).
read_spef $::env(RESULTS_DIR)/6_final.spef
eco_report "before repair (extracted)"

# Every cell that is placed now, its master and its place, to find what the
# repair adds, resizes or moves.
set ::eco_before [dict create]
foreach inst [$block getInsts] {
    dict set ::eco_before [$inst getName] \
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Leaf clock buffers far from their registers
# The tree's legaliser pushed some leaf buffers off macros to the far edge,
# up to 300 um from their registers (clock-pin slew of 414 ps at the typical
# corner against 150 ps on release run 3). Each leaf buffer whose sinks are
# all register clock pins moves to its sinks' centre with the tree's dummy
# loads on its net, and is legalised there.
set ::eco_clock_moves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    set loads {}
    set registers 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match clkload* [$inst getName]]} {
            lappend loads $inst
        } elseif {[[$iterm getMTerm] getName] eq "CLK" &&
                  [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            lappend sinks $inst
        } else {
            set registers 0
        }
    }
    if {$driver eq "" || !$registers || [llength $sinks] == 0 ||
        ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set loc [$sink getLocation]
        set x [expr {$x + [lindex $loc 0]}]
        set y [expr {$y + [lindex $loc 1]}]
    }
    set x [expr {round($x / [llength $sinks])}]
    set y [expr {round($y / [llength $sinks])}]
    set loc [$driver getLocation]
    set distance [expr {abs($x - [lindex $loc 0]) + abs($y - [lindex $loc 1])}]
    if {$distance > [ord::microns_to_dbu $::env(CWE_ECO_CLOCK_LEAF_DISTANCE)]} {
        puts [format "ECO clock: %s moves %.0f um to its %d registers" [$driver getName] \
            [ord::dbu_to_microns $distance] [llength $sinks]]
        foreach inst [list $driver {*}$loads] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        incr ::eco_clock_moves
    }
}
puts "ECO clock: $::eco_clock_moves leaf buffers moved"

# Slew and capacitance first, then setup by sizing and swaps only (new
# buffers on a routed database bring wires of their own), then hold. Hold
# repair may not take setup slack: with -allow_setup_violations it put four
# delay cells of 0.7 ns into the pixel norm's partial sums, and setup fell
# from -2.72 to -3.21 ns after the reroute.
#
# repair_design sees no extracted wires (EST-0027: it falls back to wire
# loads), so on the release database it left a clock-gate enable at 3.43 ns
# of slew, where a nand4_1 drove 0.19 pF of routed wire that the placement
# estimate put at 0.06 pF. So first every net over a slew or capacitance
# limit in the extracted timing gets a buffer at its driver, which then
# drives the wire; repair_design follows for what the first step missed.
proc eco_violating_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -format end
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set port [get_ports -quiet $name]
            if {$port eq ""} {
                error "ECO: no pin or port named $name in the slew and capacitance report"
            }
            set net [get_nets -quiet -of_objects $port]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    return [dict keys $nets]
}
# A buffer at the driving pin of a net, which then drives the wire
proc eco_buffer_at_driver {name step skip_masters} {
    set block [ord::get_db_block]
    # The database keeps bus bits escaped (lane_0.bank_read_data\[60\])
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "ECO $step: net $name of the timing report is not in the database"
    }
    if {[$net getSigType] ne "SIGNAL"} {
        puts "ECO $step: $name is a [$net getSigType] net, left alone"
        return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        puts "ECO $step: $name has no driving cell, left alone"
        return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    foreach pattern $skip_masters {
        if {[string match $pattern $master]} {
            puts "ECO $step: $name is driven by $master already, left alone"
            return 0
        }
    }
    # at the driving pin, which on an SRAM can be 780 um from its origin
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        error "ECO $step: the driving pin of $name has no shape"
    }
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set index [incr ::eco_drive_buffers]
    insert_buffer -net $name -buffer_cell $::env(CWE_ECO_ELECTRICAL_BUFFER) \
        -location [list $x $y] -buffer_name eco_drive_$index -net_name eco_drive_net_$index
    puts "ECO $step: $name driven by [[$driver getInst] getName] now through eco_drive_$index"
    return 1
}

set ::eco_drive_buffers 0
set electrical 0
foreach name [eco_violating_nets] {
    incr electrical [eco_buffer_at_driver $name electrical {}]
}
puts "ECO electrical: $electrical buffers at drivers"

# Slow wires on failing paths
# Setup repair sizes and swaps but inserts no buffers, and it sees the
# routed wires only through the SPEF. A failing path's net whose load
# sees a slew over CWE_ECO_SETUP_WIRE_SLEW in the extracted timing is
# buffered at its driver, unless a strong buffer drives it already. On the
# release database of 7d392b9 that was 47 nets on 628 failing endpoints,
# the long wire from the wgt_ready port to its clock gates among them.
set slow_wires [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max 0.0] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $::env(CWE_ECO_SETUP_WIRE_SLEW)} {
            dict set slow_wires [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
}
set wires 0
foreach name [dict keys $slow_wires] {
    incr wires [eco_buffer_at_driver $name "setup wire" {sg13g2_buf_8 sg13g2_buf_16}]
}
puts "ECO setup wire: $wires buffers at drivers of [dict size $slow_wires] slow nets"
repair_design -slew_margin $::env(CWE_ECO_SLEW_MARGIN) -cap_margin $::env(CWE_ECO_CAP_MARGIN)

repair_timing -setup -setup_margin 0.0 -sequence sizeup,swap -repair_tns 100 \
    -max_passes $::env(CWE_ECO_SETUP_PASSES) -verbose
repair_timing -hold -hold_margin $::env(CWE_ECO_HOLD_MARGIN) -verbose

# Only new, resized and moved cells move: the rest are locked while they
# are legalised
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before $name] &&
        [dict get $::eco_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $::eco_before $name]} {
        set was [dict get $::eco_before $name]
        if {[lindex $was 0] eq [[$inst getMaster] getName] &&
            [lrange $was 1 2] eq [$inst getLocation]} {
            set changed 0
        }
    }
    if {$changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "ECO nets touched: [dict size $touched], wires taken off: $rewired"

global_route -end_incremental

set droute_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$droute_args
set rounds 0
while {[check_antennas] && $rounds < $::env(CWE_ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    detailed_route {*}$droute_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}

write_db $out_dir/5_route.odb
write_sdc -no_timestamp $out_dir/5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/eco_after.spef
file delete $::env(DESIGN_NAME).totCap
read_spef $out_dir/eco_after.spef
eco_report "after repair (extracted)"
