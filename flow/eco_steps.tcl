# Steps that both ECO sessions repeat

# Master and location of every cell, by name
proc eco_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc eco_um {dbu} {
    return [format %.1f [ord::dbu_to_microns $dbu]]
}

# Slack by corner and the electrical counts, printed and returned as a dict
# Parasitics at each corner
# The kit's extraction rules are nominal, and sign-off times its slow corner
# with the extracted capacitance times 1.12 and its fast corner times 0.88.
# Release run 18's ECO read the nominal extraction at both corners: its last
# flow figure was -0.45 ns, and sign-off's on the same database -0.93 ns; with
# the slow copy scaled by 1.12 the same timing gives -0.93 ns (the worst
# path, lane_1.entry_position[3] into lane_1.walk_odd, to the picosecond).
# Each corner reads a copy of the extraction scaled by flow/spef_corner.py.
proc eco_read_corners {spef} {
    foreach corner {slow fast} factor [list $::env(CWE_ECO_SLOW_CAP_FACTOR) $::env(CWE_ECO_FAST_CAP_FACTOR)] {
        set scaled $::env(CWE_ECO_RESULTS)/eco_corner_[file rootname [file tail $spef]]_$corner.spef
        puts [exec $::env(CWE_ECO_PYTHON) $::env(CWE_ECO_SPEF_CORNER) $spef $scaled $factor]
        read_spef -corner $corner $scaled
    }
}

proc eco_figures {label} {
    puts "ECO $label"
    # The violation counts crash in the fanout check (CheckFanouts, signal
    # 11) unless report_check_types has run first.
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
    set figures [dict create]
    foreach corner {slow fast} {
        dict set figures setup_wns_$corner [format %.3f [sta::worst_slack -max -corner $corner]]
        dict set figures setup_tns_$corner [format %.2f [sta::total_negative_slack -max -corner $corner]]
        dict set figures hold_wns_$corner [format %.3f [sta::worst_slack -min -corner $corner]]
        dict set figures hold_tns_$corner [format %.2f [sta::total_negative_slack -min -corner $corner]]
    }
    dict set figures setup_endpoints [sta::endpoint_violation_count max]
    dict set figures hold_endpoints [sta::endpoint_violation_count min]
    dict set figures slew_pins [sta::max_slew_violation_count]
    dict set figures cap_pins [sta::max_capacitance_violation_count]
    dict set figures fanout_pins [sta::max_fanout_violation_count]
    dict for {key value} $figures {
        puts [format "ECO figure %-16s %s" $key $value]
    }
    return $figures
}

# Displacement check
# Every cell that differs from $before (new, resized or moved) is legalised
# with the others locked. A change whose cell then lies more than $bound um
# from where the repair or the move put it is undone: a resized or moved
# cell goes back to its old master and place, a new buffer is removed and
# its nets joined again. The undone cells are legalised once more with
# everything else locked. Returns the nets that removed buffers leave
# behind, which must be routed again.
proc eco_legalise {step before report_file bound} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set limit [ord::microns_to_dbu $bound]

    set targets [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            dict set targets $name [$inst getLocation]
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set worst 0
    set worst_name ""
    set far {}
    dict for {name target} $targets {
        lassign [[$block findInst $name] getLocation] x y
        set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        if {$distance > $worst} {
            set worst $distance
            set worst_name $name
        }
        if {$distance > $limit} {
            lappend far [list $name $distance]
        }
    }

    # Undo
    set restored {}
    set restored_names [dict create]
    set removed {}
    set kept {}
    set lines {}
    foreach entry [lsort -integer -decreasing -index 1 $far] {
        lassign $entry name distance
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] old_master old_x old_y
            if {$old_master ne $master} {
                $inst swapMaster [$db findMaster $old_master]
                lappend lines [format "  %-48s %6s um  %s back to %s" $name [eco_um $distance] $master $old_master]
            } else {
                lappend lines [format "  %-48s %6s um  %s back to its old place" $name [eco_um $distance] $master]
            }
            $inst setLocation $old_x $old_y
            $inst setPlacementStatus PLACED
            lappend restored $inst
            dict set restored_names $name 1
        } elseif {[[lindex [get_lib_cells */$master] 0] is_buffer]} {
            lappend removed $name
            lappend lines [format "  %-48s %6s um  new %s removed" $name [eco_um $distance] $master]
        } else {
            lappend kept $name
            lappend lines [format "  %-48s %6s um  new %s, not a buffer, kept" $name [eco_um $distance] $master]
        }
    }

    # New buffers come out by database edits. remove_buffers estimated the
    # joined nets on the incremental global route in the hold session and
    # stopped on a pin that route did not reach (GRT-0703).
    set nets {}
    set gone 0
    foreach name $removed {
        set inst [$block findInst $name]
        set input NULL
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$input eq "NULL" || $output eq "NULL" ||
            ([llength [$input getBTerms]] > 0 && [llength [$output getBTerms]] > 0)} {
            lappend kept $name
            lappend lines "  $name could not be removed"
            continue
        }
        # The net of a port stays, else the driver's net
        if {[llength [$output getBTerms]] > 0} {
            set stays $output
            set goes $input
        } else {
            set stays $input
            set goes $output
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        lappend lines "  $name drove [join [lrange $loads 0 2] " "][expr {[llength $loads] > 3 ? " and [expr {[llength $loads] - 3}] more" : ""}]"
        foreach iterm [$goes getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $stays
            }
        }
        odb::dbInst_destroy $inst
        # The emptied net is destroyed only after global_route -end_incremental
        # (eco_destroy_empty_nets): destroyed while the incremental route was
        # open, it crashed -end_incremental (signal 11 in updateDirtyRoutes)
        # on release run 18's routed database.
        set wire [$goes getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend ::eco_empty_nets $goes
        lappend nets [$stays getName]
        incr gone
    }

    set again 0
    if {[llength $restored] > 0} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $restored_names [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach inst $restored {
            lassign [dict get $before [$inst getName]] old_master old_x old_y
            lassign [$inst getLocation] x y
            set again [expr {max($again, abs($x - $old_x) + abs($y - $old_y))}]
        }
    }
    check_placement -verbose

    set undone [expr {[llength $restored] + $gone}]
    set summary [list \
        "ECO $step: [dict size $targets] changed cells legalised, worst displacement [eco_um $worst] um ($worst_name)" \
        "ECO $step: [llength $far] over $bound um, $undone undone\
([llength $restored] back to their old master or place, $gone buffers removed),\
[llength $kept] left over the bound" \
        "ECO $step: undone cells moved up to [eco_um $again] um when legalised again"]
    set report [open $report_file a]
    foreach line [concat $summary $lines] {
        puts $line
        puts $report $line
    }
    puts $report ""
    close $report
    return $nets
}

# Incremental route
# Every net on a cell that differs from $before loses its wires, with the
# nets in $extra, and global and detailed routing take them again. Antenna
# rounds follow only where $antenna_rounds is above zero.
proc eco_route {step before extra antenna_rounds} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name $extra {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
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
    puts "ECO $step: [dict size $touched] nets touched, wires taken off $rewired"

    global_route -end_incremental
    eco_destroy_empty_nets

    set drc_report $::env(CWE_ECO_REPORTS)/eco_[string map {" " _} $step]_drc.rpt
    set droute_args [list -output_drc $drc_report -verbose 1 \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
    detailed_route {*}$droute_args
    set rounds 0
    while {$rounds < $antenna_rounds && [check_antennas]} {
        repair_antennas
        detailed_route {*}$droute_args
        incr rounds
    }
    puts "ECO $step: $rounds antenna rounds"
    if {![design_is_routed]} {
        error "ECO $step: the design has unrouted nets"
    }
}

# Hold fallback
# repair_timing -hold can leave a few endpoints in every round (RSZ-0064);
# release run 6 kept four at tile bank 7's A_BIST_MEN, 49 ps under zero at
# the fast corner. Each endpoint still under $margin at either corner gets
# one delay cell in front of that pin alone (insert_buffer -load_pins), at
# the pin, when its setup slack at the slow corner is over $reserve: the
# short delay cell for a miss of less than 0.1 ns under the margin, the long
# one otherwise. Endpoints on a port, or under the reserve, are listed and
# left. The endpoints are listed by name before the first insertion, since
# an edit invalidates the timer's paths. Returns the number of cells
# inserted.
proc eco_hold_fallback {margin reserve report_file} {
    set report [open $report_file a]
    set endpoints [dict create]
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $margin] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $endpoints $name] || [lindex [dict get $endpoints $name] 0] > $slack} {
                dict set endpoints $name [list $slack $corner]
            }
        }
    }
    set inserted 0
    set left 0
    dict for {name entry} $endpoints {
        lassign $entry slack corner
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            puts $report [format "  %-56s hold %7.3f ns (%s), a port, left" $name $slack $corner]
            incr left
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < $reserve} {
            puts $report [format "  %-56s hold %7.3f ns (%s), setup %7.3f ns under the reserve, left" \
                $name $slack $corner $setup]
            incr left
            continue
        }
        set cell [expr {$margin - $slack < 0.1 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        incr inserted
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_fallback_$inserted -net_name eco_hold_fallback_net_$inserted
        puts $report [format "  %-56s hold %7.3f ns (%s), setup %7.3f ns, %s eco_hold_fallback_%d" \
            $name $slack $corner $setup $cell $inserted]
    }
    set summary "ECO hold fallback: $inserted delay cells inserted, $left endpoints left under [format %.3f $margin] ns"
    puts $report $summary
    close $report
    puts $summary
    return $inserted
}

# Nets that eco_legalise emptied, destroyed once the incremental global
# route is closed
set ::eco_empty_nets {}
proc eco_destroy_empty_nets {} {
    foreach net $::eco_empty_nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set ::eco_empty_nets {}
}
