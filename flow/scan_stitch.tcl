# Scan chains stitched by placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_buffer {master_name} {
    return [expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_clkbuf_* $master_name]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock source of a net, as "port" or "port inverted"
# Clock gates and buffers pass the clock, inverters flip it. Anything else
# on a clock path is unexpected here and stops the step.
proc clock_source {net} {
    global clock_of_net
    if {[info exists clock_of_net([$net getId])]} {
        return $clock_of_net([$net getId])
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [list [$bterm getName] 0]
        }
    }
    if {$source eq ""} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            utl::error FLW 930 "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
        } elseif {[is_buffer $master]} {
            set source [clock_source [[$inst findITerm A] getNet]]
        } elseif {[string match sg13g2_inv_* $master]} {
            lassign [clock_source [[$inst findITerm A] getNet]] port inverted
            set source [list $port [expr {!$inverted}]]
        } else {
            utl::error FLW 931 "clock net [$net getName] is driven by $master [$inst getName]"
        }
    }
    set clock_of_net([$net getId]) $source
    return $source
}

# Net that a port reaches inside, past the input buffer that the flow adds
proc inside_input_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[is_buffer [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# Net that an unused scan port reaches past a buffer of its own. The port
# buffering step skips a port with no load, and the first flop of a chain
# would otherwise take the port straight to its scan input.
proc scan_input_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $port]
        $bterm connect $net
    }
    if {[llength [$net getITerms]] > 0} {
        return [inside_input_net $port]
    }
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "${name}_scan_buffer"]
    set inside [new_net "${name}_scan_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inside
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return $inside
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Drives an output port from a net, in place of the constant that the RTL
# puts there. The port buffer, if the flow added one, is rewired; otherwise
# a new buffer goes beside the last flop of the chain.
proc drive_output {port net near} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [is_buffer [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        remove_tie_of $old
        $input connect $net
        return
    }
    if {$driver ne ""} {
        if {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 936 "$port is driven by [[$driver getInst] getName], not by a constant"
        }
        $driver disconnect
        odb::dbInst_destroy [$driver getInst]
    }
    # The name carries no brackets: a written SPEF escapes them, and the
    # reader then finds neither this buffer nor the nets on its pins.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] \
        "[string map {[ _ ] {}} $port]_scan_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[centre $near]
    $buffer setPlacementStatus PLACED
}

# Removes a tie cell whose only load has gone.
proc remove_tie_of {net} {
    if {$net eq "NULL"} {
        return
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synchroniser first stage: D is a constant or comes straight from a
# register of the other clock. A chain must not end on one, because its
# output would then leave the synchroniser for the scan output.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return 1
    }
    if {[is_scan_flop $source]} {
        set other [lindex [clock_source [[$source findITerm CLK] getNet]] 0]
        return [expr {$other ne $domain}]
    }
    return 0
}

# Serpentine order in bands about as tall as the flops' mean spacing.
proc serpentine {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area [expr {double([[[ord::get_db_block] getCoreArea] dx]) * [[[ord::get_db_block] getCoreArea] dy]}]
    set band [expr {max(8.0 * $dbu, min(100.0 * $dbu, sqrt(2.0 * $area / max(1, [llength $flops]))))}]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
    if {$inverted} {
        utl::error FLW 932 "[$inst getName] is clocked on the falling edge of $port"
    }
    dict lappend domains $port $inst
}
foreach port [dict keys $domains] {
    if {$port ni {clk hclk}} {
        utl::error FLW 933 "[llength [dict get $domains $port]] scan flops are clocked from $port"
    }
}

# Chains: nine on clk, then one on hclk
set plan {}
set first_port 0
foreach {clock count} [list clk $::env(CWE_SCAN_CHAINS_CLK) hclk $::env(CWE_SCAN_CHAINS_HCLK)] {
    set flops [serpentine [dict get $domains $clock]]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        lappend plan [expr {$first_port + $chain}] $clock [lrange $flops $from $to]
    }
    incr first_port $count
}

set scan_enable [scan_input_net scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {index clock flops} $plan {
    if {[llength $flops] < 2} {
        utl::error FLW 934 "chain $index on $clock would hold [llength $flops] flops"
    }

    # Start at the end nearer the scan pins on the west edge.
    lassign [centre [lindex $flops 0]] head_x head_y
    lassign [centre [lindex $flops end]] tail_x tail_y
    if {$tail_x < $head_x} {
        set flops [lreverse $flops]
    }

    # Move the last flop that is not a first stage to the end.
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [first_stage [lindex $flops $last] $clock]} {
        incr last -1
    }
    if {$last < 0} {
        utl::error FLW 935 "chain $index holds only synchroniser first stages"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set previous [scan_input_net "scan_in\[$index\]"]
    set length 0.0
    set position ""
    foreach inst $flops {
        [$inst findITerm SCE] disconnect
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [new_net "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
        set here [centre $inst]
        if {$position ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $position 0]) \
                + abs([lindex $here 1] - [lindex $position 1])}]
        }
        set position $here
        puts $order "$index [$inst getName]"
    }
    drive_output "scan_out\[$index\]" $previous [lindex $flops end]
    puts $report [format "chain %d  %-4s  %5d flops  %8.0f um  ends at %s" $index $clock \
        [llength $flops] [expr {$length / $dbu}] [[lindex $flops end] getName]]
}
close $order
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
