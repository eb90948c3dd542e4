# Clock tree figures at one corner on a database with a built tree
#
# openroad -no_init -exit scripts/clock_tree_figures.tcl
# Environment: TREE_ODB, TREE_SDC, TREE_CORNER (slow, typ or fast),
# TREE_LIST (worst items to print, default 15), TREE_SPEF (extracted
# parasitics in place of the placement estimate), TREE_ROUTE (1: global
# route with the flow's layer settings and read the wires from it),
# TREE_POWER_REPORT (a scratch file for the power of the tree cells).

set corner $::env(TREE_CORNER)
set platform /opt/orfs/flow/platforms/ihp-sg13g2
switch -- $corner {
    slow { set suffix slow_1p08V_125C; set sram_suffix slow_1p08V_125C }
    typ { set suffix typ_1p20V_25C; set sram_suffix typ_1p20V_25C }
    fast { set suffix fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C }
    default { error "unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty build/flow/kit/${sram}_$sram_suffix.lib
}
read_db $::env(TREE_ODB)
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(TREE_SPEF)]} {
    read_spef $::env(TREE_SPEF)
    set parasitics "extracted parasitics"
} elseif {[info exists ::env(TREE_ROUTE)] && $::env(TREE_ROUTE)} {
    set ::env(MIN_ROUTING_LAYER) Metal1
    set ::env(MAX_ROUTING_LAYER) Metal5
    source flow/fastroute.tcl
    foreach net [[ord::get_db_block] getNets] {
        $net setNonDefaultRule NULL
    }
    pin_access
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "global-route parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}
set list_length [expr {[info exists ::env(TREE_LIST)] ? $::env(TREE_LIST) : 15}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "corner $corner, [file tail $::env(TREE_ODB)], $parasitics"

# Clock network from the clock ports
# Buffers, inverters and clock gates pass the clock on; every other input
# pin on the way is a sink. Each net carries its depth in cells and whether
# a gate lies above it.
set queue {}
foreach port {clk hclk} {
    lappend queue [list [[$block findBTerm $port] getNet] $port 0 0]
}
set seen [dict create]
set drivers {}
set tree_pins {}
set sink_pins [dict create]
set sink_depths [dict create]
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net port depth gated
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
        continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend tree_pins $pin_name
            continue
        }
        lappend tree_pins $pin_name
        set pass ""
        set gate 0
        if {[regexp {^sg13g2_(buf|clkbuf|inv|dlygate)} $master]} {
            set pass X
            if {[string match sg13g2_inv* $master]} {
                set pass Y
            }
        } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set pass GCLK
            set gate 1
        }
        if {$pass ne ""} {
            set output [[$inst findITerm $pass] getNet]
            if {$output ne "NULL"} {
                lappend queue [list $output $port [expr {$depth + 1}] [expr {$gated || $gate}]]
                lappend drivers [list $inst $output $gated $gate]
            }
        } elseif {![string match clkload* [$inst getName]]} {
            dict set sink_pins $pin_name [list $port [[$inst getMaster] isBlock]]
            dict set sink_depths $pin_name $depth
        }
    }
}
puts [format "clock network: %d driving cells, %d pins, %d sinks" \
    [llength $drivers] [llength $tree_pins] [dict size $sink_pins]]

# Tree cells by kind, above and below the gates
set kinds {gates delaybuf clkbuf other}
foreach side {above below} {
    foreach kind $kinds {
        set cell_count($side,$kind) 0
    }
}
foreach item $drivers {
    lassign $item inst net gated gate
    set name [$inst getName]
    if {$gate} {
        set kind gates
    } elseif {[string match delaybuf_* $name]} {
        set kind delaybuf
    } elseif {[string match clkbuf_* $name]} {
        set kind clkbuf
    } else {
        set kind other
    }
    incr cell_count([expr {$gated ? "below" : "above"}],$kind)
}
foreach side {above below} {
    puts [format "tree cells %s the gates: %d gates, %d delaybuf_*, %d clkbuf_*, %d other" $side \
        {*}[lmap kind $kinds {set cell_count($side,$kind)}]]
}

# Cells from the clock port to each sink
foreach clock {clk hclk} {
    foreach kind {0 1} {
        set depths {}
        dict for {name item} $sink_pins {
            if {$item eq [list $clock $kind]} {
                lappend depths [dict get $sink_depths $name]
            }
        }
        if {[llength $depths] == 0} {
            continue
        }
        puts [format "depth %s %s: %d to %d cells, mean %.1f" $clock [expr {$kind ? "macros" : "registers"}] \
            [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
            [expr {[tcl::mathop::+ {*}$depths] / double([llength $depths])}]]
    }
}

# Distance from each driving cell to its farthest load
set distances {}
foreach item $drivers {
    lassign $item inst net
    lassign [[$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : \
        ([string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ? "GCLK" : "X")}]] getAvgXY] \
        found x y
    set farthest 0
    set loads 0
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found load_x load_y
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
        incr loads
        set load [$iterm getInst]
        if {![dict exists $sink_pins "[$load getName]/[[$iterm getMTerm] getName]"] &&
            ![string match clkload* [$load getName]]} {
            set leaf 0
        }
    }
    lappend distances [list [expr {double($farthest) / $dbu}] [$inst getName] \
        [[$inst getMaster] getName] $loads [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {$leaf ? "leaf" : "trunk"}]]
}
set distances [lsort -real -decreasing -index 0 $distances]
foreach kind {leaf trunk} {
    set count 0
    set over_150 0
    set over_300 0
    set total 0.0
    set worst {}
    foreach item $distances {
        if {[lindex $item 6] ne $kind} {
            continue
        }
        incr count
        set total [expr {$total + [lindex $item 0]}]
        if {[lindex $item 0] > 150} {
            incr over_150
        }
        if {[lindex $item 0] > 300} {
            incr over_300
        }
        if {[llength $worst] < $list_length} {
            lappend worst $item
        }
    }
    puts [format "farthest load, %s cells: %d, worst %.1f um, mean %.1f um, %d over 150 um, %d over 300 um" \
        $kind $count [lindex $worst 0 0] [expr {$total / max(1, $count)}] $over_150 $over_300]
    foreach item $worst {
        puts [format "  %7.1f um  %-40s %-14s %2d loads at (%.1f, %.1f)" {*}[lrange $item 0 5]]
    }
}

# Slew at every pin of the tree
set slews {}
foreach name $tree_pins {
    set slew [get_property [get_pins $name] slew_max]
    lappend slews [list [expr {$slew * 1000.0}] $name]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
set sinks_over 0
foreach item $slews {
    if {[lindex $item 0] > 150.0} {
        incr over
        if {[dict exists $sink_pins [lindex $item 1]]} {
            incr sinks_over
        }
    }
}
set sink_worst 0.0
foreach item $slews {
    if {[dict exists $sink_pins [lindex $item 1]]} {
        set sink_worst [lindex $item 0]
        break
    }
}
puts [format "slew: worst %.1f ps at %s, %d tree pins over 150 ps, %d of them sinks; worst sink %.1f ps" \
    [lindex $slews 0 0] [lindex $slews 0 1] $over $sinks_over $sink_worst]
foreach item [lrange $slews 0 [expr {$list_length - 1}]] {
    puts [format "  %7.1f ps  %s" {*}$item]
}

# Latency and spread at the clock pins of registers and macros
set latency [dict create]
set clock_means [dict create]
foreach clock {clk hclk} {
    foreach kind {0 1} {
        set values {}
        set named {}
        dict for {name item} $sink_pins {
            if {$item ne [list $clock $kind]} {
                continue
            }
            set pin [get_pins $name]
            lappend values [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
            lappend named [list [lindex $values end] $name]
            dict set latency $name [lindex $values end]
        }
        if {[llength $values] == 0} {
            continue
        }
        set values [lsort -real $values]
        set named [lsort -real -index 0 $named]
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        if {!$kind} {
            dict set clock_means $clock [expr {$sum / [llength $values]}]
        }
        puts [format "latency %s %s: %d pins, min %.3f ns, mean %.3f ns, max %.3f ns, spread %.3f ns" \
            $clock [expr {$kind ? "macros" : "registers"}] [llength $values] [lindex $values 0] \
            [expr {$sum / [llength $values]}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
        foreach item [concat [lrange $named 0 2] [lrange $named end-2 end]] {
            puts [format "  %7.3f ns  %s" {*}$item]
        }
    }
}
report_clock_latency

# Port registers of each interface
# Registers that an input reaches and registers that reach an output,
# against the mean latency of every register of their clock, which is where
# the port budgets count from.
set interfaces {
    samples {smp_data[*] smp_valid smp_ready}
    weights {wgt_data[*] wgt_valid wgt_ready wgt_factor wgt_last}
    stream {sens_tdata[*] sens_tvalid sens_tlast sens_tready}
    register_bus {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hreadyout hresp hrdata[*] irq}
}
foreach {interface patterns} $interfaces {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set registers [dict create]
    if {[llength $inputs] > 0} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
        }
    }
    if {[llength $outputs] > 0} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            if {[sta::object_type $pin] eq "Pin"} {
                dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
            }
        }
    }
    set found {}
    dict for {name item} $sink_pins {
        if {[lindex $item 1]} {
            continue
        }
        set cell [file dirname $name]
        if {[dict exists $registers $cell]} {
            lappend found [list [dict get $latency $name] $name [lindex $item 0]]
        }
    }
    if {[llength $found] == 0} {
        error "no port register found for $interface"
    }
    set found [lsort -real -index 0 $found]
    set clock [lindex $found 0 2]
    set mean [dict get $clock_means $clock]
    set worst [lindex $found 0]
    foreach item $found {
        if {[lindex $item 2] ne $clock} {
            error "$interface has port registers on more than one clock"
        }
        if {abs([lindex $item 0] - $mean) > abs([lindex $worst 0] - $mean)} {
            set worst $item
        }
    }
    puts [format "port registers %s: %d on %s, %.3f to %.3f ns, spread %.3f ns, farthest from the mean %.3f ns at %s (%.3f ns)" \
        $interface [llength $found] $clock [lindex $found 0 0] [lindex $found end 0] \
        [expr {[lindex $found end 0] - [lindex $found 0 0]}] [expr {abs([lindex $worst 0] - $mean)}] \
        [lindex $worst 1] [lindex $worst 0]]
}

# Tree power, clock activity only
# Data nets are held still, so each tree cell's internal and switching power
# is that of the clock alone. Every gate counts as open.
if {[info exists ::env(TREE_POWER_REPORT)]} {
    set_power_activity -global -activity 0
    set_power_activity -input -activity 0
    set cells [lmap item $drivers {get_cells [[lindex $item 0] getName]}]
    report_power -instances $cells -digits 8 > $::env(TREE_POWER_REPORT)
    set above [dict create]
    foreach item $drivers {
        dict set above [[lindex $item 0] getName] [expr {![lindex $item 2]}]
    }
    foreach side {above below} {
        set power($side,internal) 0.0
        set power($side,switching) 0.0
        set power($side,cells) 0
    }
    set report [open $::env(TREE_POWER_REPORT)]
    set read 0
    while {[gets $report line] >= 0} {
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 0]]} {
            continue
        }
        lassign $line internal switching leakage total name
        if {![dict exists $above $name]} {
            error "power report names $name, which is no tree cell"
        }
        set side [expr {[dict get $above $name] ? "above" : "below"}]
        set power($side,internal) [expr {$power($side,internal) + $internal}]
        set power($side,switching) [expr {$power($side,switching) + $switching}]
        incr power($side,cells)
        incr read
    }
    close $report
    if {$read != [llength $drivers]} {
        error "power report holds $read of [llength $drivers] tree cells"
    }
    foreach side {above below} {
        puts [format "tree power %s the gates: %d cells, internal %.2f mW, switching %.2f mW, together %.2f mW" \
            $side $power($side,cells) [expr {$power($side,internal) * 1e3}] [expr {$power($side,switching) * 1e3}] \
            [expr {($power($side,internal) + $power($side,switching)) * 1e3}]]
    }
}

# Hold cells of the repair
set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}
puts "hold cells (hold*): $hold_cells"

# Setup and hold at this corner
puts [format "setup: worst %.3f ns, total %.2f ns, %d failing endpoints" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max]]
puts [format "hold: worst %.3f ns, %d failing endpoints" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
