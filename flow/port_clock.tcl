# Port register clock arrival

# The placement estimate draws a clock net straight across a macro column,
# but Metal1 to Metal4 are blocked there and Metal5 runs east-west, so after
# routing the net goes round the end of the column. Each hop of a port
# register's clock path is charged CWE_CTS_DETOUR_DELAY for every micron of
# that detour, on top of its arrival at the slow corner, and the registers
# are pulled towards the mean of those estimates.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band $::env(CWE_CTS_PORT_BAND)
set ::port_clock_band $band
set ::port_clock_reach [expr {$::env(CWE_CTS_PORT_REACH) * $dbu}]
set ::port_clock_detour_delay [expr {$::env(CWE_CTS_DETOUR_DELAY) * 1e-3 / $dbu}]
set max_fanout $::env(CWE_CTS_MAX_FANOUT)
set ::port_clock_max_fanout $max_fanout
set halo [expr {round($::env(CWE_MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]

set ::port_clock_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::port_clock_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set ::port_clock_core [list [$core xMin] [$core xMax]]

# Extra wire of a vertical run that no free column serves
proc port_clock_detour {x0 y0 x1 y1} {
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set spans {}
    foreach box $::port_clock_macros {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $high && $by1 > $low} {
            lappend spans [list $bx0 $bx1]
        }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span s0 s1
        if {[llength $merged] && $s0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($s1, [lindex $merged end 1])}]
        } else {
            lappend merged [list $s0 $s1]
        }
    }
    lassign $::port_clock_core core_left core_right
    foreach span $merged {
        lassign $span s0 s1
        if {$s0 <= $left && $s1 >= $right} {
            set best {}
            if {$s0 > $core_left} {
                lappend best [expr {2 * ($left - $s0)}]
            }
            if {$s1 < $core_right} {
                lappend best [expr {2 * ($s1 - $right)}]
            }
            return [expr {[llength $best] ? [tcl::mathfunc::min {*}$best] : 0}]
        }
    }
    return 0
}

proc port_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc port_clock_fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

proc port_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

proc port_clock_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc port_clock_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Hops from a clock pin up to the root, each as {pin driver}
proc port_clock_path {iterm} {
    set hops {}
    while {$iterm ne ""} {
        set driver [port_clock_driver [$iterm getNet]]
        if {$driver eq ""} {
            break
        }
        lappend hops [list $iterm $driver]
        set iterm [port_clock_input [$driver getInst]]
    }
    return $hops
}

proc port_clock_hop_detour {pin driver} {
    lassign [$pin getAvgXY] found x0 y0
    lassign [$driver getAvgXY] found x1 y1
    return [port_clock_detour $x0 $y0 $x1 $y1]
}

# The gate or port that a clock net hangs from, through buffers
proc port_clock_domain {net} {
    while {1} {
        set driver [port_clock_driver $net]
        if {$driver eq ""} {
            return "port [$net getName]"
        }
        set inst [$driver getInst]
        if {![port_clock_is_buffer $inst]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[port_clock_input $inst] getNet]
    }
}

proc port_clock_estimate {iterm} {
    set detour 0
    foreach hop [port_clock_path $iterm] {
        incr detour [port_clock_hop_detour {*}$hop]
    }
    set arrival [get_property [port_clock_sta_pin $iterm] arrival_max_rise]
    return [expr {$arrival + $detour * $::port_clock_detour_delay}]
}

# A buffered clock net of the pin's own gate, within reach and with no
# detour, whose sinks come nearest to the wanted arrival and within the
# band of it, as {net error}
proc port_clock_rehang {pin wanted leaves} {
    set net [$pin getNet]
    set domain [port_clock_domain $net]
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_error [expr {min(abs([port_clock_estimate $pin] - $wanted) - 0.05, $::port_clock_band)}]
    foreach leaf $leaves {
        if {$leaf eq $net || [port_clock_fanout $leaf] >= $::port_clock_max_fanout} {
            continue
        }
        set driver [port_clock_driver $leaf]
        lassign [$driver getAvgXY] found dx dy
        if {abs($dx - $x) + abs($dy - $y) > $::port_clock_reach || [port_clock_detour $x $y $dx $dy] > 0} {
            continue
        }
        if {[port_clock_domain $leaf] ne $domain || [port_clock_below $leaf $inst]} {
            continue
        }
        set sink ""
        foreach other [$leaf getITerms] {
            if {[$other isInputSignal]} {
                set sink $other
                break
            }
        }
        if {$sink eq ""} {
            continue
        }
        set error [expr {[port_clock_estimate $sink] - $wanted}]
        if {abs($error) < $best_error} {
            set best [list $leaf $error]
            set best_error [expr {abs($error)}]
        }
    }
    return $best
}

# Whether a net lies below an instance, which a move onto it would loop
proc port_clock_below {net inst} {
    while {1} {
        set driver [port_clock_driver $net]
        if {$driver eq ""} {
            return 0
        }
        if {[$driver getInst] eq $inst} {
            return 1
        }
        set input [port_clock_input [$driver getInst]]
        if {$input eq ""} {
            return 0
        }
        set net [$input getNet]
    }
}

# Port registers by clock
# The flow leaves test_mode and scan_en free, so the reset bypass would join
# rst_n to every register of the engine. They are held at 0 while the port
# registers are collected, as in the functional mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set skip {clk hclk test_mode scan_en}
set inputs {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_name $port] ni $skip} {
        lappend inputs $port
    }
}
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}
set port_cells [dict create]
foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set name [get_full_name $inst]
    if {[dict exists $registers $name]} {
        dict set port_cells $name 1
    }
}
unset_case_analysis [get_ports {test_mode scan_en}]
set ports_by_clock [dict create]
foreach name [dict keys $port_cells] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set clocks [get_property [port_clock_sta_pin $iterm] clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    dict lappend ports_by_clock [get_name [lindex $clocks 0]] $iterm
}

proc port_clock_spread {pins} {
    set total 0.0
    set estimates {}
    foreach iterm $pins {
        set estimate [port_clock_estimate $iterm]
        lappend estimates $estimate
        set total [expr {$total + $estimate}]
    }
    set mean [expr {$total / [llength $pins]}]
    return [list $mean $estimates]
}

set report [open $::env(REPORTS_DIR)/port_clock.txt w]
set moved_subtrees 0
set moved_registers 0
set buffered 0
set removed 0
foreach clock $::env(CWE_CTS_PORT_CLOCKS) {
    if {![dict exists $ports_by_clock $clock]} {
        error "port_clock.tcl: clock $clock has no port registers"
    }
    set pins [dict get $ports_by_clock $clock]
    lassign [port_clock_spread $pins] mean estimates
    set low [tcl::mathfunc::min {*}$estimates]
    set high [tcl::mathfunc::max {*}$estimates]
    puts $report [format "%s: %d port registers, mean %.3f ns, %+.3f to %+.3f ns before" \
        $clock [llength $pins] $mean [expr {$low - $mean}] [expr {$high - $mean}]]

    # Late subtrees below delay buffers
    # Each late register names the lowest cell on its path that a delay
    # buffer drives. That cell moves up the chain as far as the port
    # registers below it allow, so that none of them ends early.
    set movers [dict create]
    foreach iterm $pins estimate $estimates {
        if {$estimate - $mean <= $band} {
            continue
        }
        foreach hop [port_clock_path $iterm] {
            lassign $hop pin driver
            if {[string match delaybuf_* [[$driver getInst] getName]]} {
                dict set movers [[$pin getInst] getName] $pin
                break
            }
        }
    }
    dict for {name mover} $movers {
        set below {}
        foreach iterm $pins estimate $estimates {
            foreach hop [port_clock_path $iterm] {
                if {[lindex $hop 0] eq $mover} {
                    lappend below [expr {$estimate - $mean}]
                    break
                }
            }
        }
        set earliest [tcl::mathfunc::min {*}$below]
        set latest [tcl::mathfunc::max {*}$below]
        set arrival [get_property [port_clock_sta_pin $mover] arrival_max_rise]
        set net [$mover getNet]
        set target $net
        set lead 0.0
        while {1} {
            set driver [port_clock_driver $target]
            if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} {
                break
            }
            set input [port_clock_input [$driver getInst]]
            set step_lead [expr {$arrival - [get_property [port_clock_sta_pin $input] arrival_max_rise]}]
            set now [expr {max(abs($latest - $lead), abs($earliest - $lead))}]
            set next [expr {max(abs($latest - $step_lead), abs($earliest - $step_lead))}]
            if {$next >= $now || $earliest - $step_lead < -$band
                || [port_clock_fanout [$input getNet]] >= $max_fanout} {
                break
            }
            set target [$input getNet]
            set lead $step_lead
        }
        if {$target eq $net} {
            continue
        }
        $mover disconnect
        $mover connect $target
        incr moved_subtrees
        puts $report [format "  %s moved up by %.3f ns (%d port registers below, %+.3f to %+.3f ns)" \
            $name $lead [llength $below] $earliest $latest]

        # Delay buffers left without a load
        while {[port_clock_fanout $net] == 0} {
            set driver [port_clock_driver $net]
            if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} {
                break
            }
            set upstream [[port_clock_input [$driver getInst]] getNet]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
            incr removed
            set net $upstream
        }
    }
    estimate_parasitics -placement
    lassign [port_clock_spread $pins] mean estimates

    # Leaves of the same gate near each register
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [port_clock_driver $net]
        if {$driver eq "" || ![port_clock_is_buffer [$driver getInst]]} {
            continue
        }
        lappend leaves $net
    }
    set early {}
    foreach iterm $pins estimate $estimates {
        set error [expr {$estimate - $mean}]
        if {abs($error) <= $band} {
            continue
        }
        set best [port_clock_rehang $iterm $mean $leaves]
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect [lindex $best 0]
            incr moved_registers
            puts $report [format "  %s %+.3f ns moved to %s (%+.3f ns)" \
                [[$iterm getInst] getName] $error [[lindex $best 0] getName] [lindex $best 1]]
            continue
        }

        # A register that hangs below a detour can also be served by moving
        # the cell below the detour to a net on its own side.
        set moved 0
        foreach hop [port_clock_path $iterm] {
            lassign $hop pin driver
            if {$pin eq $iterm || [port_clock_hop_detour $pin $driver] == 0} {
                continue
            }
            set pin_estimate [port_clock_estimate $pin]
            set best [port_clock_rehang $pin [expr {$pin_estimate - $error}] $leaves]
            if {$best ne ""} {
                $pin disconnect
                $pin connect [lindex $best 0]
                incr moved_registers
                set moved 1
                puts $report [format "  %s %+.3f ns, %s moved to %s (%+.3f ns)" \
                    [[$iterm getInst] getName] $error [[$pin getInst] getName] \
                    [[lindex $best 0] getName] [lindex $best 1]]
            }
            break
        }
        if {$moved} {
            continue
        }
        if {$error < -$band} {
            lappend early $iterm
        } else {
            puts $report [format "  %s %+.3f ns, no leaf of its gate in reach" \
                [[$iterm getInst] getName] $error]
        }
    }

    # Early registers that no leaf serves
    # Each gets buffers of its own, one a round and at most three, while it
    # stays more than half the band early.
    for {set round 0} {$round < 3 && [llength $early]} {incr round} {
        estimate_parasitics -placement
        set still {}
        foreach iterm $early {
            set error [expr {[port_clock_estimate $iterm] - $mean}]
            if {$error >= -$band / 2.0} {
                continue
            }
            lappend still $iterm
            lassign [$iterm getAvgXY] found x y
            set name [string map {[ _ ] _ $ _ . _ \\ {}} [[$iterm getInst] getName]]
            insert_buffer -buffer_cell $::env(CWE_CTS_PORT_BUFFER) \
                -load_pins [list [port_clock_sta_pin $iterm]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name port_clock_${name}_$round -net_name port_clock_${name}_$round
            [$iterm getNet] setSigType CLOCK
            incr buffered
            puts $report [format "  %s %+.3f ns, buffer %d" [[$iterm getInst] getName] $error [expr {$round + 1}]]
        }
        set early $still
    }
    estimate_parasitics -placement
    lassign [port_clock_spread $pins] mean estimates
    set low [tcl::mathfunc::min {*}$estimates]
    set high [tcl::mathfunc::max {*}$estimates]
    puts $report [format "%s: mean %.3f ns, %+.3f to %+.3f ns after" \
        $clock $mean [expr {$low - $mean}] [expr {$high - $mean}]]
}
close $report
puts "port clocks: $moved_subtrees subtrees moved up, $removed delay buffers removed,\
$moved_registers registers moved to another leaf, $buffered buffers added"
