# Clock tree figures at one corner on a database with a built tree
#
# openroad -no_init -exit scripts/clock_tree_figures.tcl
# Environment: TREE_ODB, TREE_SDC, TREE_CORNER (slow, typ or fast),
# TREE_LIST (worst items to print, default 15), TREE_SPEF (extracted
# parasitics in place of the placement estimate), TREE_ROUTE (1: global
# route with the flow's layer settings and read the wires from it).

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
# pin on the way is a sink.
set queue {}
foreach port {clk hclk} {
    lappend queue [list [[$block findBTerm $port] getNet] $port]
}
set seen [dict create]
set drivers {}
set tree_pins {}
set sink_pins [dict create]
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net port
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
        if {[regexp {^sg13g2_(buf|clkbuf|inv|dlygate)} $master]} {
            set pass X
            if {[string match sg13g2_inv* $master]} {
                set pass Y
            }
        } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set pass GCLK
        }
        if {$pass ne ""} {
            set output [[$inst findITerm $pass] getNet]
            if {$output ne "NULL"} {
                lappend queue [list $output $port]
                lappend drivers [list $inst $output]
            }
        } elseif {![string match clkload* [$inst getName]]} {
            dict set sink_pins $pin_name [list $port [[$inst getMaster] isBlock]]
        }
    }
}
puts [format "clock network: %d driving cells, %d pins, %d sinks" \
    [llength $drivers] [llength $tree_pins] [dict size $sink_pins]]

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
        puts [format "latency %s %s: %d pins, min %.3f ns, mean %.3f ns, max %.3f ns, spread %.3f ns" \
            $clock [expr {$kind ? "macros" : "registers"}] [llength $values] [lindex $values 0] \
            [expr {$sum / [llength $values]}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
        foreach item [concat [lrange $named 0 2] [lrange $named end-2 end]] {
            puts [format "  %7.3f ns  %s" {*}$item]
        }
    }
}
report_clock_latency
