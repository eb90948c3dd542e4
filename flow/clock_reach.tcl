# Registers far from their clock driver

# The tree builder hangs a few registers straight on a trunk net, about
# 600 um from its buffer in the south strip (release run 15: operands'
# select_load registers on a level-3 net, 531 ps clock-pin slew at the
# typical corner against 150 ps). Each register more than CWE_CTS_SINK_REACH
# from its driver is moved behind a new leaf buffer at the centre of its
# far neighbours, fed from the same net. Those registers get one buffer more
# than before, which the repair after the tree sees.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CWE_CTS_SINK_REACH) * $dbu}]
set most_sinks $::env(CWE_CTS_MAX_FANOUT)
set moved 0
set leaves 0

proc clock_reach_is_register {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]] || [[$inst getMaster] isBlock]} {
        return 0
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master]} {
        return 0
    }
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y

    # Far registers in groups of neighbours
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![clock_reach_is_register $iterm]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
            continue
        }
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] group_x group_y members
            if {[llength $members] < $most_sinks && abs($x - $group_x) + abs($y - $group_y) <= $reach} {
                lappend members [list $iterm $x $y]
                lset groups $index [list $group_x $group_y $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list [list $iterm $x $y]]]
        }
    }

    set name [string map {[ _ ] {}} [$driver getName]]
    set count 0
    foreach group $groups {
        set members [lindex $group 2]
        set leaf [odb::dbInst_create $block [$driver getMaster] "${name}_reach_$count"]
        set leaf_net [odb::dbNet_create $block "[string map {[ _ ] {}} [$net getName]]_reach_$count"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        set x 0
        set y 0
        foreach member $members {
            lassign $member iterm member_x member_y
            $iterm disconnect
            $iterm connect $leaf_net
            incr x $member_x
            incr y $member_y
            incr moved
        }
        $leaf setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $leaf setPlacementStatus PLACED
        incr count
        incr leaves
    }
}
puts "clock reach: $moved registers more than $::env(CWE_CTS_SINK_REACH) um from their driver moved behind $leaves new leaf buffers"
