# Scan chains traced in the netlist from scan_in to scan_out

set misses {}
proc miss {text} {
    global misses
    lappend misses $text
    if {[llength $misses] <= 40} {
        puts "MISS $text"
    }
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Hold buffers and repeaters can sit on a scan connection.
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc is_clock_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# Source of a net as {name inverted gates}: an input port, or the first cell
# that is not a repeater, inverter or clock gate. The gates passed on the way
# are listed.
proc net_source {net} {
    global source_of_net
    if {$net eq "NULL"} {
        return [list "nothing" 0 {}]
    }
    set id [$net getId]
    if {[info exists source_of_net($id)]} {
        return $source_of_net($id)
    }
    set result [list "nothing" 0 {}]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list [$bterm getName] 0 {}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $inst]} {
            set result [net_source [[$inst findITerm A] getNet]]
        } elseif {[string match sg13g2_inv_* $master]} {
            lassign [net_source [[$inst findITerm A] getNet]] name inverted gates
            set result [list $name [expr {!$inverted}] $gates]
        } elseif {[is_clock_gate $inst]} {
            lassign [net_source [[$inst findITerm CLK] getNet]] name inverted gates
            set result [list $name $inverted [concat $gates [list $inst]]]
        } else {
            set result [list "[$inst getName] ($master)" 0 {}]
        }
    }
    set source_of_net($id) $result
    return $result
}

# Scan loads of a net, through repeaters: SCD pins and scan_out ports
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

# The procs above are defined first, so that a case can use them on the netlist.
source [file join [file dirname [info script]] read_netlist.tcl]

# Every flop, and what sits outside the scan
set chain_of [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $inst]} {
        dict set chain_of [$inst getName] -1
    } elseif {[regexp {^sg13g2_(df|dl[hl])} [$master getName]]} {
        miss "[$inst getName] ([$master getName]) is not a scan flop"
    }
}
set flop_total [dict size $chain_of]

# Chains in stitch order
set chain_clocks {clk clk clk clk clk clk clk clk clk hclk}
set checked_gates [dict create]
set chain_flops [dict create]
set report [open $::env(GATESIM_OUT)/chains.txt w]
set arguments [open $::env(GATESIM_OUT)/chains.args w]
foreach clock $chain_clocks index {0 1 2 3 4 5 6 7 8 9} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            miss "chain $index: [llength $loads] scan loads on [$net getName] after [llength $flops] flops"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        set name [$item getName]
        if {[dict get $chain_of $name] >= 0} {
            miss "chain $index: $name is already on chain [dict get $chain_of $name]"
            break
        }
        dict set chain_of $name $index
        lappend flops $item
        set net [[$item findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        miss "chain $index: does not end on scan_out\[$index\] (stops at [expr {$end eq {} ? {an open net} : $end}])"
    }

    # Clock, scan enable and the gates on the way
    foreach inst $flops {
        lassign [net_source [[$inst findITerm CLK] getNet]] source inverted gates
        if {$source ne $clock || $inverted} {
            miss "chain $index: [$inst getName] is clocked from $source[expr {$inverted ? { inverted} : {}}], not $clock"
        }
        foreach gate $gates {
            if {[dict exists $checked_gates [$gate getName]]} {
                continue
            }
            dict set checked_gates [$gate getName] 1
            lassign [net_source [[$gate findITerm SCE] getNet]] test inverted
            if {$test ne "test_mode" || $inverted} {
                miss "clock gate [$gate getName] has its test enable from $test, not test_mode"
            }
        }
        lassign [net_source [[$inst findITerm SCE] getNet]] enable inverted gates
        if {$enable ne "scan_en" || $inverted} {
            miss "chain $index: [$inst getName] has its scan enable from $enable, not scan_en"
        }
    }

    dict set chain_flops $index $flops
    set line [format "chain %d  %-4s  %5d flops  length %5d cycles" $index $clock [llength $flops] [llength $flops]]
    puts $line
    puts $report $line
    puts $arguments "+length$index=[llength $flops]"
}
close $arguments

set unchained [dict size [dict filter $chain_of value -1]]
if {$unchained > 0} {
    miss "$unchained of $flop_total scan flops are on no chain"
}
set line "chains hold [expr {$flop_total - $unchained}] of $flop_total scan flops"
puts $line
puts $report $line

# Order against the stitch record of the flow. Escapes differ between the
# record and the netlist, so backslashes are dropped on both sides.
set record [open $::env(GATESIM_ORDER)]
set stitched [dict create]
while {[gets $record line] >= 0} {
    if {[regexp {^(\d+) (.+)$} $line -> index name]} {
        dict lappend stitched $index [string map {\\ {}} $name]
    } elseif {[string trim $line] ne ""} {
        miss "stitch record: cannot read line '$line'"
    }
}
close $record
foreach index [dict keys $chain_flops] {
    set traced {}
    foreach inst [dict get $chain_flops $index] {
        lappend traced [string map {\\ {}} [$inst getName]]
    }
    set planned [expr {[dict exists $stitched $index] ? [dict get $stitched $index] : {}}]
    if {$traced eq $planned} {
        continue
    }
    set position 0
    while {[lindex $traced $position] eq [lindex $planned $position]} {
        incr position
    }
    set here [expr {$position < [llength $traced] ? [lindex $traced $position] : "the end of the chain"}]
    set there [expr {$position < [llength $planned] ? [lindex $planned $position] : "the end of the chain"}]
    miss "chain $index: flop $position is $here where the stitch record has $there\
        ([llength $traced] traced, [llength $planned] stitched)"
}

set line "[llength $misses] misses"
puts $line
puts $report $line
close $report
