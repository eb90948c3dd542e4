# Routed-database ECO, first session: electrical and setup repair on the
# flow's extracted wires, the displacement check, the leaf clock moves and an
# incremental route. The hold session (flow/eco_hold.tcl) goes on from the
# database and the extraction that this one writes.
#
# Both are separate sessions because extraction in a session rewrites the
# router's patches as slanted wires, which the detailed router then refuses
# (DRT-1010), and hold must be repaired on extracted wires after this route.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_steps.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set out_dir $::env(CWE_ECO_RESULTS)
set report_dir $::env(CWE_ECO_REPORTS)
file mkdir $out_dir $report_dir
set block [ord::get_db_block]
set displacement_report $report_dir/eco_displacement.rpt
file delete $displacement_report

# Flow's extraction, scaled for each corner
eco_read_corners $::env(RESULTS_DIR)/6_final.spef
set figures [open $report_dir/eco_figures.txt w]
dict for {key value} [eco_figures "routed database (extracted, 6_final.spef)"] {
    puts $figures "flow $key $value"
}

remove_fillers
set ::eco_before [eco_cells]
global_route -start_incremental

puts "ECO parasitics: electrical and setup repair see the extracted wires of 6_final.spef,\
scaled for each corner; nets that they add have no extracted wires (EST-0027, wire load models)"

# Electrical repair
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

# Fanout through antenna diodes
# The flow's fanout count takes antenna diodes as loads, and sign-off leaves
# them aside. On release run 6, 37 of the 38 nets over the limit of 8 were
# within it without their diodes, and repair_design split them with buffers
# on the timing paths. A net that is over the limit only through its diodes
# is kept from repair_design.
proc eco_diode_fanout_nets {} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators -format end
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s+(?:-?\d+\s+)?\(VIOLATED\)} $line -> name limit fanout]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
            if {$pin eq ""} {
                error "ECO: no pin or port named $name in the fanout report"
            }
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "ECO: $name of the fanout report drives no net"
        }
        set diodes 0
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_antennanp"} {
                incr diodes
            }
        }
        if {$fanout - $diodes <= $limit} {
            lappend nets $net
        }
    }
    return $nets
}

set diode_nets [eco_diode_fanout_nets]
puts "ECO electrical: [llength $diode_nets] nets over the fanout limit only through antenna diodes,\
kept from repair_design"
if {[llength $diode_nets] > 0} {
    set_dont_touch $diode_nets
}
set ::eco_before_design [eco_cells]
repair_design -slew_margin $::env(CWE_ECO_SLEW_MARGIN) -cap_margin $::env(CWE_ECO_CAP_MARGIN)
if {[llength $diode_nets] > 0} {
    unset_dont_touch $diode_nets
}

# Buffers of repair_design
# repair_design sizes its new buffers on wire loads that see no routed wire.
# On release run 6 its sg13g2_buf_1 fanout buffers drove up to 0.41 pF of
# routed wire at 2.0 ns each. Every smaller buffer that it adds is swapped
# for the electrical buffer before setup repair.
set electrical_master [[ord::get_db] findMaster $::env(CWE_ECO_ELECTRICAL_BUFFER)]
set electrical_area [get_property [lindex [get_lib_cells */$::env(CWE_ECO_ELECTRICAL_BUFFER)] 0] area]
set added 0
set swapped 0
foreach inst [$block getInsts] {
    if {[dict exists $::eco_before_design [$inst getName]]} {
        continue
    }
    incr added
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {[$cell is_buffer] && [get_property $cell area] < $electrical_area} {
        $inst swapMaster $electrical_master
        incr swapped
    }
}
puts "ECO electrical: repair_design added $added cells, $swapped buffers now\
$::env(CWE_ECO_ELECTRICAL_BUFFER)"

# Setup repair
# Setup repair sizes and swaps but inserts no buffers, and it sees the
# routed wires only through the SPEF. A failing path's net whose load
# sees a slew over CWE_ECO_SETUP_WIRE_SLEW in the extracted timing is
# buffered at its driver, unless a strong buffer drives it already. On the
# release database of 7d392b9 that was 47 nets on 628 failing endpoints,
# the long wire from the wgt_ready port to its clock gates among them.
# Both work to CWE_ECO_SETUP_MARGIN, which covers the wires of the cells
# that the ECO adds until the next extraction.
set slow_wires [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $::env(CWE_ECO_SETUP_MARGIN)] {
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
repair_timing -setup -setup_margin $::env(CWE_ECO_SETUP_MARGIN) -sequence sizeup,swap -repair_tns 100 \
    -max_passes $::env(CWE_ECO_SETUP_PASSES) -verbose

# Displacement check
# On release run 4 two gates of a BIST compare were sized up, and with their
# neighbours locked the legaliser found room only below lane_1.inv_bank,
# 113 um away, which cost that path 6.8 ns. CWE_ECO_MAX_DISPLACEMENT is 30 um:
# a buffer at an SRAM pin must leave the 10 um keep-out and one row before it
# finds a site, which leaves about four rows to search, while the shortest
# way across a 64x64 bank and its keep-outs is 84 um.
set removed_nets [eco_legalise setup $::eco_before $displacement_report \
    $::env(CWE_ECO_MAX_DISPLACEMENT)]

# Leaf clock moves
# The tree's legaliser pushed some leaf buffers off macros to the far edge,
# up to 300 um from their registers (clock-pin slew of 414 ps at the typical
# corner against 150 ps on release run 3). Each leaf buffer whose sinks are
# all register clock pins moves to its sinks' centre with the tree's dummy
# loads on its net, and is legalised there.
set placed [eco_cells]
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

# Register clock pins over the slew bound
# The tree builder hangs a few registers on a net that also feeds buffers
# far away, and the moves above take only nets of registers alone. Release
# run 18 after its ECO: sequencer.lane_copy[1].cancel_copy sat 200 um from
# its driver on a level-4 net with 422 fF of wire, 310 ps of clock-pin slew
# at the typical corner against 150 ps (463 ps at the slow corner with its
# capacitance scaled). Each register whose clock-pin slew at the slow
# corner is over CWE_ECO_CLOCK_PIN_SLEW gets a leaf buffer of its own at its
# side, fed from the same net. The bound, 0.2 ns at the slow corner, stands
# for the 150 ps of the typical corner: the ratio of the two was 1.5 on
# that pin.
set ::eco_clock_leaves 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
        error "ECO clock: no timing pin for [$inst getName]/CLK"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(CWE_ECO_CLOCK_PIN_SLEW)} {
        continue
    }
    set name "eco_clock_leaf_$::eco_clock_leaves"
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    $iterm disconnect
    $iterm connect $leaf_net
    [$leaf findITerm X] connect $leaf_net
    lassign [$inst getLocation] x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    puts [format "ECO clock: %s (clock-pin slew %.3f ns) behind its own leaf %s" \
        [$inst getName] $slew $name]
    incr ::eco_clock_leaves
}
puts "ECO clock: $::eco_clock_leaves registers behind a leaf of their own"

set removed_nets [concat $removed_nets \
    [eco_legalise "clock leaves" $placed $displacement_report $::env(CWE_ECO_MAX_DISPLACEMENT)]]

eco_route route $::eco_before $removed_nets 0

write_db $out_dir/eco_route.odb
write_sdc -no_timestamp $out_dir/eco_route.sdc

# Extraction again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/eco_route.spef
file delete $::env(DESIGN_NAME).totCap
eco_read_corners $out_dir/eco_route.spef
dict for {key value} [eco_figures "after the first route (extracted, eco_route.spef)"] {
    puts $figures "route $key $value"
}
close $figures
